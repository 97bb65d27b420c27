# the bank key change, applied to a copy of the frozen RTL
ECO_PATCH ?= eco/wgs_bank_key.patch
ECO_DIR ?= build/eco
ECO_BAD := build/eco_bad

.PHONY: eco-rtl eco-rtl-fails

# The copy is rebuilt whenever a file under rtl/, the patch or the script differs from the last run.
eco-rtl:
	@test -d $(ECO_DIR)/rtl || rm -f $(ECO_DIR)/rtl.key
	@$(STAGE) $(ECO_DIR) rtl - "eco/apply.sh $(ECO_PATCH) $$(find rtl -type f | LC_ALL=C sort)" \
		eco/apply.sh $(ECO_PATCH) $(ECO_DIR)
	@sed 's/^/eco-rtl /' $(ECO_DIR)/patch.txt

# bad input: the patch with its first context line changed
eco-rtl-fails:
	@mkdir -p $(ECO_BAD)
	@awk '!done && /^ .*[a-z]/ { sub(/[a-z]/, "X"); done = 1 } { print }' $(ECO_PATCH) > $(ECO_BAD)/damaged.patch
	@! cmp -s $(ECO_PATCH) $(ECO_BAD)/damaged.patch || { echo "eco: no context line to damage in $(ECO_PATCH)"; exit 1; }
	@$(call expect_failure,damaged context line,$(ECO_BAD)/check.log,does not apply cleanly,\
		$(MAKE) --no-print-directory eco-rtl ECO_PATCH=$(ECO_BAD)/damaged.patch ECO_DIR=$(ECO_BAD))
	@test ! -e $(ECO_BAD)/rtl || { echo "eco: a failed run left $(ECO_BAD)/rtl behind"; exit 1; }
