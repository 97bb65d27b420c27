#!/usr/bin/env bash
# usage: tb/run.sh [--simulator] [--seed N] [--rtl DIR] [--key depth|threshold] [--limit zero_stops|zero_is_max]
#                  [--work DIR] [--jobs N] [RUN ...]
set -euo pipefail
cd "$(dirname "$0")/.."

simulator=verilator
seed=1
rtl=rtl
key=depth
limit=zero_stops
work=
jobs=4
runs=()
while [ $# -gt 0 ]; do
    case "$1" in
        --simulator) simulator=simulator ;;
        --seed) seed="$2"; shift ;;
        --rtl) rtl="${2%/}"; shift ;;
        --key) key="$2"; shift ;;
        --limit) limit="$2"; shift ;;
        --work) work="${2%/}"; shift ;;
        --jobs) jobs="$2"; shift ;;
        -h|--help) sed -n 2,3p "$0"; exit 0 ;;
        *) runs+=("$1") ;;
    esac
    shift
done
case "$key" in
    depth|threshold) ;;
    *) echo "unknown key $key"; exit 1 ;;
esac
case "$limit" in
    zero_stops|zero_is_max) ;;
    *) echo "unknown limit $limit"; exit 1 ;;
esac
if [ ${#runs[@]} -eq 0 ]; then
    runs=($(sed -n 's/.*+test=\([a-z]*\).*/\1/p' tb/runs.json))
fi

# one build folder for each RTL tree, unless one is named
if [ -z "$work" ]; then
    tree=$(printf '%s' "$rtl" | tr -c 'A-Za-z0-9' '_')
    work=build/tb/$simulator-$tree
fi
mkdir -p "$work"

# RTL lists without comments or repeats, the macro models, then the bench
files="$work/files.f"
for list in "$rtl/bank/files.f" "$rtl/dispatch/files.f" "$rtl/top/files.f"; do
    [ -f "$list" ] || { echo "missing $list"; exit 1; }
    sed -e 's/#.*//' -e 's/[[:space:]]*$//' "$list"
done | awk 'NF && !seen[$0]++' > "$files"
# a copied tree whose lists still name rtl/ would build the worktree's RTL instead
outside=$(grep -v "^$rtl/" "$files" | grep -v '^-' || true)
if [ -n "$outside" ]; then
    echo "the lists of $rtl name files outside it:"
    echo "$outside" | head -5
    exit 1
fi
ls sim/*.v >> "$files"
cat tb/files.f >> "$files"

# the project's simulator and its options are named in tools/
if [ "$simulator" = simulator ]; then
    sim_run=${SIM_RUN:-$(printf 'include tools/tools.mk tools/sim.mk\nshow:\n\t@echo $(SIM_RUN)\n' \
        | make -s --no-print-directory -f - show SIM_SEED="$seed")}
    [ -n "$sim_run" ] || { echo "no simulator command in tools/"; exit 1; }
    echo "simulator: $sim_run"
else
    verilator --binary --timing -Wno-fatal --top-module wgs_tb --timescale 1ns/1ps --build-jobs "$jobs" \
        -f "$files" -Mdir "$work/obj" > "$work/build.log" 2>&1 \
        || { tail -20 "$work/build.log"; echo "build failed, see $work/build.log"; exit 1; }
fi

echo "rtl $rtl, key $key, limit $limit"
failed=0
total_start=$(date +%s%N)
for run in "${runs[@]}"; do
    log="$work/$run-$key.log"
    [ "$limit" = zero_stops ] || log="$work/$run-$key-$limit.log"
    # the run's own words in tb/runs.json, such as a second test, and with a changed bank some
    # runs go on with a second test of their own
    extra=($(python3 -c 'import json, sys
for words in (run.split() for run in json.load(open("tb/runs.json"))):
    if "+test=" + sys.argv[1] in words:
        print(" ".join(word for word in words if not word.startswith(("+test=", "+seed="))))' "$run"))
    if [ "$key" = threshold ]; then
        extra+=($(python3 -c 'import json, sys; print(json.load(open("tb/runs_eco.json")).get(sys.argv[1], ""))' "$run"))
    fi
    if [ "$limit" = zero_is_max ]; then
        extra+=($(python3 -c 'import json, sys; print(json.load(open("tb/runs_limit.json")).get(sys.argv[1], ""))' "$run"))
    fi
    start=$(date +%s%N)
    if [ "$simulator" = verilator ]; then
        status=0
        timeout 300 "$work/obj/Vwgs_tb" "+test=$run" "+seed=$seed" "+key=$key" "+limit=$limit" ${extra[@]+"${extra[@]}"} +period_ns=0.952 > "$log" 2>&1 || status=$?
    else
        status=0
        $sim_run -f "$files" --top wgs_tb "+test=$run" "+seed=$seed" "+key=$key" "+limit=$limit" ${extra[@]+"${extra[@]}"} +period_ns=0.952 > "$log" 2>&1 || status=$?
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
