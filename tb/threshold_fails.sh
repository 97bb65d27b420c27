#!/usr/bin/env bash
# usage: tb/threshold_fails.sh
# The threshold test must fail on the released bank and on each broken copy of the changed bank in
# tests/cases/threshold_bad, with the error that the case names.
set -uo pipefail
cd "$(dirname "$0")/.."

[ -d build/eco/rtl ] || { echo "missing build/eco/rtl (make eco-rtl)"; exit 1; }
out=build/threshold_bad
rm -rf "$out"
mkdir -p "$out"
failed=0

expect_failure() {
    local name=$1 rtl=$2 pattern=$3
    local log=$out/$name.log
    if tb/run.sh --rtl "$rtl" --key threshold threshold > "$log" 2>&1; then
        echo "$name: passed on a bad input, see $log"
        failed=1
    elif grep -Eq "^threshold +FAIL .*($pattern)" "$log"; then
        echo "$name: failed as expected: $(grep -m1 '^threshold' "$log" | sed 's/.*s  //')"
    else
        echo "$name: failed without '$pattern', see $log"
        failed=1
    fi
}

# a copy of the changed RTL with one patch, and file lists that name the copy
broken_copy() {
    local name=$1
    local copy=$out/$name/rtl
    mkdir -p "$out/$name"
    cp -R build/eco/rtl "$copy"
    for level in bank dispatch top; do
        sed -i "s#^build/eco/rtl/#$copy/#" "$copy/$level/files.f"
    done
    patch -p1 -d "$copy" --fuzz=0 --batch --silent < "tests/cases/threshold_bad/$name.patch" \
        || { echo "$name: the patch does not apply to build/eco/rtl"; return 1; }
}

expect_failure released rtl "picked with key|launched first"
while read -r name pattern; do
    if broken_copy "$name"; then
        expect_failure "$name" "$out/$name/rtl" "$pattern"
    else
        failed=1
    fi
done <<'CASES'
threshold_without_reset picked with key|launched first
fill_bit15_lost picked with key
crossing_without_refresh after the pressure crossed the threshold
threshold_two_cycles_late keyed with the old threshold
fill_bit11_lost picked with key
key_offset_zero picked with key 65535 while node [0-9]+ held key 65535
threshold_write_no_request the sweep did not start near node
unused_write_requests the sweep did not start near node
CASES
exit $failed
