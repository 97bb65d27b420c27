# the producer-limit change as a metal-only ECO on the spares of the 1.15 GHz bank
MECO_BUILD := build/1150/wgs_bank_meco
MECO_START := build/1150/wgs_bank
MECO_FILES := $(LIMIT_DIR)/rtl/bank/files.f
MECO_SDC := constraints/1150/wgs_bank.sdc
MECO_SETTINGS := flow/levels/wgs_bank.tcl flow/levels/1150/wgs_bank.tcl
meco_env = env $(call level_env,wgs_bank) BUILD_DIR=$(MECO_BUILD) CONSTRAINTS_DIR=constraints/1150 \
	LEVEL_GRADE=flow/levels/1150/wgs_bank.tcl
meco_stage = $(STAGE) $(MECO_BUILD) $(2) $(1) "$(PNR_COMMON) $(MECO_SETTINGS) $(MECO_SDC) constraints/wgs_bank.sdc $(3)" \
	$(meco_env) CORNER_LIBS="$(SS_LIBS)" FAST_LIBS="$(FF_LIBS)" STAGE_IN=$(1) STAGE_OUT=$(2) \
	PNR_HOOKS=$(PNR_HOOKS) $(TREE_ENV) $(4) $(PNR_RUN) $(or $(5),flow/$(2).tcl)

.PHONY: meco meco-synth meco-cones meco-route meco-final meco-views

meco: meco-views meco-top
all: meco
handoff: handoff-wgs_bank_1150_meco handoff-wgs_top_1150_meco

# the changed RTL, synthesized as the speed grade's bank is
meco-synth: eco-limit-rtl
	@mkdir -p $(MECO_BUILD)/reports
	@$(STAGE) $(MECO_BUILD) synth - "tools/synth.tcl $(MECO_SDC) constraints/wgs_bank.sdc $(MECO_FILES) $(call rtl_sources,$(MECO_FILES))" \
		$(meco_env) SYNTH_LIBS="$(SS_LIBS)" KEEP_MODULES="$(wgs_bank_KEEP)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
		SYNTH_EFFORT=high $(SYNTH_RUN) wgs_bank $(MECO_FILES) $(MECO_SDC) $(MECO_BUILD) $(THREADS)
	@grep -E '^(cells|registers|area) ' $(MECO_BUILD)/logs/synth.log | sed 's/^/wgs_bank metal-only ECO synthesized /'

# the changed cones against the routed base, then mapped onto the spare types; the base is the speed grade's own
# build, unless MECO_START_RULE is cleared to take it as it stands
MECO_START_RULE ?= grade-1150
meco-cones: meco-synth $(MECO_START_RULE)
	@test -f $(MECO_START)/final.odb || { echo "meco: no routed base in $(MECO_START), run make GRADE=1150 final-wgs_bank"; exit 1; }
	@$(STAGE) $(MECO_BUILD) cones synth "flow/eco/cones.py scripts/scan_chains.py $(MECO_START)/synth.v $(MECO_START)/final.v $(MECO_BUILD)/synth.v" \
		python3 flow/eco/cones.py --top wgs_bank --old $(MECO_START)/synth.v --new $(MECO_BUILD)/synth.v \
		--routed $(MECO_START)/final.v --lib $(SS_LIBS) --patterns 1048576 --out $(MECO_BUILD)/cones.json \
		--tcl $(MECO_BUILD)/cones.tcl
	@head -1 $(MECO_BUILD)/logs/cones.log

# The patch's gates are mapped again onto the types that the spares provide, and each mapped gate is bound to a
# free spare of its type near the cells that it connects.
# The mapping uses the types that every group holds at least twice, which can build any logic (AND2 and INV),
# and the NOR2, since synthesis maps onto no library without a two-input NAND or NOR.
SPARE_LEAST := --least 2 --also NOR2x1
SPARE_MASTERS = $(shell python3 flow/eco/spare_cells.py --settings flow/levels/1150/wgs_bank.tcl --spares $(SPARE_LEAST))
meco-map: meco-cones
	@$(STAGE) $(MECO_BUILD) cone cones "flow/eco/spare_map.py $(MECO_BUILD)/cones.json" \
		python3 flow/eco/spare_map.py cone --patch $(MECO_BUILD)/cones.json --lib $(SS_LIBS) --out $(MECO_BUILD)/cone.v
	@$(STAGE) $(MECO_BUILD) mapped cone "tools/synth_spare_map.tcl flow/eco/spare_cells.py $(MECO_SETTINGS) $(MECO_BUILD)/cone.v" \
		env SPARE_LEAST="$(SPARE_LEAST)" SYNTH_LIBS="$(SS_LIBS)" SYNTH_DONT_USE="$$(python3 flow/eco/spare_cells.py --settings flow/levels/1150/wgs_bank.tcl $(SPARE_LEAST) --lib $(SS_LIBS))" \
		$(SYNTH_SPARE_MAP_RUN) $(MECO_BUILD)/cone.v $(MECO_BUILD)/cone.mapped.v $(THREADS)
	@$(STAGE) $(MECO_BUILD) map mapped "flow/eco/spare_map.py $(MECO_BUILD)/cone.mapped.v" \
		python3 flow/eco/spare_map.py patch --patch $(MECO_BUILD)/cones.json --mapped $(MECO_BUILD)/cone.mapped.v \
		--spares $(SPARE_MASTERS) --out $(MECO_BUILD)/patch.json --tcl $(MECO_BUILD)/patch.tcl
	@tail -1 $(MECO_BUILD)/logs/map.log

# binding, rewiring and routing in one session, as the global router's incremental mode needs
meco-route: meco-map
	@$(STAGE) $(MECO_BUILD) start map "$(MECO_START)/final.odb" cp $(MECO_START)/final.odb $(MECO_BUILD)/start.odb
	@$(call meco_stage,start,route,flow/eco/spares_patch.tcl flow/eco_cells.tcl $(MECO_BUILD)/patch.tcl,,flow/eco/spares_patch.tcl)
	@grep -E 'spares used|cells added|setup' $(MECO_BUILD)/reports/eco_patch.txt

# the final database, netlist and parasitics, GDS and views, as the speed grade's flow writes them; the base's
# fill stays as it is
meco-final: meco-route
	@$(call meco_stage,route,final)
	@$(STAGE) $(MECO_BUILD) gds final "flow/gds.py" \
		env LEVEL=wgs_bank BUILD_DIR=$(MECO_BUILD) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
		MACRO_LEFS="$(call macro_lefs,wgs_bank)" CELL_GDS="$(CELL_GDS)" \
		LAYER_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt $(PYTHON_EXE) flow/gds.py
	@cat $(MECO_BUILD)/reports/final.checks.json

meco-views: meco-final
	@$(STAGE) $(MECO_BUILD) views final "flow/views.sh flow/views.tcl $(PNR_COMMON) $(MECO_SETTINGS) $(MECO_SDC) constraints/wgs_bank.sdc" \
		$(meco_env) SS_LIBS="$(SS_LIBS)" TT_LIBS="$(TT_LIBS)" FF_LIBS="$(FF_LIBS)" STAGE_IN=final \
		PNR_HOOKS=$(PNR_HOOKS) PNR_RUN="$(PNR_RUN)" flow/views.sh
	@ls $(MECO_BUILD)/views/*

# equivalence of the ECO netlist with the changed RTL, in the speed grade's build folder
.PHONY: equivalence-meco scan-shift-meco
equivalence-meco:
	@$(MAKE) --no-print-directory GRADE=1150 equivalence-wgs_bank_meco wgs_bank_meco_TOP=wgs_bank \
		wgs_bank_meco_FILES=$(MECO_FILES) wgs_bank_meco_MACROS="$(wgs_bank_MACROS)"

# scan shift on the ECO netlist, whose chains are the base's
MECO_SCAN := $(SCAN_BUILD)/wgs_bank_meco
scan-shift-meco: $(SCAN_BUILD)/cells/cells.f
	@test -s $(MECO_BUILD)/final.v || { echo "scan shift meco: no $(MECO_BUILD)/final.v, run make meco first"; exit 1; }
	@$(SIM_MAKE) scan-run SCAN_TOP=wgs_bank SCAN_DIR=$(MECO_SCAN) SCAN_NETLISTS=$(MECO_BUILD)/final.v

# the 1.15 GHz top's layout as it stands, with the ECO bank's views and layout in its four copies
MECO_TOP := build/1150/wgs_top_meco
MECO_TOP_BASE := build/1150/wgs_top
.PHONY: meco-top meco-top-frozen flat-timing-meco handoff-wgs_bank_1150_meco handoff-wgs_top_1150_meco
meco-top: meco-views
	@test -s $(MECO_TOP_BASE)/final.def || { echo "meco top: no $(MECO_TOP_BASE)/final.def, run make GRADE=1150 final-wgs_top"; exit 1; }
	@mkdir -p $(MECO_TOP)/views
	@cp $(MECO_BUILD)/views/wgs_bank.lef $(MECO_BUILD)/views/wgs_bank_*.lib $(MECO_TOP)/views/
	@cp $(foreach suffix,.lef _ss.lib _tt.lib _ff.lib,build/1150/wgs_dispatch/views/wgs_dispatch$(suffix)) $(MECO_TOP)/views/
	@cmp -s $(MECO_TOP_BASE)/final.def $(MECO_TOP)/final.def || cp $(MECO_TOP_BASE)/final.def $(MECO_TOP)/final.def
	@$(STAGE) $(MECO_TOP) gds - "flow/top/gds.py $(MECO_TOP)/final.def $(MECO_BUILD)/final.gds build/1150/wgs_dispatch/final.gds" \
		env TOP_BUILD=$(MECO_TOP_BASE) TOP_VIEWS=$(MECO_TOP)/views THREADS=$(TOP_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(PYTHON_EXE) flow/top/gds.py $(MECO_TOP)/final.def $(MECO_TOP)/final.gds \
		$(MECO_BUILD)/final.gds build/1150/wgs_dispatch/final.gds $(CELL_GDS)
	@ls -l $(MECO_TOP)/final.gds

# The top's layout is the base's, so what the top keeps rests on its DEF being the base's byte for byte and on
# the ECO bank's abstract matching the base bank's: outline and every pin shape.
meco-top-frozen: meco-top
	@cmp $(MECO_TOP_BASE)/final.def $(MECO_TOP)/final.def && echo "PASS top layout: $(MECO_TOP)/final.def is its base's"
	@python3 flow/eco/abstract_match.py $(MECO_START)/views/wgs_bank.lef $(MECO_BUILD)/views/wgs_bank.lef

# the 1.15 GHz top, flat, with the ECO bank in all four copies
MECO_FLAT := $(MECO_TOP)/flat_root
flat-timing-meco:
	@test -s $(MECO_BUILD)/final.v || { echo "flat timing meco: no $(MECO_BUILD)/final.v, run make meco first"; exit 1; }
	@mkdir -p $(MECO_FLAT)
	@ln -sfn $(abspath build/1150/wgs_top) $(MECO_FLAT)/wgs_top
	@ln -sfn $(abspath build/1150/wgs_dispatch) $(MECO_FLAT)/wgs_dispatch
	@ln -sfn $(abspath $(MECO_BUILD)) $(MECO_FLAT)/wgs_bank
	@$(MAKE) --no-print-directory GRADE=1150 flat-timing FLAT_ROOT=$(MECO_FLAT) TOP_BUILD=$(MECO_TOP)

# hand-off views of the ECO bank and of the top with it, each corner's timing views in a session of its own
handoff-wgs_bank_1150_meco: meco-views
	@$(meco_env) SS_LIBS="$(SS_LIBS)" TT_LIBS="$(TT_LIBS)" FF_LIBS="$(FF_LIBS)" PNR_RUN="$(PNR_RUN)" flow/handoff.sh wgs_bank_1150_meco
	@$(call handoff_check,wgs_bank_1150_meco,wgs_bank)

meco_top_env = env CONSTRAINTS_DIR=constraints/1150 TOP_BUILD=$(MECO_TOP_BASE) TOP_VIEWS=$(MECO_TOP)/views \
	THREADS=$(TOP_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) PNR_HOOKS=$(PNR_HOOKS) TOP_HOOKS=$(TOP_HOOKS) \
	TOP_GRADE=flow/levels/1150/wgs_top.tcl TOP_SS_LIBS="$(call no_slvt,$(SS_LIBS))" \
	TOP_FF_LIBS="$(call no_slvt,$(FF_LIBS))" TOP_TT_LIBS="$(call no_slvt,$(TT_LIBS))" PNR_RUN="$(PNR_RUN)"
handoff-wgs_top_1150_meco: meco-top
	@$(STAGE) $(MECO_TOP) handoff - "flow/top/handoff.sh flow/top/handoff.tcl constraints/1150/wgs_top_func.sdc constraints/wgs_top_func.sdc $(MECO_TOP_BASE)/final.odb $(wildcard $(MECO_TOP)/views/*)" \
		$(meco_top_env) HANDOFF_OUT=$(MECO_TOP)/handoff flow/top/handoff.sh
	@$(meco_top_env) flow/handoff.sh wgs_top_1150_meco
