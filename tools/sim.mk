SIM_THREADS ?= 2
SIM_SEED ?= 1
SIM_TIMEOUT ?= 900
SIM_OPTIONS = --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_RUN = timeout $(SIM_TIMEOUT) $(SIM) sim $(SIM_OPTIONS)
SIM_MACROS := sim/fakeram_256x128.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v
SIM_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

SCAN_BUILD := $(BUILD_ROOT)/scan
SCAN_LEVELS := wgs_bank wgs_dispatch wgs_top
XCHECK_BUILD := build/xcheck

.PHONY: scan-shift $(addprefix scan-shift-,$(SCAN_LEVELS)) scan-shift-fails scan-run \
	xcheck xcheck-rtl xcheck-netlist xcheck-fails xcheck-run

# expect_failure NAME, LOG, PATTERN, COMMAND: passes only when COMMAND fails and its output matches PATTERN
expect_failure = if $(4) > $(2) 2>&1; then echo "$(1): passed on a bad input, see $(2)"; exit 1; \
	elif grep -Eq '$(3)' $(2); then echo "$(1): failed as expected: $$(grep -Em1 '$(3)' $(2))"; \
	else echo "$(1): failed without '$(3)', see $(2)"; tail -5 $(2); exit 1; fi

# kit cell models, copied at run time
%/cells/cells.f: scripts/scan_cell_models.sh
	@scripts/scan_cell_models.sh $(@D)

# netlists
# The routed netlist is taken where it exists, else the placed one. Until the flow writes a placed netlist,
# it is written here from the placed database.
level_netlist = $(firstword $(wildcard $(BUILD_ROOT)/$(1)/final.v $(BUILD_ROOT)/$(1)/place.v) $(SCAN_BUILD)/$(1)/place.v)
scan_netlists = $(if $(filter wgs_top,$(1)),$(foreach level,wgs_top wgs_bank wgs_dispatch,$(call level_netlist,$(level))),$(call level_netlist,$(1)))

$(SCAN_BUILD)/%/place.v: $(BUILD_ROOT)/%/place.odb
	@mkdir -p $(@D)
	@printf 'set_thread_count %s\nread_db %s\nwrite_verilog %s\n' $(SIM_THREADS) $< $@.partial > $(@D)/write_netlist.tcl
	@$(PNR_RUN) $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { tail -5 $(@D)/write_netlist.log; exit 1; }
	@mv $@.partial $@

# scan shift
scan-shift: $(addprefix scan-shift-,$(SCAN_LEVELS))

define scan_level
scan-shift-$(1): $(SCAN_BUILD)/cells/cells.f $(call scan_netlists,$(1))
	@$$(SIM_MAKE) scan-run SCAN_TOP=$(1) SCAN_DIR=$(SCAN_BUILD)/$(1) SCAN_NETLISTS="$(call scan_netlists,$(1))"
endef
$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_level,$(level))))

scan-run: $(SCAN_BUILD)/cells/cells.f
	@test -n "$(SCAN_TOP)" && test -n "$(SCAN_DIR)" && test -n "$(SCAN_NETLISTS)" || \
		{ echo "scan shift: SCAN_TOP, SCAN_DIR and SCAN_NETLISTS must be given"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/chains.svh $(SCAN_DIR)/chains.json $(SCAN_DIR)/shift.log
	@for netlist in $(SCAN_NETLISTS); do \
		test -s $$netlist || { echo "scan shift $(SCAN_TOP): missing netlist $$netlist"; exit 1; }; done
	@echo "scan shift $(SCAN_TOP): $(SCAN_NETLISTS)"
	@python3 scripts/scan_chains.py --top $(SCAN_TOP) --json $(SCAN_DIR)/chains.json \
		--include $(SCAN_DIR)/chains.svh $(SCAN_NETLISTS)
	@$(SIM_RUN) -F $(SCAN_BUILD)/cells/cells.f $(SIM_MACROS) $(SCAN_NETLISTS) tests/scan/scan_tb.sv \
		+incdir+$(SCAN_DIR) +define+SCAN_TOP=$(SCAN_TOP) --top scan_tb -nospecify > $(SCAN_DIR)/shift.log 2>&1; \
		status=$$?; grep -E '^(scan|chain|SCAN|ERROR)' $(SCAN_DIR)/shift.log; \
		test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/shift.log || \
		{ echo "scan shift $(SCAN_TOP): FAIL (exit $$status), see $(SCAN_DIR)/shift.log"; exit 1; }

# Bad inputs for the scan check, made from the bank's netlist: two chains crossed halfway (the trace passes,
# the shift fails), one SI tied low (the trace fails) and a netlist that is not there.
SCAN_BAD := $(SCAN_BUILD)/bad
scan-shift-fails: $(SCAN_BUILD)/cells/cells.f $(call scan_netlists,wgs_bank)
	@mkdir -p $(SCAN_BAD)/crossed $(SCAN_BAD)/tied $(SCAN_BAD)/missing
	@rm -f $(SCAN_BAD)/missing/wgs_bank.v
	@python3 scripts/scan_break.py --top wgs_bank --cross 0 1 $(call scan_netlists,wgs_bank) $(SCAN_BAD)/crossed/wgs_bank.v
	@python3 scripts/scan_break.py --top wgs_bank --tie 2 $(call scan_netlists,wgs_bank) $(SCAN_BAD)/tied/wgs_bank.v
	@$(call expect_failure,crossed chains,$(SCAN_BAD)/crossed/check.log,SCAN SHIFT FAIL: 2 of 4 chains,\
		$(SIM_MAKE) scan-run SCAN_TOP=wgs_bank SCAN_DIR=$(SCAN_BAD)/crossed SCAN_NETLISTS=$(SCAN_BAD)/crossed/wgs_bank.v)
	@$(call expect_failure,tied SI,$(SCAN_BAD)/tied/check.log,chain from wgs_bank/scan_in\[2\] stops,\
		$(SIM_MAKE) scan-run SCAN_TOP=wgs_bank SCAN_DIR=$(SCAN_BAD)/tied SCAN_NETLISTS=$(SCAN_BAD)/tied/wgs_bank.v)
	@$(call expect_failure,missing netlist,$(SCAN_BAD)/missing/check.log,missing netlist,\
		$(SIM_MAKE) scan-run SCAN_TOP=wgs_bank SCAN_DIR=$(SCAN_BAD)/missing SCAN_NETLISTS=$(SCAN_BAD)/missing/wgs_bank.v)

# four-state run of the top
XCHECK_RTL := -f rtl/top/files.f -f rtl/bank/files.f -f rtl/dispatch/files.f sim/ICGx1_ASAP7_75t_R.v $(SIM_MACROS)
XCHECK_NETLISTS := build/wgs_top/synth.v build/wgs_bank/synth.v build/wgs_dispatch/synth.v
XCHECK_NETLIST_FILES := -F $(XCHECK_BUILD)/cells/cells.f $(SIM_MACROS) $(XCHECK_NETLISTS) +define+XCHECK_NETLIST -nospecify

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	@$(SIM_MAKE) xcheck-run XCHECK_DIR=$(XCHECK_BUILD)/rtl XCHECK_FILES="$(XCHECK_RTL)"

xcheck-netlist: $(XCHECK_BUILD)/cells/cells.f $(XCHECK_NETLISTS)
	@for netlist in $(XCHECK_NETLISTS); do \
		for source in $$(sed -e 's/#.*//' -e '/^[[:space:]]*-/d' rtl/*/files.f); do \
			if [ $$source -nt $$netlist ]; then echo "note: $$netlist is older than $$source"; fi; done; done | sort -u
	@$(SIM_MAKE) xcheck-run XCHECK_DIR=$(XCHECK_BUILD)/netlist XCHECK_FILES="$(XCHECK_NETLIST_FILES)"

xcheck-run:
	@test -n "$(XCHECK_DIR)" && test -n "$(XCHECK_FILES)" || { echo "xcheck: XCHECK_DIR and XCHECK_FILES must be given"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	@rm -f $(XCHECK_DIR)/xcheck.log
	@echo "xcheck $(XCHECK_DIR): $(XCHECK_FILES)"
	@$(SIM_RUN) $(XCHECK_FILES) tests/xcheck/xcheck_tb.sv --top xcheck_tb > $(XCHECK_DIR)/xcheck.log 2>&1; \
		status=$$?; grep -E '^(cycle|ready|traffic|XCHECK|ERROR: tests)' $(XCHECK_DIR)/xcheck.log | head -40; \
		test $$status -eq 0 && grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log || \
		{ echo "xcheck $(XCHECK_DIR): FAIL (exit $$status), see $(XCHECK_DIR)/xcheck.log"; exit 1; }

# bad input: the descriptor queue's front_valid without its reset
XCHECK_BAD := $(XCHECK_BUILD)/bad
xcheck-fails:
	@mkdir -p $(XCHECK_BAD)
	@python3 scripts/xcheck_break.py rtl/dispatch/wgs_descriptor_queue.v front_valid $(XCHECK_BAD)/wgs_descriptor_queue.v
	@sed 's#^rtl/dispatch/wgs_descriptor_queue.v$$#$(XCHECK_BAD)/wgs_descriptor_queue.v#' rtl/dispatch/files.f \
		> $(XCHECK_BAD)/dispatch.f
	@! cmp -s rtl/dispatch/files.f $(XCHECK_BAD)/dispatch.f || \
		{ echo "xcheck: the descriptor queue is not in rtl/dispatch/files.f"; exit 1; }
	@$(call expect_failure,front_valid without reset,$(XCHECK_BAD)/check.log,[a-z0-9_.]+ is x$$,\
		$(SIM_MAKE) xcheck-run XCHECK_DIR=$(XCHECK_BAD) \
		XCHECK_FILES="-f rtl/top/files.f -f rtl/bank/files.f -f $(XCHECK_BAD)/dispatch.f sim/ICGx1_ASAP7_75t_R.v $(SIM_MACROS)")
