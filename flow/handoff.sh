#!/usr/bin/env bash
# Gathers one level's hand-off views: GDS, abstract, timing views, routed netlist, parasitics and the
# constraints of each mode.
#   flow/handoff.sh LEVEL
set -euo pipefail

level=$1
out=build/handoff/$level
rm -rf "$out"
mkdir -p "$out"

if [ "$level" = wgs_top ]; then
    build=build/wgs_top
    views=$build/handoff
    for mode in func shift; do
        env MODE=$mode HANDOFF_DIR=$out $PNR_RUN flow/top/handoff_sdc.tcl > $build/logs/handoff_$mode.log 2>&1 \
            || { tail -20 $build/logs/handoff_$mode.log; exit 1; }
    done
else
    build=build/$level
    views=$build/views
    for mode in func shift; do
        env MODE=$mode SIGNOFF_ROLE=slow CLOCK_TREE_BUILT=1 STAGE_IN=final HANDOFF_DIR=$out \
            $PNR_RUN flow/handoff_sdc.tcl > $build/logs/handoff_$mode.log 2>&1 \
            || { tail -20 $build/logs/handoff_$mode.log; exit 1; }
    done
fi

files=("$build/final.gds" "$build/final.v" "$views/$level.lef")
for corner in ss tt ff; do
    files+=("$views/${level}_$corner.lib" "$build/final_$corner.spef")
done
for file in "${files[@]}"; do
    [ -s "$file" ] || { echo "handoff $level: missing $file"; exit 1; }
done

cp "$build/final.gds" "$out/$level.gds"
cp "$build/final.v" "$out/$level.v"
cp "$views/$level.lef" "$out/"
for corner in ss tt ff; do
    cp "$views/${level}_$corner.lib" "$out/"
    cp "$build/final_$corner.spef" "$out/${level}_$corner.spef"
done
for mode in func shift; do
    [ -s "$out/${level}_$mode.sdc" ] || { echo "handoff $level: no $mode constraints written"; exit 1; }
done
ls "$out"
