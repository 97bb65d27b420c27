#!/usr/bin/env bash
# usage: tb/park_fails.sh
# The park test, chained behind the waiting test in the run of that name, must fail on each broken copy of
# the RTL in tests/cases/park_bad, with the error that the case names: a search too slow for the bound on
# the time between re-sends, and a search that sends a launch out again that was never returned.
set -uo pipefail
cd "$(dirname "$0")/.."
source tb/bad_cases.sh

test=waiting
base=rtl
patches=tests/cases/park_bad
out=build/park_bad
run_options=()
# the generic in-flight check of the launch port sees a second send first, so the park test's own error is
# looked for among all of the run's errors
match_errors=1

run_cases <<'CASES'
slow_search - 770 allowed for the search
fetch_any - went out [0-9]+ times after its return, once expected
CASES
