#!/usr/bin/env bash
# usage: tb/threshold_fails.sh
# The threshold test must fail on the released bank and on each broken copy of the changed bank in
# tests/cases/threshold_bad, with the error that the case names.
set -uo pipefail
cd "$(dirname "$0")/.."
source tb/bad_cases.sh

[ -d build/eco/rtl ] || { echo "missing build/eco/rtl (make eco-rtl)"; exit 1; }
test=threshold
base=build/eco/rtl
patches=tests/cases/threshold_bad
out=build/threshold_bad
run_options=(--key threshold)

run_cases <<'CASES'
released rtl picked with key|launched first
threshold_without_reset - picked with key|launched first
fill_bit15_lost - picked with key
crossing_without_refresh - after the pressure crossed the threshold
threshold_two_cycles_late - keyed with the old threshold
fill_bit11_lost - picked with key
key_offset_zero - picked with key 65535 while node [0-9]+ held key 65535
threshold_write_no_request - the sweep did not start near node
unused_write_requests - the sweep did not start near node
CASES
