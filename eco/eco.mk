# the bank key change, applied to a copy of the frozen RTL
ECO_PATCH ?= eco/wgs_bank_key.patch
ECO_DIR ?= build/eco
ECO_BAD := build/eco_bad

.PHONY: eco-rtl eco-rtl-fails eco-key-timing

# The copy is rebuilt whenever a file under rtl/, the patch or the script differs from the last run.
eco-rtl:
	@test -d $(ECO_DIR)/rtl || rm -f $(ECO_DIR)/rtl.key
	@$(STAGE) $(ECO_DIR) rtl - "eco/apply.sh $(ECO_PATCH) $$(find rtl -type f | LC_ALL=C sort)" \
		eco/apply.sh $(ECO_PATCH) $(ECO_DIR)
	@sed 's/^/eco-rtl /' $(ECO_DIR)/patch.txt

# the producer-limit change, applied to a copy on top of the key change
LIMIT_PATCH ?= eco/wgs_bank_limit.patch
LIMIT_DIR ?= build/eco_limit

.PHONY: eco-limit-rtl
eco-limit-rtl:
	@test -d $(LIMIT_DIR)/rtl || rm -f $(LIMIT_DIR)/rtl.key
	@$(STAGE) $(LIMIT_DIR) rtl - "eco/apply.sh $(ECO_PATCH) $(LIMIT_PATCH) $$(find rtl -type f | LC_ALL=C sort)" \
		eco/apply.sh $(ECO_PATCH) $(LIMIT_DIR) $(LIMIT_PATCH)
	@sed 's/^/eco-limit-rtl /' $(LIMIT_DIR)/patch.txt

# bad input: the patch with its first context line changed
eco-rtl-fails:
	@mkdir -p $(ECO_BAD)
	@awk '!done && /^ .*[a-z]/ { sub(/[a-z]/, "X"); done = 1 } { print }' $(ECO_PATCH) > $(ECO_BAD)/damaged.patch
	@! cmp -s $(ECO_PATCH) $(ECO_BAD)/damaged.patch || { echo "eco: no context line to damage in $(ECO_PATCH)"; exit 1; }
	@$(call expect_failure,damaged context line,$(ECO_BAD)/check.log,does not apply cleanly,\
		$(MAKE) --no-print-directory eco-rtl ECO_PATCH=$(ECO_BAD)/damaged.patch ECO_DIR=$(ECO_BAD))
	@test ! -e $(ECO_BAD)/rtl || { echo "eco: a failed run left $(ECO_BAD)/rtl behind"; exit 1; }

# Key builder paths of the last synthesized bank at the slow corner, by ideal clocks and without wires.
ECO_NETLIST ?= build/wgs_bank/synth.v
eco-key-timing:
	@test -s $(ECO_NETLIST) || { echo "eco: no $(ECO_NETLIST), run make synth-wgs_bank first"; exit 1; }
	@mkdir -p $(ECO_DIR)
	@env NETLIST=$(ECO_NETLIST) SS_LIBS="$(SS_LIBS)" \
		MACRO_LIBS="$(foreach m,$(wgs_bank_MACROS),$(LIB_DIR)/$(m).lib)" \
		sta -no_init -exit eco/key_timing.tcl > $(ECO_DIR)/key_timing.txt 2>&1 || \
		{ tail -5 $(ECO_DIR)/key_timing.txt; exit 1; }
	@grep -q 'slack (' $(ECO_DIR)/key_timing.txt || { echo "eco: no key path in $(ECO_DIR)/key_timing.txt"; exit 1; }
	@grep -E '^(Startpoint|Endpoint):|^ +[0-9.]+ +data arrival time$$|slack \(|^u_' $(ECO_DIR)/key_timing.txt | sed 's/^/eco-key-timing /'
