# Decap cells have no Liberty view, so neither timing nor the sign-off power figure counts them. Their count,
# capacitance and leakage at TT come from the routed DEF and a simulation of the kit's cell netlists, and are
# set against each level's sign-off power figure (make decap-figures): build/1150/LEVEL/reports/decap.txt
DECAP_LEVELS := wgs_bank wgs_dispatch wgs_top
DECAP_WORK := build/decap_figures
# CI has no sign-off runs, so it gives the figures alone (DECAP_POWER=)
DECAP_POWER ?= 1
decap_power_report = $(if $(DECAP_POWER),--power build/signoff/$(1)_1150/report.json)

.PHONY: decap-figures decap-figures-fails
decap-figures:
	@for level in $(DECAP_LEVELS); do \
		rm -f build/1150/$$level/reports/decap.txt; \
		test -s build/1150/$$level/final.def || \
			{ echo "decap figures: missing build/1150/$$level/final.def"; exit 1; }; \
		python3 scripts/decap_figures.py build/1150/$$level/final.def --require-decaps --work $(DECAP_WORK) \
			$(call decap_power_report,$${level}) --out build/1150/$$level/reports/decap.txt || exit 1; \
		echo; \
	done
	@for level in $(DECAP_LEVELS); do \
		test -s build/1150/$$level/reports/decap.txt || \
			{ echo "decap figures: missing build/1150/$$level/reports/decap.txt"; exit 1; }; \
	done

# bad input: a DEF that places DECAPx3_ASAP7_75t_R, which the kit lacks
decap-figures-fails:
	@mkdir -p $(DECAP_WORK)
	@$(call expect_failure,decap figures of a DEF with a master the kit lacks,$(DECAP_WORK)/bad.log,\
		DECAPx3_ASAP7_75t_R has no subcircuit,\
		python3 scripts/decap_figures.py tests/cases/decap_bad/decap_bad.def --work $(DECAP_WORK))
