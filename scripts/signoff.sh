#!/usr/bin/env bash
# full sign-off: every level and both ECOs rebuilt to GDS, the sign-off command on each, then the project's own
# checks. SIGNOFF_ARGS is passed to each sign-off run (--release, or --record, which a release refuses), and SIGNOFF_CORES
# (all of the machine's by default) is shared out between the runs that go side by side.
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-$(nproc)}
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

# Runs side by side, each with its share of the cores. A top reads its partitions' verdicts, so the tops start
# once the partitions' runs are over.
signoff_group() {
    local jobs=$(( cores / $# ))
    [ $jobs -ge 1 ] || jobs=1
    local pids=()
    echo "=== sign-off $*, $jobs cores each"
    for name in "$@"; do
        signoff_level $name &
        pids+=($!)
    done
    local index=0
    for name in "$@"; do
        if wait ${pids[$index]}; then results+=("pass  sign-off $name"); else results+=("FAIL  sign-off $name"); fi
        index=$((index + 1))
    done
}

run "build every level, the ECO and the speed grade to GDS" make -j2 all

signoff_group wgs_bank wgs_dispatch wgs_bank_eco
signoff_group wgs_bank_1150 wgs_dispatch_1150 wgs_bank_1150_meco
# Three top runs side by side ran out of the machine's 47 GB in release 1.4's run, so the tops
# go one at a time, each with all the cores.
for top in wgs_top wgs_top_eco wgs_top_1150 wgs_top_1150_meco; do
    signoff_group $top
done

run "flat timing across levels" make flat-timing
run "flat timing with the ECO bank" make flat-timing-eco
run "edge at every partition clock pin" make clock-pin-slews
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

# the 1.15 GHz speed grade's own checks
run "flat timing of the speed grade" make GRADE=1150 flat-timing
run "edge at every partition clock pin of the speed grade" make GRADE=1150 clock-pin-slews
run "scan shift through every chain of the speed grade" make GRADE=1150 scan-shift
for level in $levels; do
    run "flow checks ${level}_1150" python3 scripts/flow_check.py $level --build build/1150
    run "floorplan and scan targets ${level}_1150" python3 scripts/floorplan_check.py $level build/1150/$level/final.def \
        --stage route --lef build/1150/wgs_bank/views/wgs_bank.lef --lef build/1150/wgs_dispatch/views/wgs_dispatch.lef
    run "equivalence ${level}_1150" make GRADE=1150 equivalence-$level
done

# the metal-only ECO on the speed grade's spares
run "flat timing of the speed grade with the ECO bank on the spares" make flat-timing-meco
run "ECO bank on the spares: abstract matches its base's" make meco-top-frozen
run "scan shift through every chain of the ECO bank on the spares" make scan-shift-meco
run "flow checks wgs_bank_1150_meco" python3 scripts/flow_check.py wgs_bank_meco --build build/1150
run "equivalence wgs_bank_1150_meco" make equivalence-meco
run "producer-limit run fails on the speed grade's base and on broken copies" tb/limit_fails.sh
run "park test fails on broken copies of the dispatch RTL" tb/park_fails.sh
run "decap count, capacitance and leakage of the speed grade" make decap-figures

printf '%s\n' "${results[@]}"
! printf '%s\n' "${results[@]}" | grep -q '^FAIL'
