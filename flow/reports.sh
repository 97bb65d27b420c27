#!/usr/bin/env bash
# Timing at the slow and fast corners, the scan chains, congestion, the floorplan targets and a picture of the
# placed level, each in build/LEVEL/reports.
set -euo pipefail

env CORNER_LIBS="$SS_LIBS" SIGNOFF_ROLE=slow REPORT=setup $PNR_RUN flow/reports.tcl
env CORNER_LIBS="$FF_LIBS" SIGNOFF_ROLE=fast REPORT=hold $PNR_RUN flow/reports.tcl
env CORNER_LIBS="$SS_LIBS" SIGNOFF_ROLE=slow MODE=shift REPORT=shift $PNR_RUN flow/reports.tcl
QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
# the floorplan targets are recorded as found; only a check that cannot read its input stops the stage
status=0
python3 scripts/floorplan_check.py "$LEVEL" "$BUILD_DIR/$STAGE_IN.def" > "$BUILD_DIR/reports/floorplan_check.txt" || status=$?
if [ "$status" -gt 1 ]; then
    cat "$BUILD_DIR/reports/floorplan_check.txt"
    exit 1
fi
