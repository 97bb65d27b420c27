# make equivalence-LEVEL: the last netlist of the flow against the RTL, scan held off
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build folder
# with its inputs one folder below. The reset is held for four cycles, which covers the partition's own reset
# register, and the interface asks for at least 16.
EQUIV_WALL_S ?= 900
equiv_dir = $(realpath build)$(if $(GRADE),/$(GRADE))/$(1)/equivalence

# A level may be a variant of another, with its own folder and file list and the other's top (LEVEL_TOP).
equiv_top = $(or $($(1)_TOP),$(1))

# An x of the reference has to be matched whatever it holds (golden_x: free), unless the level lists the places
# where its RTL leaves a value open (LEVEL_OPEN_VALUES, file:line). There any value of the netlist passes
# (dont_care), and the reference's findings must then name those places and no other open value, so that
# the looser claim covers nothing that was not looked at.
golden_x = $(if $(strip $($(1)_OPEN_VALUES)),dont_care,free)

# The top is compared with the partitions as boxes at their pins, by the timing views of their routed layouts.
EQUIV_LEVELS := $(LEVELS) wgs_top wgs_bank_eco wgs_bank_meco
wgs_top_MACROS := wgs_bank wgs_dispatch
equiv_lib = $(if $(filter $(1),wgs_bank wgs_dispatch),$(abspath $(BUILD_ROOT)/wgs_top/views/$(1)_ss.lib),$(LIB_DIR)/$(1).lib)

.PHONY: $(addprefix equivalence-,$(EQUIV_LEVELS))

$(addprefix equivalence-,$(EQUIV_LEVELS)): equivalence-%:
	@test -f $(BUILD_ROOT)/$*/final.v -o -f $(BUILD_ROOT)/$*/place.odb || { echo "equivalence $*: no netlist, run make place-$* first"; exit 1; }
	@rm -rf $(call equiv_dir,$*) && mkdir -p $(call equiv_dir,$*)/in
	@if [ -f $(BUILD_ROOT)/$*/final.v ]; then cp $(BUILD_ROOT)/$*/final.v $(call equiv_dir,$*)/in/layout.v; \
	else env $(call level_env,$*) CORNER_LIBS="$(SS_LIBS)" STAGE_IN=place OUT=$(call equiv_dir,$*)/in/layout.v \
		$(PNR_RUN) flow/netlist.tcl > $(call equiv_dir,$*)/netlist.log 2>&1; fi
	@python3 flow/remove_ports.py $(call equiv_top,$*) $(call equiv_dir,$*)/in/layout.v $(call equiv_dir,$*)/in/net.v scan_out
	@cp -r $(BUILD_ROOT)/$*/stages $(call equiv_dir,$*)/in/stages
	@$(SYNTH) ref --top $(call equiv_top,$*) $(foreach lib,$(SS_LIBS),--lib $(lib)) \
		$(foreach m,$($*_MACROS),--lib $(call equiv_lib,$(m)) --blackbox $(m)) \
		--all-boxes --remove-port scan_out --findings $(call equiv_dir,$*)/findings.txt \
		-o $(call equiv_dir,$*)/in/ref.v $(call rtl_sources,$($*_FILES)) > $(call equiv_dir,$*)/ref.log 2>&1 \
		|| { tail -5 $(call equiv_dir,$*)/ref.log; exit 1; }
	@if [ -n "$(strip $($*_OPEN_VALUES))" ]; then \
	  findings=$(call equiv_dir,$*)/findings.txt; \
	  found=$$(sed -n 's/^warning \([^ ]*:[0-9]*\): .*gives x there.*/\1/p' $$findings | sort -u | xargs); \
	  listed=$$(printf '%s\n' $($*_OPEN_VALUES) | sort -u | xargs); \
	  others=$$(grep -c -E '^(z|undriven|full_case|parallel_case) ' $$findings); \
	  if [ "$$found" != "$$listed" ] || [ "$$others" -ne 0 ]; then \
	    echo "equivalence $*: the reference leaves values open at '$$found' and has $$others other open values, but $*_OPEN_VALUES lists '$$listed'"; \
	    exit 1; \
	  fi; \
	fi
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(call equiv_top,$*)'"; \
	  echo "verilog_design2_top: '$(call equiv_top,$*)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(SS_LIBS) $(foreach m,$($*_MACROS),$(call equiv_lib,$(m)))))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(call golden_x,$*)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(call equiv_dir,$*)/job.yaml
	@cd $(call equiv_dir,$*) && timeout $$(( $(EQUIV_WALL_S) + 300 )) $(EQUIV) --config job.yaml > run.log 2>&1; \
	status=$$?; tail -3 run.log; \
	if [ $$status -ne 0 ]; then echo "equivalence $*: FAIL (exit $$status), see $(call equiv_dir,$*)/run.log"; exit 1; fi; \
	echo "equivalence $*: PASS"
