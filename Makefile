SHELL := /bin/bash
.DEFAULT_GOAL := all
LEVELS := wgs_bank wgs_dispatch

# A speed grade builds beside the released design: make GRADE=1150 puts its levels under build/1150, reads its
# constraints from constraints/1150 (which read the released ones) and its own layout settings from
# flow/levels/1150, after the level's.
GRADE ?=
BUILD_ROOT := build$(if $(GRADE),/$(GRADE))
CONSTRAINTS := constraints$(if $(GRADE),/$(GRADE))
sdc_files = $(CONSTRAINTS)/$(1).sdc $(if $(GRADE),constraints/$(1).sdc)
level_files = flow/levels/$(1).tcl $(if $(GRADE),flow/levels/$(GRADE)/$(1).tcl)
# a speed grade's routed levels go through a timing ECO on the routed database (flow/route_eco.tcl), and get
# decaps in the gaps of their rows (flow/decap.tcl)
ROUTED := $(if $(GRADE),decap,route)
grade_env = $(if $(GRADE),CONSTRAINTS_DIR=$(CONSTRAINTS) LEVEL_GRADE=flow/levels/$(GRADE)/$(1).tcl)

include tools/tools.mk
include tools/equivalence.mk
include tools/sim.mk
-include eco/eco.mk

PYTHON_EXE ?= python3
comma := ,

# kit
# the kit as OpenROAD-flow-scripts installs it on this machine
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
PLACE_SITE := asap7sc7p5t
TAP_CELL := TAPCELL_ASAP7_75t_R
PORT_BUFFER := BUFx2_ASAP7_75t_R
# Weak cells are kept out to ease congestion, as in the kit's own flow. DFFHQx4 has no scan twin.
# Synthesis also keeps out the scan flops, which are swapped in after the floorplan.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
SYNTH_DONT_USE := $(DONT_USE) SDF*
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
corner_libs = $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SS_LIBS := $(call corner_libs,SS)
TT_LIBS := $(call corner_libs,TT)
FF_LIBS := $(call corner_libs,FF)

# levels
wgs_bank_FILES ?= $(if $(GRADE),build/eco/rtl/bank/files.f,rtl/bank/files.f)
wgs_dispatch_FILES ?= rtl/dispatch/files.f
wgs_bank_MACROS := fakeram_256x128 fakeregfile_128x64
wgs_dispatch_MACROS := fakeram_256x64
wgs_bank_KEEP := wgs_key_builder wgs_group_winners wgs_winner_tree
# The speed grade's partitions are synthesized with the longer search: with spares the bank routed over its
# 60%, and the longer search gave it 60 um2 less of logic (2.2%) for 8 ps less of estimated slack at 869 ps.
wgs_bank_SYNTH_EFFORT := $(if $(GRADE),high,medium)
wgs_dispatch_SYNTH_EFFORT := $(if $(GRADE),high,medium)
wgs_dispatch_KEEP :=
# Places where the RTL leaves a value open, which the equivalence check lets the netlist fill as it likes. The
# descriptor queue keeps 15 entries behind a 4-bit read pointer, so its read can name a 16th entry, which is x.
# The pointer is reset to 0 and wraps from 14 to 0, so that read is never made.
wgs_dispatch_OPEN_VALUES := rtl/dispatch/wgs_descriptor_queue.v:76

export PLATFORM_DIR PLACE_SITE TAP_CELL PORT_BUFFER TECH_LEF CELL_LEFS THREADS DONT_USE
macro_lefs = $(foreach m,$($(1)_MACROS),$(LEF_DIR)/$(m).lef)
level_env = $(call grade_env,$(1)) LEVEL=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) THREADS=$(THREADS) \
	MACRO_LEFS="$(call macro_lefs,$(1))" \
	MACRO_LIBS="$(foreach m,$($(1)_MACROS),$(LIB_DIR)/$(m).lib)"
rtl_sources = $(shell sed -e 's/\#.*//' -e '/^[[:space:]]*-/d' $(1) 2>/dev/null)

STAGE := flow/stage.sh
PNR_COMMON := flow/load.tcl flow/save.tcl flow/checks.tcl $(PNR_HOOKS)
pnr_inputs = $(PNR_COMMON) flow/$(2).tcl $(call level_files,$(1)) $(call sdc_files,$(1)) $(call macro_lefs,$(1)) $(3)
# Stages behind the clock tree time with propagated clocks, and with scan_en free so that scan hops get hold repair.
TREE_ENV := CLOCK_TREE_BUILT=1 MODE=flow
pnr_stage = $(STAGE) $(BUILD_ROOT)/$(1) $(3) $(2) "$(call pnr_inputs,$(1),$(3),$(5))" \
	env $(call level_env,$(1)) CORNER_LIBS="$(SS_LIBS)" FAST_LIBS="$(FF_LIBS)" STAGE_IN=$(2) STAGE_OUT=$(3) \
	PNR_HOOKS=$(PNR_HOOKS) $(4) $(PNR_RUN) flow/$(3).tcl

.PHONY: all synth place route final views reports sram-libs \
	$(foreach l,$(LEVELS),synth-$(l) synth-units-$(l) place-$(l) route-$(l) final-$(l) views-$(l) reports-$(l) clean-$(l))

all: final views reports sram-libs
synth: $(foreach l,$(LEVELS),synth-$(l))
place: $(foreach l,$(LEVELS),place-$(l))
route: $(foreach l,$(LEVELS),route-$(l))
final: $(foreach l,$(LEVELS),final-$(l))
views: $(foreach l,$(LEVELS),views-$(l))
reports: $(foreach l,$(LEVELS),reports-$(l))

$(addprefix synth-,$(LEVELS)): synth-%:
	@mkdir -p $(BUILD_ROOT)/$*/reports
	@$(STAGE) $(BUILD_ROOT)/$* synth - "tools/synth.tcl $(call sdc_files,$*) $($*_FILES) $(call rtl_sources,$($*_FILES))" \
		env $(call level_env,$*) SYNTH_LIBS="$(SS_LIBS)" KEEP_MODULES="$($*_KEEP)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
		SYNTH_EFFORT=$($*_SYNTH_EFFORT) $(SYNTH_RUN) $* $($*_FILES) $(CONSTRAINTS)/$*.sdc $(BUILD_ROOT)/$* $(THREADS)
	@grep -E '^(cells|registers|area) ' $(BUILD_ROOT)/$*/logs/synth.log | sed 's/^/$* synthesized /'

# area by unit: the level synthesized again with every module kept, beside the flat synthesis that the layout reads.
# The clock gate wrapper is one module for all its instances, which reports/area_synth.txt counts instead.
# the speed grade's bank is the released RTL with the key change of eco/
ifneq ($(GRADE),)
synth-wgs_bank: eco-rtl
endif

$(addprefix synth-units-,$(LEVELS)): synth-units-%:
	@mkdir -p $(BUILD_ROOT)/$*/units/reports
	@env $(call level_env,$*) SYNTH_LIBS="$(SS_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
		KEEP_MODULES="$(filter-out $*,$(basename $(notdir $(call rtl_sources,$($*_FILES)))))" \
		$(SYNTH_UNITS_RUN) $* $($*_FILES) $(CONSTRAINTS)/$*.sdc $(BUILD_ROOT)/$*/units $(THREADS) > $(BUILD_ROOT)/$*/units/synth.log 2>&1 \
		|| { tail -5 $(BUILD_ROOT)/$*/units/synth.log; exit 1; }
	@awk '/^=== / { unit = $$2; sub(/\$$[0-9]+$$/, "", unit); if (unit == "wgs_clock_gate") unit = "" } \
		/^=== design hierarchy/ { unit = "whole level" } unit != "" && $$3 == "cells" { cells[unit] += $$1; \
		area[unit] += $$2; unit = "" } END { for (unit in cells) printf "$* synthesized by unit: %-24s %6d cells %9.1f um2\n", \
		unit, cells[unit], area[unit] }' $(BUILD_ROOT)/$*/units/reports/synth_units.txt | sort

$(addprefix place-,$(LEVELS)): place-%: synth-%
	@$(call pnr_stage,$*,synth,floorplan)
	@$(call pnr_stage,$*,floorplan,macros)
	@$(call pnr_stage,$*,macros,pins,$(if $(GRADE),PINS_FROM=build/$*/final.def),$(if $(GRADE),build/$*/final.def))
	@$(call pnr_stage,$*,pins,taps)
	@$(call pnr_stage,$*,taps,grid)
	@$(call pnr_stage,$*,grid,scan)
	@$(call pnr_stage,$*,scan,global,,flow/spares.tcl)
	@$(call pnr_stage,$*,global,place)

$(addprefix route-,$(LEVELS)): route-%: place-%
	@$(call pnr_stage,$*,place,cts,,flow/port_skew.tcl)
	@$(call pnr_stage,$*,cts,repair,$(TREE_ENV))
	@$(call pnr_stage,$*,repair,groute,$(TREE_ENV))
	@$(call pnr_stage,$*,groute,route,$(TREE_ENV))
ifneq ($(GRADE),)
	@$(call pnr_stage,$*,route,route_eco,$(TREE_ENV),flow/eco_cells.tcl)
	@$(call pnr_stage,$*,route_eco,decap,$(TREE_ENV))
endif

$(addprefix final-,$(LEVELS)): final-%: route-%
	@$(call pnr_stage,$*,$(ROUTED),fill,$(TREE_ENV))
	@$(call pnr_stage,$*,fill,final,$(TREE_ENV))
	@$(STAGE) $(BUILD_ROOT)/$* gds final "flow/gds.py" \
		env LEVEL=$* BUILD_DIR=$(BUILD_ROOT)/$* TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
		MACRO_LEFS="$(call macro_lefs,$*)" CELL_GDS="$(CELL_GDS)" \
		LAYER_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt $(PYTHON_EXE) flow/gds.py
	@$(STAGE) $(BUILD_ROOT)/$* picture gds "flow/picture.tcl" \
		env $(call level_env,$*) STAGE_IN=final QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
	@ls -l $(BUILD_ROOT)/$*/final.def $(BUILD_ROOT)/$*/final.gds $(BUILD_ROOT)/$*/final.v $(BUILD_ROOT)/$*/final_*.spef

$(addprefix views-,$(LEVELS)): views-%: final-%
	@$(STAGE) $(BUILD_ROOT)/$* views final "flow/views.sh flow/views.tcl $(PNR_COMMON) $(call level_files,$*) $(call sdc_files,$*)" \
		env $(call level_env,$*) SS_LIBS="$(SS_LIBS)" TT_LIBS="$(TT_LIBS)" FF_LIBS="$(FF_LIBS)" STAGE_IN=final \
		PNR_HOOKS=$(PNR_HOOKS) PNR_RUN="$(PNR_RUN)" flow/views.sh
	@ls $(BUILD_ROOT)/$*/views/*

$(addprefix reports-,$(LEVELS)): reports-%: final-%
	@$(STAGE) $(BUILD_ROOT)/$* reports final "flow/reports.sh flow/reports.tcl flow/area.tcl flow/power.tcl flow/port_skew.tcl $(PNR_COMMON) $(call level_files,$*) $(call sdc_files,$*) scripts/floorplan_check.py signoff/pending" \
		env $(call level_env,$*) SS_LIBS="$(SS_LIBS)" TT_LIBS="$(TT_LIBS)" FF_LIBS="$(FF_LIBS)" STAGE_IN=final \
		PNR_HOOKS=$(PNR_HOOKS) PNR_RUN="$(PNR_RUN)" flow/reports.sh
	@grep -h '^worst slack' $(BUILD_ROOT)/$*/reports/timing_ss.txt | sed 's/^/$* routed /'
	@grep -h '^worst slack' $(BUILD_ROOT)/$*/reports/hold_ff.txt | sed 's/^/$* routed, fast corner /'
	@grep -h '^worst slack' $(BUILD_ROOT)/$*/reports/timing_shift_ss.txt | sed 's/^/$* routed, shift, slow corner /'
	@grep -h '^worst slack' $(BUILD_ROOT)/$*/reports/timing_shift_ff.txt | sed 's/^/$* routed, shift, fast corner /'
	@sed 's/^/$* /' $(BUILD_ROOT)/$*/reports/scan_chains.txt
	@cat $(BUILD_ROOT)/$*/reports/outline.txt

# the routed layouts' pictures that runs/ keeps, scaled down from each level's reports (ImageMagick's convert)
.PHONY: pictures
pictures:
	@for level in wgs_bank wgs_dispatch; do convert build/$$level/reports/final.png -resize 600x600 runs/$${level}_final.png; done
	@convert build/wgs_top/reports/final.png -resize 720x720 runs/wgs_top_final.png
	@for level in wgs_bank wgs_dispatch; do convert build/1150/$$level/reports/final.png -resize 600x600 runs/$${level}_1150_final.png; done
	@convert build/1150/wgs_top/reports/final.png -resize 720x720 runs/wgs_top_1150_final.png
	@ls -l runs/*_final.png

# SRAM views for power analysis, without the internal power that the estimates per SRAM already hold
SRAM_MACROS := $(sort $(foreach l,$(LEVELS),$($(l)_MACROS)))
sram-libs: $(foreach m,$(SRAM_MACROS),build/sram_libs/$(m).lib)
build/sram_libs/%.lib: $(LIB_DIR)/%.lib flow/sram_power.py
	@mkdir -p $(@D)
	python3 flow/sram_power.py $< $@

$(addprefix clean-,$(LEVELS)): clean-%:
	rm -rf $(BUILD_ROOT)/$*

# The SRAM views that placement, routing, the GDS merge and sign-off read must be the kit's own files.
.PHONY: macro-views macro-views-fails
macro-views:
	@python3 scripts/macro_view_check.py $(LEF_DIR) $(foreach l,$(LEVELS),--level $(l) $(call macro_lefs,$(l))) signoff/*.toml

# bad inputs: a copy of the register file's view with its supply bars moved, given to the layout and named by a
# sign-off configuration
MACRO_VIEW_BAD := build/macro_view_bad
macro-views-fails:
	@mkdir -p $(MACRO_VIEW_BAD)
	@sed 's/RECT 0.048 /RECT 0.144 /' $(LEF_DIR)/fakeregfile_128x64.lef > $(MACRO_VIEW_BAD)/fakeregfile_128x64.lef
	@cmp -s $(LEF_DIR)/fakeregfile_128x64.lef $(MACRO_VIEW_BAD)/fakeregfile_128x64.lef && { echo "$@: the bad copy equals the kit's view"; exit 1; } || true
	@scripts/expect_failure.sh "FAIL layout of wgs_bank: $(MACRO_VIEW_BAD)/fakeregfile_128x64.lef is read instead of the kit's" \
		python3 scripts/macro_view_check.py $(LEF_DIR) --level wgs_bank $(LEF_DIR)/fakeram_256x128.lef $(MACRO_VIEW_BAD)/fakeregfile_128x64.lef
	@scripts/expect_failure.sh "FAIL tests/cases/macro_view_bad/wgs_bank.toml macro fakeregfile_128x64: $(MACRO_VIEW_BAD)/fakeregfile_128x64.lef is read instead" \
		python3 scripts/macro_view_check.py $(LEF_DIR) --level wgs_bank $(call macro_lefs,wgs_bank) tests/cases/macro_view_bad/wgs_bank.toml

# the top level's own rules
-include flow/top.mk
ifeq ($(GRADE),)
-include flow/eco.mk
-include flow/grade.mk
-include flow/meco.mk
-include flow/decap.mk
endif

# the bank's key ECO joins the default build, and so does each speed grade, in a make of its own
SPEED_GRADES := 1150
ifeq ($(GRADE),)
all: eco $(addprefix grade-,$(SPEED_GRADES))
endif
.PHONY: $(addprefix grade-,$(SPEED_GRADES))
# A speed grade keeps the released pins, which it copies from the released layouts.
$(addprefix grade-,$(SPEED_GRADES)): grade-%: sram-libs eco-rtl final-wgs_bank final-wgs_dispatch final-wgs_top
	@$(MAKE) --no-print-directory GRADE=$* final views reports final-wgs_top views-wgs_top handoff

# the top joins the default build
all: final-wgs_top views-wgs_top

# hand-off views of every level under build/handoff
.PHONY: handoff $(addprefix handoff-,$(LEVELS) wgs_top)
all: handoff
handoff: $(addprefix handoff-,$(LEVELS) wgs_top)

$(addprefix handoff-,$(LEVELS)): handoff-%: final-% views-%
	@env $(call level_env,$*) SS_LIBS="$(SS_LIBS)" TT_LIBS="$(TT_LIBS)" FF_LIBS="$(FF_LIBS)" PNR_RUN="$(PNR_RUN)" \
		GRADE=$(GRADE) BUILD_ROOT=$(BUILD_ROOT) flow/handoff.sh $*
	@$(call handoff_check,$*$(if $(GRADE),_$(GRADE)),$*)

# A partition's hand-off constraints against those that the sign-off reads, for each mode and corner
# (handoff_check NAME, CELL[, ARGUMENTS]). Each timer session takes two threads, four at a time.
handoff_check = env $(call level_env,$(2)) SS_LIBS="$(SS_LIBS)" TT_LIBS="$(TT_LIBS)" FF_LIBS="$(FF_LIBS)" THREADS=2 \
	python3 scripts/handoff_check.py $(1) --jobs 4 $(3)
.PHONY: $(addprefix handoff-check-,$(LEVELS)) handoff-check-fails
HANDOFF_CHECK_ARGS ?=
$(addprefix handoff-check-,$(LEVELS)): handoff-check-%:
	@$(call handoff_check,$*$(if $(GRADE),_$(GRADE)),$*,$(HANDOFF_CHECK_ARGS))

# bad inputs, from dispatch's own hand-off: the slow corner's file under every corner's name (the hand-off as it
# was, one slow-role file for each mode), a corner's file missing, and a line that the check can't read
HANDOFF_BAD := build/handoff_bad
handoff-check-fails:
	@test -s build/handoff/wgs_dispatch/wgs_dispatch_func_ss.sdc || { echo "$@: no hand-off of wgs_dispatch, run make handoff-wgs_dispatch"; exit 1; }
	@rm -rf $(HANDOFF_BAD)
	@for case in slow missing unparsed; do mkdir -p $(HANDOFF_BAD)/$$case; cp build/handoff/wgs_dispatch/*.sdc $(HANDOFF_BAD)/$$case/; done
	@for mode in func shift; do for corner in tt ff; do \
		cp build/handoff/wgs_dispatch/wgs_dispatch_$${mode}_ss.sdc $(HANDOFF_BAD)/slow/wgs_dispatch_$${mode}_$$corner.sdc; done; done
	@rm $(HANDOFF_BAD)/missing/wgs_dispatch_shift_tt.sdc
	@cat tests/cases/handoff_bad/unparsed.sdc >> $(HANDOFF_BAD)/unparsed/wgs_dispatch_func_ss.sdc
	@$(call expect_failure,hand-off with the slow role at every corner,$(HANDOFF_BAD)/slow.log,\
		func FF: .* set_input_delay -min -add_delay: sign-off -8 .* hand-off -1 ,\
		$(call handoff_check,wgs_dispatch,wgs_dispatch,--handoff $(HANDOFF_BAD)/slow --work $(HANDOFF_BAD)/slow.work --only func:FF --only shift:TT))
	@$(call expect_failure,hand-off without a corner,$(HANDOFF_BAD)/missing.log,FAIL wgs_dispatch shift TT: no file,\
		$(call handoff_check,wgs_dispatch,wgs_dispatch,--handoff $(HANDOFF_BAD)/missing --work $(HANDOFF_BAD)/missing.work --only shift:TT))
	@$(call expect_failure,hand-off with a line the check cannot read,$(HANDOFF_BAD)/unparsed.log,can.t parse,\
		$(call handoff_check,wgs_dispatch,wgs_dispatch,--handoff $(HANDOFF_BAD)/unparsed --work $(HANDOFF_BAD)/unparsed.work --only func:SS))

handoff-wgs_top: final-wgs_top
	@$(top_env) PNR_RUN="$(PNR_RUN)" GRADE=$(GRADE) BUILD_ROOT=$(BUILD_ROOT) flow/handoff.sh wgs_top

# landing check and full sign-off
.PHONY: ci signoff
ci:
	scripts/ci.sh

signoff:
	scripts/signoff.sh

# mutant proofs: survivors of the mutant check proved against the unchanged RTL, as CASE:SCOPE[:INSTANCE] with
# the case and its results in tests/cases/mutants. The open ones had no answer within the wall budget
# (run mutant-proofs).
MUTANT_PROOFS := tail_bit:wgs_bank
MUTANT_PROOFS_OPEN := sram_enable:wgs_bank winner_reset_88:wgs_top:u_bank0 \
	winner_gate_54:wgs_top:u_bank0 winner_gate_13:wgs_top:u_bank0 winner_gate_33:wgs_top:u_bank3 ready_early:wgs_top:u_bank0
MUTANT_PROOF_BAD := read_drop:wgs_completion_engine
mutant_proof_each = set -o pipefail; test -n "$(strip $(1))" || { echo "$@: no proof listed"; exit 1; }; \
	status=0; for proof in $(1); do set -- $$(echo $$proof | tr : ' '); \
	tools/$(2) tests/cases/mutants/$$1.sed $$2 $${3:-} | tail -2 || status=1; done; exit $$status

.PHONY: mutant-proofs mutant-proofs-open mutant-proof-fails
mutant-proofs:
	@$(call mutant_proof_each,$(MUTANT_PROOFS),mutant_proof.sh)

mutant-proofs-open:
	@$(call mutant_proof_each,$(MUTANT_PROOFS_OPEN),mutant_proof.sh)

mutant-proof-fails:
	@$(call mutant_proof_each,$(MUTANT_PROOF_BAD),mutant_proof_fails.sh)
