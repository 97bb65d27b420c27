#!/usr/bin/env bash
# full sign-off: every level and the ECO rebuilt to GDS, the sign-off command on each, then the project's own
# checks. SIGNOFF_ARGS is passed to each sign-off run (for example --release --record), and SIGNOFF_JOBS
# sets the cores of each of the two runs that go side by side.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-7}
arguments=${SIGNOFF_ARGS:-}
levels="wgs_bank wgs_dispatch wgs_top"
results=()

run() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        results+=("pass  $name")
    else
        results+=("FAIL  $name")
    fi
}

signoff_level() {
    mkdir -p build/signoff
    signoff run signoff/$1.toml -j $jobs $arguments --out build/signoff/$1 > build/signoff/$1.log 2>&1
    local status=$?
    tail -n 1 build/signoff/$1.log
    return $status
}

# Two runs side by side. A top reads its partitions' verdicts, so it starts once they are written.
signoff_pair() {
    echo "=== sign-off $1 and $2"
    signoff_level $1 &
    local first=$!
    signoff_level $2 &
    local second=$!
    if wait $first; then results+=("pass  sign-off $1"); else results+=("FAIL  sign-off $1"); fi
    if wait $second; then results+=("pass  sign-off $2"); else results+=("FAIL  sign-off $2"); fi
}

run "build every level and the ECO to GDS" make all

signoff_pair wgs_bank wgs_dispatch
signoff_pair wgs_top wgs_bank_eco
run "sign-off wgs_top_eco" signoff_level wgs_top_eco

run "flat timing across levels" make flat-timing
run "flat timing with the ECO bank" make flat-timing-eco
run "scan shift through every chain" make scan-shift
run "scan shift through every chain of the ECO bank" make scan-shift-eco
run "four-state simulation" make xcheck
for level in $levels; do
    run "flow checks $level" python3 scripts/flow_check.py $level
    run "floorplan and scan targets $level" python3 scripts/floorplan_check.py $level build/$level/final.def --stage route \
        --lef build/wgs_bank/views/wgs_bank.lef --lef build/wgs_dispatch/views/wgs_dispatch.lef
done
for level in $levels wgs_bank_eco; do
    run "equivalence $level" make equivalence-$level
done

printf '%s\n' "${results[@]}"
! printf '%s\n' "${results[@]}" | grep -q '^FAIL'
