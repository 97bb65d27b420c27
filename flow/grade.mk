# the speed grade's own rules, beside the released design's

# The speed grade's baseline: the released layouts timed at the 1.15 GHz constraints, setup at SS, before any
# layout of its own: the ECO bank, dispatch, the top with the ECO bank's views, and the flat design with the
# ECO bank. Each report has the worst and total negative slack and the failing endpoints by class. The flat
# timing fails at this clock by design; the target fails only where a report is missing.
BASELINE := build/1150/baseline
baseline_env = env CONSTRAINTS_DIR=constraints/1150 CLOCK_TREE_BUILT=1 MODE=func SIGNOFF_ROLE=slow STAGE_IN=final
.PHONY: baseline-1150
baseline-1150: eco-views final-wgs_top
	@mkdir -p $(BASELINE)
	@$(baseline_env) $(call level_env,wgs_bank) BUILD_DIR=build/wgs_bank_eco CORNER_LIBS="$(SS_LIBS)" \
		BASELINE_LEVEL=wgs_bank BASELINE_OUT=$(BASELINE)/wgs_bank_eco.txt $(PNR_RUN) flow/baseline.tcl \
		> $(BASELINE)/wgs_bank_eco.log 2>&1 || { tail -5 $(BASELINE)/wgs_bank_eco.log; exit 1; }
	@$(baseline_env) $(call level_env,wgs_dispatch) CORNER_LIBS="$(SS_LIBS)" \
		BASELINE_LEVEL=wgs_dispatch BASELINE_OUT=$(BASELINE)/wgs_dispatch.txt $(PNR_RUN) flow/baseline.tcl \
		> $(BASELINE)/wgs_dispatch.log 2>&1 || { tail -5 $(BASELINE)/wgs_dispatch.log; exit 1; }
	@$(baseline_env) $(top_env) TOP_VIEWS=build/wgs_top_eco/views BASELINE_LEVEL=wgs_top \
		BASELINE_OUT=$(BASELINE)/wgs_top.txt $(PNR_RUN) flow/baseline.tcl \
		> $(BASELINE)/wgs_top.log 2>&1 || { tail -5 $(BASELINE)/wgs_top.log; exit 1; }
	@mkdir -p $(BASELINE)/flat_root
	@ln -sfn $(abspath build/wgs_top) $(BASELINE)/flat_root/wgs_top
	@ln -sfn $(abspath build/wgs_dispatch) $(BASELINE)/flat_root/wgs_dispatch
	@ln -sfn $(abspath build/wgs_bank_eco) $(BASELINE)/flat_root/wgs_bank
	@$(MAKE) --no-print-directory flat-timing FLAT_ROOT=$(BASELINE)/flat_root TOP_BUILD=$(BASELINE)/flat \
		FLAT_CONSTRAINTS=constraints/1150 FLAT_OWN_CONSTRAINTS=constraints/1150 FLAT_RUNS=func:ss \
		> $(BASELINE)/flat.log 2>&1 || true
	@grep -q '^flat func ss: setup: worst slack' $(BASELINE)/flat.log || { tail -5 $(BASELINE)/flat.log; exit 1; }
	@for level in wgs_bank_eco wgs_dispatch wgs_top; do echo "== $$level"; sed -n '1,/^$$/p' $(BASELINE)/$$level.txt; done
	@grep '^flat func ss: setup' $(BASELINE)/flat.log
	@cat $(BASELINE)/flat/flat/func_ss_setup_classes.txt 2>/dev/null || true

# The failing endpoints by class of one of the speed grade's routed partitions, as for the baseline
# (make grade-classes-wgs_bank): build/1150/LEVEL/reports/classes_ss.txt
.PHONY: $(addprefix grade-classes-,$(LEVELS))
$(addprefix grade-classes-,$(LEVELS)): grade-classes-%:
	@$(baseline_env) $(call level_env,$*) BUILD_DIR=build/1150/$* LEVEL_GRADE=flow/levels/1150/$*.tcl \
		CORNER_LIBS="$(SS_LIBS)" BASELINE_LEVEL=$* BASELINE_OUT=build/1150/$*/reports/classes_ss.txt \
		$(PNR_RUN) flow/baseline.tcl > build/1150/$*/logs/classes.log 2>&1 || { tail -5 build/1150/$*/logs/classes.log; exit 1; }
	@sed -n '1,/^$$/p' build/1150/$*/reports/classes_ss.txt

# bad input for the speed grade's scan hold budgets in the flat timing, at FF in func: a bank whose scan_out
# ports count a route of 200 ps for hold, longer than the top gives
FLAT_SCAN_HOLD_BAD := build/1150/flat_scan_hold_bad
.PHONY: flat-scan-hold-route-fails
flat-scan-hold-route-fails:
	@rm -rf $(FLAT_SCAN_HOLD_BAD)
	@mkdir -p $(FLAT_SCAN_HOLD_BAD)/constraints
	@cp constraints/1150/*.sdc $(FLAT_SCAN_HOLD_BAD)/constraints/
	@sed -i 's/^set ::grade(scan_out_hold_route) .*/set ::grade(scan_out_hold_route) {slow 200 typical 200 fast 200}/' \
		$(FLAT_SCAN_HOLD_BAD)/constraints/wgs_bank.sdc
	@! cmp -s constraints/1150/wgs_bank.sdc $(FLAT_SCAN_HOLD_BAD)/constraints/wgs_bank.sdc || \
		{ echo "flat-scan-hold-route-fails: the bad case changed nothing in the bank's constraints"; exit 1; }
	@$(call expect_failure,flat timing against a scan_out hold route of 200 ps,$(FLAT_SCAN_HOLD_BAD)/check.log,\
		FAIL u_bank0 scan_out: shortest route,\
		$(MAKE) --no-print-directory GRADE=1150 flat-timing FLAT_CONSTRAINTS=$(FLAT_SCAN_HOLD_BAD)/constraints \
		FLAT_OWN_CONSTRAINTS=constraints/1150 FLAT_RUNS=func:ff TOP_BUILD=$(FLAT_SCAN_HOLD_BAD)/top)
