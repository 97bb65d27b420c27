TOP_BUILD := $(BUILD_ROOT)/wgs_top
TOP_VIEWS := $(TOP_BUILD)/views
TOP_THREADS ?= 4
TOP_HOOKS := tools/pnr_top_hooks.tcl
wgs_top_FILES ?= rtl/top/files.f

# the top uses no SLVT cells, so its share stays within the limit whatever the partitions use
no_slvt = $(foreach lib,$(1),$(if $(findstring SLVT,$(lib)),,$(lib)))

# partition views: the hardened ones once they exist, else placeholders of the planned sizes
PARTITIONS := wgs_bank wgs_dispatch
view_file = $(firstword $(wildcard $(BUILD_ROOT)/$(1)/views/$(1)$(2)) $(TOP_BUILD)/placeholder/$(1)$(2))
TOP_VIEW_FILES = $(foreach p,$(PARTITIONS),$(foreach suffix,.lef _ss.lib _tt.lib _ff.lib,$(call view_file,$(p),$(suffix))))

# the partitions' layouts and the kit's cells, merged under the top's DEF
TOP_GDS_INPUTS = $(foreach p,$(PARTITIONS),$(BUILD_ROOT)/$(p)/final.gds) \
	$(CELL_GDS)
TOP_GRADE_FILES = $(if $(GRADE),flow/levels/$(GRADE)/wgs_top.tcl flow/spares.tcl)
top_env = env $(if $(GRADE),CONSTRAINTS_DIR=$(CONSTRAINTS) PINS_FROM=build/wgs_top/final.def TOP_GRADE=flow/levels/$(GRADE)/wgs_top.tcl )TOP_BUILD=$(TOP_BUILD) TOP_VIEWS=$(TOP_VIEWS) THREADS=$(TOP_THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) PNR_HOOKS=$(PNR_HOOKS) TOP_HOOKS=$(TOP_HOOKS) \
	TOP_SS_LIBS="$(call no_slvt,$(SS_LIBS))" TOP_FF_LIBS="$(call no_slvt,$(FF_LIBS))"
top_stage = $(STAGE) $(TOP_BUILD) $(2) $(1) \
	"flow/top/load.tcl flow/top/checks.tcl flow/top/$(2).tcl $(3) $(call sdc_files,wgs_top_func) $(PNR_HOOKS) $(TOP_HOOKS) $(TOP_GRADE_FILES)" \
	$(top_env) $(PNR_RUN) flow/top/$(2).tcl

.PHONY: views-wgs_top synth-wgs_top place-wgs_top route-wgs_top final-wgs_top flat-timing clean-wgs_top

# The partitions' own views and reports (whose port-register latency the top's tree is built against) come first, so that a parallel make never takes a placeholder for a routed
# partition. TOP_PARTITION_RULES= builds the top on whatever views exist.
TOP_PARTITION_RULES ?= $(foreach p,$(PARTITIONS),views-$(p) reports-$(p))
views-wgs_top: $(TOP_PARTITION_RULES)
	@mkdir -p $(TOP_VIEWS)
	@tclsh flow/top/placeholder_views.tcl $(TOP_BUILD)/placeholder
	@for file in $(TOP_VIEW_FILES); do cmp -s $$file $(TOP_VIEWS)/$$(basename $$file) || cp $$file $(TOP_VIEWS)/; done
	@echo "wgs_top views: $(TOP_VIEW_FILES)"

synth-wgs_top: views-wgs_top
	@$(STAGE) $(TOP_BUILD) synth - \
		"tools/synth_top.tcl $(call sdc_files,wgs_top_func) $(wgs_top_FILES) $(call rtl_sources,$(wgs_top_FILES)) $(TOP_VIEWS)/wgs_bank_ss.lib $(TOP_VIEWS)/wgs_dispatch_ss.lib" \
		$(top_env) SYNTH_LIBS="$(call no_slvt,$(SS_LIBS))" \
		VIEW_LIBS="$(TOP_VIEWS)/wgs_bank_ss.lib $(TOP_VIEWS)/wgs_dispatch_ss.lib" \
		$(SYNTH) tools/synth_top.tcl $(wgs_top_FILES) $(CONSTRAINTS)/wgs_top_func.sdc $(TOP_BUILD) $(TOP_THREADS)
	@grep -E '^(cells|registers|area|worst slack) ' $(TOP_BUILD)/logs/synth.log | sed 's/^/wgs_top synthesized /'

place-wgs_top: synth-wgs_top
	@$(call top_stage,synth,floorplan,flow/top/scan.tcl $(addprefix $(TOP_VIEWS)/,$(notdir $(TOP_VIEW_FILES))))
	@$(call top_stage,floorplan,pins,$(if $(GRADE),build/wgs_top/final.def))
	@$(call top_stage,pins,pdn,)
	@$(call top_stage,pdn,place,flow/top/scan.tcl)
	@$(STAGE) $(TOP_BUILD) picture place "flow/top/picture.tcl" \
		$(top_env) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_BUILD)/place.def \
		PICTURE_PNG=$(TOP_BUILD)/reports/place.png openroad -exit flow/top/picture.tcl
	@cat $(TOP_BUILD)/reports/place_timing.txt

route-wgs_top: place-wgs_top
	@$(STAGE) $(TOP_BUILD) cts_views place "flow/top/cts_views.py $(foreach p,$(PARTITIONS),$(foreach c,ss ff,$(BUILD_ROOT)/$(p)/reports/port_skew_$(c).txt))" \
		$(if $(GRADE),env PARTITIONS=$(BUILD_ROOT) )python3 flow/top/cts_views.py $(TOP_VIEWS) $(TOP_BUILD)/cts_views
	@$(STAGE) $(TOP_BUILD) cts cts_views "flow/top/load.tcl flow/top/checks.tcl flow/top/cts.tcl $(call sdc_files,wgs_top_func) $(PNR_HOOKS) $(TOP_HOOKS) $(TOP_GRADE_FILES)" \
		$(top_env) TOP_VIEWS=$(TOP_BUILD)/cts_views $(PNR_RUN) flow/top/cts.tcl
	@$(call top_stage,cts,repair,)
	@$(call top_stage,repair,groute,)
	@$(call top_stage,groute,route,)
	@cat $(TOP_BUILD)/reports/route.checks.json

final-wgs_top: route-wgs_top
	@$(call top_stage,route,fill,)
	@$(call top_stage,fill,final,)
	@$(STAGE) $(TOP_BUILD) gds final "flow/top/gds.py $(TOP_GDS_INPUTS)" \
		$(top_env) $(PYTHON_EXE) flow/top/gds.py $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds $(TOP_GDS_INPUTS)
	@$(STAGE) $(TOP_BUILD) power_sources final "flow/top/power_sources.py" \
		python3 flow/top/power_sources.py $(TOP_BUILD)/final.def $(TOP_BUILD)/power_sources.toml
	@$(STAGE) $(TOP_BUILD) handoff final "flow/top/handoff.sh flow/top/handoff.tcl $(call sdc_files,wgs_top_func)" \
		$(top_env) TOP_TT_LIBS="$(call no_slvt,$(TT_LIBS))" PNR_RUN="$(PNR_RUN)" flow/top/handoff.sh
	@$(STAGE) $(TOP_BUILD) picture_final final "flow/top/picture.tcl" \
		$(top_env) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_BUILD)/final.def \
		PICTURE_PNG=$(TOP_BUILD)/reports/final.png openroad -exit flow/top/picture.tcl
	@cat $(TOP_BUILD)/reports/final.checks.json
	@head -3 $(TOP_BUILD)/reports/final_timing.txt

# flat timing of the routed levels, one session a mode and corner; all five
# run, and the target fails if any does or ends without its count of failures.
# Ahead of each, every partition is timed alone in the same mode and corner
# (from FLAT_OWN_CONSTRAINTS), and each copy must time within FLAT_AGREEMENT_PS
# of it on the paths between its own registers.
FLAT_ROOT ?= $(BUILD_ROOT)
FLAT_CONSTRAINTS ?= $(CONSTRAINTS)
FLAT_OWN_CONSTRAINTS ?= $(FLAT_CONSTRAINTS)
FLAT_RUNS ?= func:ss func:tt func:ff shift:ss shift:ff
FLAT_DELAY_MODEL ?= signoff
FLAT_AGREEMENT_PS ?= 5
FLAT_MACRO_LIBS = $(foreach m,$(wgs_bank_MACROS) $(wgs_dispatch_MACROS),$(LIB_DIR)/$(m).lib)
flat_env = env THREADS=$(TOP_THREADS) FLAT_CORNER=$$corner FLAT_ROOT=$(FLAT_ROOT) FLAT_HOOKS=$(FLAT_HOOKS) \
	FLAT_DELAY_MODEL=$(FLAT_DELAY_MODEL) FLAT_LIBS="$$libs $(FLAT_MACRO_LIBS)"
flat-timing:
	@mkdir -p $(TOP_BUILD)/logs
	@rm -rf $(TOP_BUILD)/flat
	@mkdir -p $(TOP_BUILD)/flat
	@status=0; for run in $(FLAT_RUNS); do \
		mode=$${run%:*}; corner=$${run#*:}; \
		case $$corner in ss) libs="$(SS_LIBS)"; role=slow;; tt) libs="$(TT_LIBS)"; role=typical;; \
			ff) libs="$(FF_LIBS)"; role=fast;; *) echo "flat-timing: no corner $$corner"; exit 1;; esac; \
		for level in $(PARTITIONS); do \
			log=$(TOP_BUILD)/logs/own_$${level}_$${mode}_$$corner.log; \
			$(flat_env) OWN_LEVEL=$$level MODE=$$mode SIGNOFF_ROLE=$$role FLAT_OWN_CONSTRAINTS=$(FLAT_OWN_CONSTRAINTS) \
				OWN_OUT=$(TOP_BUILD)/flat/own_$${level}_$${mode}_$$corner.txt \
				$(PNR_RUN) flow/top/own_timing.tcl > $$log 2>&1 || { status=1; tail -3 $$log; }; \
			grep '^own ' $$log || true; \
		done; \
		log=$(TOP_BUILD)/logs/flat_$${mode}_$$corner.log; \
		$(flat_env) FLAT_MODE=$$mode FLAT_CONSTRAINTS=$(FLAT_CONSTRAINTS) FLAT_OUT=$(TOP_BUILD)/flat \
			FLAT_OWN_DIR=$(TOP_BUILD)/flat FLAT_AGREEMENT_PS=$(FLAT_AGREEMENT_PS) \
			$(PNR_RUN) flow/top/flat_timing.tcl > $$log 2>&1 || status=1; \
		grep -q "^flat $$mode $$corner: 0 failed$$" $$log || status=1; \
		grep '^flat ' $$log || tail -5 $$log; \
	done; exit $$status

# bad input: the functional constraints with a setup uncertainty that no path can meet, at SS alone
FLAT_BAD := build/flat_bad
.PHONY: flat-timing-fails
flat-timing-fails:
	@mkdir -p $(FLAT_BAD)
	@$(call expect_failure,flat timing with 330 ps of setup uncertainty,$(FLAT_BAD)/check.log,FAIL setup misses by,\
		$(MAKE) --no-print-directory flat-timing FLAT_CONSTRAINTS=tests/cases/flat_bad FLAT_OWN_CONSTRAINTS=constraints \
		FLAT_RUNS=func:ss TOP_BUILD=$(FLAT_BAD))

# bad inputs for the agreement of each copy with its partition alone, at SS in func: the bank's constraints with
# less setup uncertainty than the top gives, and the timer's joint-input term in both, which it applies to the
# bank's copies in the flat design and not to the bank alone
FLAT_AGREEMENT_BAD := build/flat_agreement_bad
.PHONY: flat-agreement-fails
flat-agreement-fails:
	@rm -rf $(FLAT_AGREEMENT_BAD)
	@mkdir -p $(FLAT_AGREEMENT_BAD)/constraints
	@cp constraints/wgs_bank.sdc constraints/wgs_dispatch.sdc $(FLAT_AGREEMENT_BAD)/constraints/
	@cat tests/cases/flat_agreement_bad/wgs_bank_kind.sdc >> $(FLAT_AGREEMENT_BAD)/constraints/wgs_bank.sdc
	@$(call expect_failure,flat timing against a bank alone with 10 ps of setup uncertainty,$(FLAT_AGREEMENT_BAD)/kind.log,\
		FAIL u_bank0 setup: flat,\
		$(MAKE) --no-print-directory flat-timing FLAT_OWN_CONSTRAINTS=$(FLAT_AGREEMENT_BAD)/constraints FLAT_RUNS=func:ss \
		TOP_BUILD=$(FLAT_AGREEMENT_BAD)/kind)
	@$(call expect_failure,flat timing with the joint-input term throughout,$(FLAT_AGREEMENT_BAD)/joint.log,\
		FAIL u_bank2 setup: flat,\
		$(MAKE) --no-print-directory flat-timing FLAT_DELAY_MODEL=joint FLAT_RUNS=func:ss TOP_BUILD=$(FLAT_AGREEMENT_BAD)/joint)

# bad input for dispatch's hold budget on the cluster inputs, at FF in func: a shortest route longer than the top gives
FLAT_HOLD_ROUTE_BAD := build/flat_hold_route_bad
.PHONY: flat-hold-route-fails
flat-hold-route-fails:
	@rm -rf $(FLAT_HOLD_ROUTE_BAD)
	@mkdir -p $(FLAT_HOLD_ROUTE_BAD)/constraints
	@cp constraints/*.sdc $(FLAT_HOLD_ROUTE_BAD)/constraints/
	@sed -f tests/cases/flat_hold_route_bad/wgs_dispatch.sed constraints/wgs_dispatch.sdc > $(FLAT_HOLD_ROUTE_BAD)/constraints/wgs_dispatch.sdc
	@! cmp -s constraints/wgs_dispatch.sdc $(FLAT_HOLD_ROUTE_BAD)/constraints/wgs_dispatch.sdc || \
		{ echo "flat-hold-route-fails: the bad case changed nothing in dispatch's constraints"; exit 1; }
	@$(call expect_failure,flat timing against a hold route of 30 ps at FF,$(FLAT_HOLD_ROUTE_BAD)/check.log,\
		FAIL u_dispatch cluster_in: shortest route,\
		$(MAKE) --no-print-directory flat-timing FLAT_CONSTRAINTS=$(FLAT_HOLD_ROUTE_BAD)/constraints \
		FLAT_OWN_CONSTRAINTS=constraints FLAT_RUNS=func:ff TOP_BUILD=$(FLAT_HOLD_ROUTE_BAD))

# the edge at each partition's clk pin, flat and in the top alone, against the edge that the partition's own
# constraints assume at its clk port, at every corner; all sessions run, and the target fails if any does
CLOCK_PIN_CONSTRAINTS ?= $(CONSTRAINTS)
CLOCK_PIN_OUT ?= $(TOP_BUILD)/clock_pins
CLOCK_PIN_CORNERS ?= ss tt ff
clock_pin_run = $(flat_env) CLOCK_PIN_CONSTRAINTS=$(CLOCK_PIN_CONSTRAINTS) CLOCK_PIN_OUT=$(CLOCK_PIN_OUT) \
	$(PNR_RUN) flow/top/clock_pin_slews.tcl > $$log 2>&1 || status=1; grep '^clock pin' $$log || { status=1; tail -3 $$log; }
.PHONY: clock-pin-slews clock-pin-slews-fails
clock-pin-slews:
	@rm -rf $(CLOCK_PIN_OUT)
	@mkdir -p $(CLOCK_PIN_OUT) $(TOP_BUILD)/logs
	@status=0; for corner in $(CLOCK_PIN_CORNERS); do \
		case $$corner in ss) libs="$(SS_LIBS)"; role=slow;; tt) libs="$(TT_LIBS)"; role=typical;; \
			ff) libs="$(FF_LIBS)"; role=fast;; *) echo "clock-pin-slews: no corner $$corner"; exit 1;; esac; \
		for level in $(PARTITIONS); do \
			log=$(TOP_BUILD)/logs/clock_pins_$${level}_$$corner.log; \
			export CLOCK_PIN_STEP=partition OWN_LEVEL=$$level MODE=func SIGNOFF_ROLE=$$role; $(clock_pin_run); \
		done; \
		for step in top flat; do \
			log=$(TOP_BUILD)/logs/clock_pins_$${step}_$$corner.log; \
			export CLOCK_PIN_STEP=$$step; unset OWN_LEVEL MODE SIGNOFF_ROLE; $(clock_pin_run); \
			grep -q "^clock pin $$corner $$step: 0 failed$$" $$log || status=1; \
		done; \
	done; exit $$status

# bad input: the bank's constraints without their port drivers, as its timing views are written, so that they
# assume an ideal edge at clk, at SS alone
CLOCK_PIN_BAD := build/clock_pin_bad
clock-pin-slews-fails:
	@rm -rf $(CLOCK_PIN_BAD)
	@mkdir -p $(CLOCK_PIN_BAD)/constraints
	@cp constraints/wgs_dispatch.sdc constraints/wgs_top_func.sdc $(CLOCK_PIN_BAD)/constraints/
	@cp tests/cases/clock_pin_bad/wgs_bank.sdc $(CLOCK_PIN_BAD)/constraints/
	@$(call expect_failure,clock pin edges against a bank that assumes an ideal edge,$(CLOCK_PIN_BAD)/check.log,\
		FAIL u_bank0/clk,\
		$(MAKE) --no-print-directory clock-pin-slews CLOCK_PIN_CONSTRAINTS=$(CLOCK_PIN_BAD)/constraints CLOCK_PIN_CORNERS=ss \
		CLOCK_PIN_OUT=$(CLOCK_PIN_BAD)/out TOP_BUILD=$(CLOCK_PIN_BAD))

# bad input: the routed top with bank 0's clk pin unconnected, in a copy of the build root whose other levels are
# links to the real ones, at SS alone
CLOCK_PIN_MISSING := build/clock_pin_missing
.PHONY: clock-pin-slews-missing-fails
clock-pin-slews-missing-fails:
	@test -s build/wgs_top/final.v || { echo "clock-pin-slews-missing-fails: no build/wgs_top/final.v"; exit 1; }
	@rm -rf $(CLOCK_PIN_MISSING)
	@mkdir -p $(CLOCK_PIN_MISSING)/root/wgs_top
	@ln -sfn $(abspath build/wgs_bank) $(CLOCK_PIN_MISSING)/root/wgs_bank
	@ln -sfn $(abspath build/wgs_dispatch) $(CLOCK_PIN_MISSING)/root/wgs_dispatch
	@for file in build/wgs_top/final_*.spef; do ln -sfn $(abspath .)/$$file $(CLOCK_PIN_MISSING)/root/wgs_top/; done
	@sed -f tests/cases/clock_pin_missing/wgs_top.sed build/wgs_top/final.v > $(CLOCK_PIN_MISSING)/root/wgs_top/final.v
	@! cmp -s build/wgs_top/final.v $(CLOCK_PIN_MISSING)/root/wgs_top/final.v || \
		{ echo "clock-pin-slews-missing-fails: the bad case changed nothing in the top's netlist"; exit 1; }
	@$(call expect_failure,clock pin edges with bank 0's clk pin unconnected,$(CLOCK_PIN_MISSING)/check.log,\
		FAIL no edge at u_bank0/clk,\
		$(MAKE) --no-print-directory clock-pin-slews FLAT_ROOT=$(CLOCK_PIN_MISSING)/root CLOCK_PIN_CORNERS=ss \
		CLOCK_PIN_OUT=$(CLOCK_PIN_MISSING)/out TOP_BUILD=$(CLOCK_PIN_MISSING))

clean-wgs_top:
	rm -rf $(TOP_BUILD)
