# synthesis, place and route, simulation and equivalence
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# every run is pinned to this many threads, so a rerun gives the same result
THREADS ?= 8

SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_UNITS_RUN = $(SYNTH) tools/synth_units.tcl
PNR_RUN = $(PNR) -exit
PNR_HOOKS := tools/pnr_hooks.tcl
FLAT_HOOKS := tools/flat_hooks.tcl
SYNTH_VERSION = $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION = $(shell $(PNR) -version 2>/dev/null)
SYNTH_SPARE_MAP_RUN = $(SYNTH) tools/synth_spare_map.tcl
