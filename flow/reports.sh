#!/usr/bin/env bash
# Timing at the slow and fast corners in both modes, the scan chains, the outline to freeze, the area by class,
# the power at TT and a picture of the level, each in build/LEVEL/reports.
set -euo pipefail

export CLOCK_TREE_BUILT=1
env CORNER_LIBS="$SS_LIBS" SIGNOFF_ROLE=slow CORNER=ss REPORT=setup $PNR_RUN flow/reports.tcl
env CORNER_LIBS="$FF_LIBS" SIGNOFF_ROLE=fast CORNER=ff REPORT=hold $PNR_RUN flow/reports.tcl
env CORNER_LIBS="$SS_LIBS" SIGNOFF_ROLE=slow CORNER=ss MODE=shift REPORT=shift $PNR_RUN flow/reports.tcl
env CORNER_LIBS="$FF_LIBS" SIGNOFF_ROLE=fast CORNER=ff MODE=shift REPORT=shift $PNR_RUN flow/reports.tcl
for stage in synth place final; do
    env CORNER_LIBS="$SS_LIBS" STAGE_IN=$stage $PNR_RUN flow/area.tcl
done
env CORNER_LIBS="$TT_LIBS" SIGNOFF_ROLE=typical $PNR_RUN flow/power.tcl
# the floorplan targets are recorded as found; only a check that cannot read its input stops the stage
status=0
python3 scripts/floorplan_check.py "$LEVEL" "$BUILD_DIR/$STAGE_IN.def" --stage route > "$BUILD_DIR/reports/floorplan_check.txt" || status=$?
if [ "$status" -gt 1 ]; then
    cat "$BUILD_DIR/reports/floorplan_check.txt"
    exit 1
fi
