#!/usr/bin/env bash
# usage: tb/limit_fails.sh
# The limit test must fail on the bank with the key change alone and on each broken copy of the bank
# with both changes in tests/cases/limit_bad, with the error that the case names.
set -uo pipefail
cd "$(dirname "$0")/.."
source tb/bad_cases.sh

[ -d build/eco/rtl ] || { echo "missing build/eco/rtl (make eco-rtl)"; exit 1; }
[ -d build/eco_limit/rtl ] || { echo "missing build/eco_limit/rtl (make eco-limit-rtl)"; exit 1; }
test=limit
base=build/eco_limit/rtl
patches=tests/cases/limit_bad
out=build/limit_bad
run_options=(--key threshold --limit zero_is_max)

run_cases <<'CASES'
key_change_only build/eco/rtl did not launch within 300 cycles of an enqueue behind a write of 0
zero_as_254 - had 254 launches in flight at producer limit 0
one_as_max - launch of node [0-9]+: producer count 1 is at the producer limit 1
reset_at_255 - launch of node [0-9]+: producer count 4 is at the producer limit 4
key_only - did not launch within 300 cycles of an enqueue behind a write of 0
pick_only - did not launch within 300 cycles of an enqueue behind a write of 0
zero_write_no_refresh - launched 4 times within [0-9]+ cycles of a write of 0
zero_late - did not launch within 300 cycles of an enqueue behind a write of 0
CASES
