#!/usr/bin/env bash
# usage: tb/run.sh [--simulator] [--seed N] [--rtl DIR] [--key depth|threshold] [RUN ...]
set -euo pipefail
cd "$(dirname "$0")/.."

simulator=verilator
seed=1
rtl=rtl
key=depth
runs=()
while [ $# -gt 0 ]; do
    case "$1" in
        --simulator) simulator=simulator ;;
        --seed) seed="$2"; shift ;;
        --rtl) rtl="${2%/}"; shift ;;
        --key) key="$2"; shift ;;
        -h|--help) sed -n 2p "$0"; exit 0 ;;
        *) runs+=("$1") ;;
    esac
    shift
done
# the changed design runs every run of the released one and its own
case "$key" in
    depth) lists=(tb/runs.json) ;;
    threshold) lists=(tb/runs.json tb/runs_eco.json) ;;
    *) echo "unknown key $key"; exit 1 ;;
esac
if [ ${#runs[@]} -eq 0 ]; then
    runs=($(sed -n 's/.*+test=\([a-z]*\).*/\1/p' "${lists[@]}"))
fi

# one build folder for each RTL tree
tree=$(printf '%s' "$rtl" | tr -c 'A-Za-z0-9' '_')
work=build/tb/$simulator-$tree
mkdir -p "$work"

# RTL lists without comments or repeats, the macro models, then the bench
files="$work/files.f"
for list in "$rtl/bank/files.f" "$rtl/dispatch/files.f" "$rtl/top/files.f"; do
    [ -f "$list" ] || { echo "missing $list"; exit 1; }
    sed -e 's/#.*//' -e 's/[[:space:]]*$//' "$list"
done | awk 'NF && !seen[$0]++' > "$files"
ls sim/*.v >> "$files"
cat tb/files.f >> "$files"

# the project's simulator and its options are named in tools/
if [ "$simulator" = simulator ]; then
    sim_run=${SIM_RUN:-$(printf 'include tools/tools.mk tools/sim.mk\nshow:\n\t@echo $(SIM_RUN)\n' \
        | make -s --no-print-directory -f - show SIM_SEED="$seed")}
    [ -n "$sim_run" ] || { echo "no simulator command in tools/"; exit 1; }
    echo "simulator: $sim_run"
else
    verilator --binary --timing -Wno-fatal --top-module wgs_tb --timescale 1ns/1ps --build-jobs 4 \
        -f "$files" -Mdir "$work/obj" > "$work/build.log" 2>&1 \
        || { tail -20 "$work/build.log"; echo "build failed, see $work/build.log"; exit 1; }
fi

echo "rtl $rtl, key $key"
failed=0
total_start=$(date +%s%N)
for run in "${runs[@]}"; do
    log="$work/$run-$key.log"
    start=$(date +%s%N)
    if [ "$simulator" = verilator ]; then
        status=0
        timeout 300 "$work/obj/Vwgs_tb" "+test=$run" "+seed=$seed" "+key=$key" +period_ns=0.952 > "$log" 2>&1 || status=$?
    else
        status=0
        $sim_run -f "$files" --top wgs_tb "+test=$run" "+seed=$seed" "+key=$key" +period_ns=0.952 > "$log" 2>&1 || status=$?
    fi
    seconds=$(awk -v start="$start" -v end="$(date +%s%N)" 'BEGIN { printf "%.1f", (end - start) / 1e9 }')
    if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS$' "$log" || grep -Eq '^(BENCH FAIL|error)' "$log"; then
        failed=$((failed + 1))
        printf '%-12s FAIL %6.1f s  %s\n' "$run" "$seconds" "$(grep -m1 -E '^(error|BENCH FAIL)' "$log" || echo "exit $status")"
    else
        printf '%-12s pass %6.1f s  %s\n' "$run" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
    fi
done
awk -v start="$total_start" -v end="$(date +%s%N)" 'BEGIN { printf "total %.1f s\n", (end - start) / 1e9 }'
echo "$(( ${#runs[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
