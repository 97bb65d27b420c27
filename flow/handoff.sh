#!/usr/bin/env bash
# Gathers one level's hand-off views: GDS, abstract, timing views, routed netlist, parasitics and the
# constraints of each mode (and, for a partition, of each corner).
#   flow/handoff.sh LEVEL, or wgs_bank_eco, wgs_top_eco, wgs_bank_1150_meco or wgs_top_1150_meco
set -euo pipefail

# A speed grade (GRADE, with its levels under BUILD_ROOT) hands off each level as LEVEL_GRADE.
name=$1
root=${BUILD_ROOT:-build}
if [ -n "${GRADE:-}" ]; then
    name=${1}_$GRADE
fi
out=build/handoff/$name
rm -rf "$out"
mkdir -p "$out"

# the ECO levels keep their cell's name; the ECO top is the top's own layout with the ECO bank merged in
case $name in
    wgs_top) level=wgs_top build=build/wgs_top views=build/wgs_top/handoff gds=build/wgs_top/final.gds ;;
    wgs_top_eco) level=wgs_top build=build/wgs_top views=build/wgs_top_eco/handoff gds=build/wgs_top_eco/final.gds ;;
    wgs_bank_eco) level=wgs_bank build=build/wgs_bank_eco views=build/wgs_bank_eco/views gds=build/wgs_bank_eco/final.gds ;;
    wgs_bank_1150_meco) level=wgs_bank build=build/1150/wgs_bank_meco views=build/1150/wgs_bank_meco/views
        gds=build/1150/wgs_bank_meco/final.gds ;;
    wgs_top_1150_meco) level=wgs_top build=build/1150/wgs_top views=build/1150/wgs_top_meco/handoff
        gds=build/1150/wgs_top_meco/final.gds ;;
    *_${GRADE:-none}) level=$1 build=$root/$1 gds=$root/$1/final.gds
        views=$root/$1/views; [ "$1" != wgs_top ] || views=$root/wgs_top/handoff ;;
    *) level=$name build=build/$name views=build/$name/views gds=build/$name/final.gds ;;
esac

for mode in func shift; do
    if [ "$level" = wgs_top ]; then
        env MODE=$mode HANDOFF_DIR=$out $PNR_RUN flow/top/handoff_sdc.tcl > $build/logs/handoff_${name}_$mode.log 2>&1 \
            || { tail -20 $build/logs/handoff_${name}_$mode.log; exit 1; }
        continue
    fi
    # The partitions' constraints are written by the sign-off's timer, once for each of its corners, so that the
    # reference register of every port budget is the one that it picks on the same parasitics.
    for corner in SS TT FF; do
        case $corner in
            SS) role=slow libs=$SS_LIBS ;;
            TT) role=typical libs=$TT_LIBS ;;
            FF) role=fast libs=$FF_LIBS ;;
        esac
        log=$build/logs/handoff_${name}_${mode}_$corner.log
        env MODE=$mode CORNER=$corner SIGNOFF_MODE=$mode SIGNOFF_CORNER=$corner SIGNOFF_ROLE=$role \
            CORNER_LIBS="$libs" BUILD_DIR=$build HANDOFF_DIR=$out openroad -no_init -exit flow/handoff_sdc.tcl > $log 2>&1 \
            || { tail -20 $log; exit 1; }
    done
done

files=("$gds" "$build/final.v" "$views/$level.lef")
for corner in ss tt ff; do
    files+=("$views/${level}_$corner.lib" "$build/final_$corner.spef")
done
for file in "${files[@]}"; do
    [ -s "$file" ] || { echo "handoff $name: missing $file"; exit 1; }
done

cp "$gds" "$out/$level.gds"
cp "$build/final.v" "$out/$level.v"
cp "$views/$level.lef" "$out/"
for corner in ss tt ff; do
    cp "$views/${level}_$corner.lib" "$out/"
    cp "$build/final_$corner.spef" "$out/${level}_$corner.spef"
done
# the partitions' constraints depend on the corner's role, so they are handed off for each mode and corner
sdc_files=("$out/${level}_func.sdc" "$out/${level}_shift.sdc")
if [ "$level" != wgs_top ]; then
    sdc_files=()
    for mode in func shift; do
        for corner in ss tt ff; do sdc_files+=("$out/${level}_${mode}_$corner.sdc"); done
    done
fi
for file in "${sdc_files[@]}"; do
    [ -s "$file" ] || { echo "handoff $name: no constraints written in $file"; exit 1; }
done
ls "$out"
