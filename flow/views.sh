#!/usr/bin/env bash
# The routed level's abstract LEF, and a timing view for each corner, each from a session of its own and from
# constraints without the driving cell, which the view would otherwise count into every arc. The views keep
# scan_en free, so that they hold the scan arcs as well as the functional ones.
set -euo pipefail

export CLOCK_TREE_BUILT=1 MODE=flow
env CORNER_LIBS="$SS_LIBS" VIEW=lef $PNR_RUN flow/views.tcl
env CORNER_LIBS="$SS_LIBS" VIEW=ss SIGNOFF_ROLE=slow TIMING_VIEW=1 $PNR_RUN flow/views.tcl
env CORNER_LIBS="$TT_LIBS" VIEW=tt SIGNOFF_ROLE=typical TIMING_VIEW=1 $PNR_RUN flow/views.tcl
env CORNER_LIBS="$FF_LIBS" VIEW=ff SIGNOFF_ROLE=fast TIMING_VIEW=1 $PNR_RUN flow/views.tcl
