#!/usr/bin/env bash
# the landing check: bench, mutants, the flow at full size as far as it goes, early sign-off,
# equivalence, the floorplan and scan targets, and the project's own checks failing on bad inputs
set -uo pipefail
cd "$(dirname "$0")/.."

levels="wgs_bank wgs_dispatch wgs_top"
passed=0
failed=()

# a project check listed in signoff/pending under its key stays open instead of failing, and a listed
# key whose check passes fails, since its row must then be removed
pending_row() {
    grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

# each step's time, for the longest steps at the end
times=()
ci_start=$(date +%s)

step() {
    local key=$1
    local name=$2
    shift 2
    local start=$(date +%s)
    echo "=== $name"
    if "$@"; then
        if [ "$key" != - ] && pending_row "$key"; then
            echo "=== $name: FAIL (passes, so its pending row $key must be removed)"
            failed+=("$name")
        else
            echo "=== $name: pass"
            passed=$((passed + 1))
        fi
    elif [ "$key" != - ] && pending_row "$key"; then
        echo "=== $name: OPEN (pending: $(grep "^$key[[:space:]]" signoff/pending | cut -d' ' -f2-))"
        passed=$((passed + 1))
    else
        echo "=== $name: FAIL"
        failed+=("$name")
    fi
    times+=("$(( $(date +%s) - start )) $name")
}

# a sign-off run passes on SIGNOFF PASS, OPEN or PARTIAL, and fails on FAIL or ERROR
signoff_step() {
    local log=$1
    shift
    signoff run "$@" >"$log" 2>&1
    local status=$?
    tail -n 40 "$log"
    return $status
}

floorplan_check() {
    local root=${2:-build}
    python3 scripts/floorplan_check.py $1 $root/$1/final.def --stage route \
        --lef $root/wgs_bank/views/wgs_bank.lef --lef $root/wgs_dispatch/views/wgs_dispatch.lef
}

mkdir -p build/ci

step - "design files match the file lists" python3 scripts/designs.py --check

for level in $levels; do
    step - "sign-off $level: lock, design, bench, coverage" \
        signoff_step build/ci/$level.bench.log signoff/$level.toml --only lock,design,bench,coverage --out build/signoff/$level.bench
done

# mutants run beside the flow, three cores a level
for level in $levels; do
    (signoff_step build/ci/$level.mutants.log signoff/$level.toml --only mutants -j 3 --out build/signoff/$level.mutants
     echo $? >build/ci/$level.mutants.status) &
done

step - "flow to routing at every level and in the speed grade" make -j2 all

for level in $levels; do
    step - "flow checks $level" python3 scripts/flow_check.py $level
    step ${level}_floorplan "floorplan and scan targets $level" floorplan_check $level
    step - "early sign-off $level" \
        signoff_step build/ci/$level.early.log signoff/$level.toml --early build/$level/place.def --out build/signoff/$level.early
    step ${level}_equivalence "equivalence $level" make equivalence-$level
done

step scan_shift "scan shift through every chain" make scan-shift
step - "hand-off constraints as sign-off reads them, every mode and corner" make handoff-check-wgs_bank handoff-check-wgs_dispatch

# the 1.15 GHz speed grade, built by make all beside the released levels
for level in $levels; do
    step - "flow checks ${level}_1150" python3 scripts/flow_check.py $level --build build/1150
    step ${level}_1150_floorplan "floorplan and scan targets ${level}_1150" floorplan_check $level build/1150
    step - "early sign-off ${level}_1150" \
        signoff_step build/ci/${level}_1150.early.log signoff/${level}_1150.toml --early build/1150/$level/place.def \
        --out build/signoff/${level}_1150.early
    step ${level}_1150_equivalence "equivalence ${level}_1150" make GRADE=1150 equivalence-$level
done
step scan_shift_1150 "scan shift through every chain of the speed grade" make GRADE=1150 scan-shift
step - "hand-off constraints of the speed grade as sign-off reads them" \
    make GRADE=1150 handoff-check-wgs_bank handoff-check-wgs_dispatch
step - "flat timing of the speed grade" make GRADE=1150 flat-timing
step - "edge at every partition clock pin of the speed grade" make GRADE=1150 clock-pin-slews

# the producer-limit change as a metal-only ECO on the speed grade's spares, built by make all
step - "flow checks wgs_bank_1150_meco" python3 scripts/flow_check.py wgs_bank_meco --build build/1150
step - "early sign-off wgs_bank_1150_meco" \
    signoff_step build/ci/wgs_bank_1150_meco.early.log signoff/wgs_bank_1150_meco.toml \
    --early build/1150/wgs_bank_meco/route.def --out build/signoff/wgs_bank_1150_meco.early
step - "frozen placement and base layers of wgs_bank_1150_meco" \
    signoff_step build/ci/wgs_bank_1150_meco.frozen.log signoff/wgs_bank_1150_meco.toml --only frozen \
    --out build/signoff/wgs_bank_1150_meco.frozen
step wgs_bank_1150_meco_equivalence "equivalence wgs_bank_1150_meco" make equivalence-meco
step - "scan shift through every chain of the ECO bank on the spares" make scan-shift-meco
step - "ECO bank on the spares: abstract matches its base's" make meco-top-frozen
step - "flat timing of the speed grade with the ECO bank on the spares" make flat-timing-meco
step - "decap count, capacitance and leakage of the speed grade" make decap-figures DECAP_POWER=
step - "decap figures fail on a layout with a decap that the kit lacks" make decap-figures-fails

# flat timing across the levels, on the released banks and on the ECO bank
step - "flat timing" make flat-timing
step - "flat timing fails on a bad input" make flat-timing-fails
step - "flat timing fails where a copy and its partition alone disagree" make flat-agreement-fails
step - "flat timing fails where the top's route is shorter than dispatch's hold budget" make flat-hold-route-fails
step - "flat timing with the ECO bank" make flat-timing-eco
step - "edge at every partition clock pin" make clock-pin-slews
step - "clock pin edges fail against a bank that assumes an ideal edge" make clock-pin-slews-fails
step - "clock pin edges fail where a bank's clk pin is unconnected" make clock-pin-slews-missing-fails

# the bank key ECO, built by make all: its bench, mutants on the changed logic, equivalence and chains
(signoff_step build/ci/wgs_bank_eco.mutants.log signoff/wgs_bank_eco_mutants.toml --only mutants -j 3 \
    --out build/signoff/wgs_bank_eco.mutants
 echo $? >build/ci/wgs_bank_eco.mutants.status) &
step - "sign-off wgs_bank_eco: lock, design, bench, coverage" \
    signoff_step build/ci/wgs_bank_eco.bench.log signoff/wgs_bank_eco.toml --only lock,design,bench,coverage \
    --out build/signoff/wgs_bank_eco.bench
step - "ECO patch fails on a damaged context line" make eco-rtl-fails
step - "threshold test fails on the released bank and on broken copies" tb/threshold_fails.sh
step - "sign-off wgs_bank_1150_meco: lock, design, bench, coverage" \
    signoff_step build/ci/wgs_bank_1150_meco.bench.log signoff/wgs_bank_1150_meco.toml \
    --only lock,design,bench,coverage --out build/signoff/wgs_bank_1150_meco.bench
step - "producer-limit run fails on the speed grade's base and on broken copies" tb/limit_fails.sh
step - "park test fails on broken copies of the dispatch RTL" tb/park_fails.sh
step wgs_bank_eco_equivalence "equivalence wgs_bank_eco" make equivalence-wgs_bank_eco
step - "scan shift through every chain of the ECO bank" make scan-shift-eco
step - "ECO chain check fails on the released chains" make eco-chains-fails
step - "ECO bank abstract matches the released one" make eco-top-frozen
step - "abstract match fails on another block" make eco-top-frozen-fails
step - "mutant proofs: survivors proved to change no output" make mutant-proofs THREADS=4
step - "mutant proof fails on an observable mutant" make mutant-proof-fails THREADS=4

wait
for level in $levels wgs_bank_eco; do
    step - "sign-off $level: mutants" test "$(cat build/ci/$level.mutants.status 2>/dev/null)" = 0
    tail -n 30 build/ci/$level.mutants.log
done

step - "floorplan check fails on a bad layout" \
    scripts/expect_failure.sh "FAIL fakeram_256x128 orientation" python3 scripts/floorplan_check.py wgs_bank tests/cases/floorplan_bad_bank.def
step - "floorplan check fails on a routed dispatch layout above 64%" \
    scripts/expect_failure.sh "FAIL utilization" python3 scripts/floorplan_check.py wgs_dispatch tests/cases/floorplan_bad_dispatch.def --stage route
step - "flow check fails on a bad summary" \
    scripts/expect_failure.sh "FAIL wgs_bank route: worst setup slack at SS (ps): -4.5" python3 scripts/flow_check.py wgs_bank --build tests/cases/flow_bad
step - "scan shift fails on a broken chain" make scan-shift-fails
step - "hand-off check fails on the slow-role constraints at every corner" make handoff-check-fails
step - "SRAM views of the layout and sign-off are the kit's" make macro-views
step - "SRAM view check fails on a copy of the register file's view" make macro-views-fails

echo "longest steps (s):"
printf '%s\n' "${times[@]}" | sort -rn | head -8
echo "CI took $(( $(date +%s) - ci_start )) s"
echo "${#failed[@]} failed: ${failed[*]}"
echo "$passed passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
