# the bank's key change as an ECO on the signed-off routed bank
ECO_BUILD := build/wgs_bank_eco
ECO_START := build/wgs_bank
ECO_FILES ?= build/eco/rtl/bank/files.f
eco_env = env $(call level_env,wgs_bank) BUILD_DIR=$(ECO_BUILD)
eco_stage = $(STAGE) $(ECO_BUILD) $(2) $(if $(filter start,$(1)),cones,$(1)) "$(PNR_COMMON) flow/levels/wgs_bank.tcl constraints/wgs_bank.sdc $(3)" \
	$(eco_env) CORNER_LIBS="$(SS_LIBS)" FAST_LIBS="$(FF_LIBS)" STAGE_IN=$(1) STAGE_OUT=$(2) \
	PNR_HOOKS=$(PNR_HOOKS) $(TREE_ENV) $(4) $(PNR_RUN) $(or $(5),flow/$(2).tcl)

.PHONY: eco eco-synth eco-cones eco-route eco-final eco-views eco-top

eco: eco-views eco-top

# the changed RTL, synthesized as the released bank is
eco-synth: eco-rtl
	@test -f $(ECO_FILES) || { echo "eco: no $(ECO_FILES), run make eco-rtl first"; exit 1; }
	@mkdir -p $(ECO_BUILD)/reports
	@$(STAGE) $(ECO_BUILD) synth - "tools/synth.tcl constraints/wgs_bank.sdc $(ECO_FILES) $(call rtl_sources,$(ECO_FILES))" \
		$(eco_env) SYNTH_LIBS="$(SS_LIBS)" KEEP_MODULES="$(wgs_bank_KEEP)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
		$(SYNTH_RUN) wgs_bank $(ECO_FILES) constraints/wgs_bank.sdc $(ECO_BUILD) $(THREADS)
	@grep -E '^(cells|registers|area) ' $(ECO_BUILD)/logs/synth.log | sed 's/^/wgs_bank ECO synthesized /'

# the gates that carry the changed cones into the routed layout
# The start database is made by its own rule, unless ECO_START_RULE is cleared to take it as it stands.
ECO_START_RULE ?= final-wgs_bank
eco-cones: eco-synth $(ECO_START_RULE)
	@test -f $(ECO_START)/final.odb || { echo "eco: no routed bank in $(ECO_START)"; exit 1; }
	@$(STAGE) $(ECO_BUILD) start synth "$(ECO_START)/final.odb" cp $(ECO_START)/final.odb $(ECO_BUILD)/start.odb
	@$(STAGE) $(ECO_BUILD) cones start "flow/eco/cones.py scripts/scan_chains.py $(ECO_START)/synth.v $(ECO_START)/final.v $(ECO_BUILD)/synth.v" \
		python3 flow/eco/cones.py --top wgs_bank --old $(ECO_START)/synth.v --new $(ECO_BUILD)/synth.v \
		--routed $(ECO_START)/final.v --lib $(SS_LIBS) --out $(ECO_BUILD)/patch.json --tcl $(ECO_BUILD)/patch.tcl
	@head -1 $(ECO_BUILD)/logs/cones.log

# patch, placement, scan and incremental routing in one session, as the global router's incremental mode needs
eco-route: eco-cones
	@$(call eco_stage,start,route,flow/eco/patch.tcl flow/eco_cells.tcl $(ECO_BUILD)/patch.tcl,,flow/eco/patch.tcl)
	@cat $(ECO_BUILD)/reports/eco_patch.txt | grep -v ': clock from'

# fill, the final database, netlist and parasitics, GDS and views, as the released flow writes them
eco-final: eco-route
	@$(call eco_stage,route,fill)
	@$(call eco_stage,fill,final)
	@$(STAGE) $(ECO_BUILD) gds final "flow/gds.py" \
		env LEVEL=wgs_bank BUILD_DIR=$(ECO_BUILD) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
		MACRO_LEFS="$(call macro_lefs,wgs_bank)" CELL_GDS="$(CELL_GDS)" \
		LAYER_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt $(PYTHON_EXE) flow/gds.py
	@cat $(ECO_BUILD)/reports/final.checks.json

eco-views: eco-final
	@$(STAGE) $(ECO_BUILD) views final "flow/views.sh flow/views.tcl $(PNR_COMMON) flow/levels/wgs_bank.tcl constraints/wgs_bank.sdc" \
		$(eco_env) SS_LIBS="$(SS_LIBS)" TT_LIBS="$(TT_LIBS)" FF_LIBS="$(FF_LIBS)" STAGE_IN=final \
		PNR_HOOKS=$(PNR_HOOKS) PNR_RUN="$(PNR_RUN)" flow/views.sh
	@ls $(ECO_BUILD)/views/*

# equivalence of the ECO netlist with the changed RTL (make equivalence-wgs_bank_eco)
wgs_bank_eco_TOP := wgs_bank
wgs_bank_eco_FILES = $(ECO_FILES)
wgs_bank_eco_MACROS := $(wgs_bank_MACROS)

# scan shift on the ECO netlist, with the chain lengths traced from it
ECO_SCAN := $(SCAN_BUILD)/wgs_bank_eco
.PHONY: scan-shift-eco eco-chains-fails
scan-shift-eco: $(SCAN_BUILD)/cells/cells.f
	@test -s $(ECO_BUILD)/final.v || { echo "scan shift eco: no $(ECO_BUILD)/final.v, run make eco first"; exit 1; }
	@mkdir -p $(ECO_SCAN)
	@python3 scripts/scan_chains.py --top wgs_bank --json $(ECO_SCAN)/released.json $(ECO_START)/final.v > /dev/null
	@$(SIM_MAKE) scan-run SCAN_TOP=wgs_bank SCAN_DIR=$(ECO_SCAN) SCAN_NETLISTS=$(ECO_BUILD)/final.v
	@python3 flow/eco/chains.py $(ECO_SCAN)/released.json $(ECO_SCAN)/chains.json $(ECO_BUILD)/patch.json

# bad input: the signed-off chains taken for the ECO's, which lack the added registers
eco-chains-fails:
	@test -s $(ECO_SCAN)/released.json || { echo "eco chains: run make scan-shift-eco first"; exit 1; }
	@$(call expect_failure,chains without the added registers,$(ECO_SCAN)/bad.log,the chains grew by 0 flops,\
		python3 flow/eco/chains.py $(ECO_SCAN)/released.json $(ECO_SCAN)/released.json $(ECO_BUILD)/patch.json)

# the top's layout as it stands, with the ECO bank's views and layout in its four copies
ECO_TOP := build/wgs_top_eco
eco-top: eco-views final-wgs_top
	@mkdir -p $(ECO_TOP)/views
	@cp $(ECO_BUILD)/views/wgs_bank.lef $(ECO_BUILD)/views/wgs_bank_*.lib $(ECO_TOP)/views/
	@cp $(foreach suffix,.lef _ss.lib _tt.lib _ff.lib,$(call view_file,wgs_dispatch,$(suffix))) $(ECO_TOP)/views/
	@$(STAGE) $(ECO_TOP) gds - "flow/top/gds.py $(TOP_BUILD)/final.def $(ECO_BUILD)/final.gds build/wgs_dispatch/final.gds" \
		$(top_env) TOP_VIEWS=$(ECO_TOP)/views $(PYTHON_EXE) flow/top/gds.py $(TOP_BUILD)/final.def $(ECO_TOP)/final.gds \
		$(ECO_BUILD)/final.gds build/wgs_dispatch/final.gds $(CELL_GDS)
	@ls -l $(ECO_TOP)/final.gds

# the top, flat, with the ECO bank in all four copies: the levels as the flat timing reads them, with the ECO
# bank in place of the signed-off one
ECO_FLAT := $(ECO_TOP)/flat_root
.PHONY: flat-timing-eco
flat-timing-eco:
	@test -s $(ECO_BUILD)/final.v || { echo "flat timing eco: no $(ECO_BUILD)/final.v, run make eco first"; exit 1; }
	@mkdir -p $(ECO_FLAT)
	@ln -sfn $(abspath build/wgs_top) $(ECO_FLAT)/wgs_top
	@ln -sfn $(abspath build/wgs_dispatch) $(ECO_FLAT)/wgs_dispatch
	@ln -sfn $(abspath $(ECO_BUILD)) $(ECO_FLAT)/wgs_bank
	@$(MAKE) --no-print-directory flat-timing FLAT_ROOT=$(ECO_FLAT) TOP_BUILD=$(ECO_TOP)

# hand-off views of the ECO bank and of the top with it: the top's abstract and timing views are written again
# from the ECO bank's views, each corner in a session of its own
.PHONY: handoff-wgs_bank_eco handoff-wgs_top_eco
handoff: handoff-wgs_bank_eco handoff-wgs_top_eco
handoff-wgs_bank_eco: eco-views
	@$(eco_env) SS_LIBS="$(SS_LIBS)" TT_LIBS="$(TT_LIBS)" FF_LIBS="$(FF_LIBS)" PNR_RUN="$(PNR_RUN)" flow/handoff.sh wgs_bank_eco
	@$(call handoff_check,wgs_bank_eco,wgs_bank)

handoff-wgs_top_eco: eco-top
	@$(STAGE) $(ECO_TOP) handoff - "flow/top/handoff.sh flow/top/handoff.tcl constraints/wgs_top_func.sdc $(TOP_BUILD)/final.odb $(wildcard $(ECO_TOP)/views/*)" \
		$(top_env) TOP_VIEWS=$(ECO_TOP)/views HANDOFF_OUT=$(ECO_TOP)/handoff TOP_TT_LIBS="$(call no_slvt,$(TT_LIBS))" \
		PNR_RUN="$(PNR_RUN)" flow/top/handoff.sh
	@$(top_env) TOP_VIEWS=$(ECO_TOP)/views PNR_RUN="$(PNR_RUN)" flow/handoff.sh wgs_top_eco

# The top's layout is the signed-off one, so what the top keeps rests on the ECO bank's abstract matching the
# released bank's: outline and every pin shape.
.PHONY: eco-top-frozen eco-top-frozen-fails
eco-top-frozen: eco-views views-wgs_bank
	@python3 flow/eco/abstract_match.py build/wgs_bank/views/wgs_bank.lef $(ECO_BUILD)/views/wgs_bank.lef

# bad input: dispatch's abstract taken for the bank's
eco-top-frozen-fails:
	@mkdir -p $(ECO_TOP)
	@$(call expect_failure,another block's abstract,$(ECO_TOP)/frozen_bad.log,FAIL abstract match: outline,\
		python3 flow/eco/abstract_match.py build/wgs_bank/views/wgs_bank.lef build/wgs_dispatch/views/wgs_dispatch.lef)
