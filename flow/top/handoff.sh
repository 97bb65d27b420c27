#!/usr/bin/env bash
# The top's abstract and a timing view for each corner, each corner in a session of its own, or the fast view
# would take the slow clock-to-output.
set -euo pipefail

env VIEW=lef CORNER_LIBS="$TOP_SS_LIBS" $PNR_RUN flow/top/handoff.tcl
env VIEW=ss CORNER_LIBS="$TOP_SS_LIBS" TIMING_VIEW=1 $PNR_RUN flow/top/handoff.tcl
env VIEW=tt CORNER_LIBS="$TOP_TT_LIBS" TIMING_VIEW=1 $PNR_RUN flow/top/handoff.tcl
env VIEW=ff CORNER_LIBS="$TOP_FF_LIBS" TIMING_VIEW=1 $PNR_RUN flow/top/handoff.tcl
