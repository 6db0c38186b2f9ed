# Landing checks and the sign-off run

SIGNOFF_CONFIG = signoff/cfpd.toml
SIGNOFF_OUT = build/signoff

.PHONY: ci test-model test-model-lags signoff-ci signoff-early signoff signoff-1.0 check-timing check-timing-bad

# Reference model and its committed cases
test-model:
	python3 model/test_model.py
	python3 model/make_cases.py --check

# Sources, bench, coverage and mutants
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci

# Constraints and taps on the placed design
signoff-early: $(B)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(B)/placed.def --out $(SIGNOFF_OUT)/early

ci: test-model signoff-ci ci-flow check-floorplan-bad signoff-early check-xprop check-xprop-bad check-scan check-scan-bad check-equiv \
	test-model-lags lags-signoff-ci

# Whole sign-off of both release 1.0 revisions: each built to GDS and views, the sign-off command on each, then the project's own
# checks on each final layout. Every step runs, and the target fails at the end if any of them failed.
# SIGNOFF_FLAGS = --record writes the runs' figures to runs/signoff.csv, for runs whose layouts are to be the reference.
SIGNOFF_FLAGS ?=
own_check = { $(MAKE) --no-print-directory $(1) || { echo "FAILED: make $(1)"; failed=1; }; }
signoff-1.0: views picture eco-views eco-picture
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cfpd || { echo "FAILED: sign-off of cfpd"; failed=1; }; \
	$(call own_check,check-floorplan CHECK_STAGE=final); \
	$(call own_check,check-xprop XPROP_NETLIST=$(CHECKS_BUILD)/netlist/final.v); \
	$(call own_check,check-scan NETLIST_STAGE=final); \
	$(call own_check,check-timing check-timing-bad); \
	signoff run signoff/cfpd_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cfpd_eco || { echo "FAILED: sign-off of cfpd_eco"; failed=1; }; \
	$(call own_check,eco-check eco-check-bad eco-count eco-check-timing); \
	$(call own_check,eco-equiv eco-equiv-base-bad); \
	$(call own_check,check-xprop XPROP_NETLIST=$(ECO)/netlist/final.v CHECKS_BUILD=$(ECO)/checks); \
	$(call own_check,check-scan SCAN_NETLIST=$(ECO)/netlist/final.v CHECKS_BUILD=$(ECO)/checks); \
	if [ $$failed = 0 ]; then echo "make signoff: both revisions and every own check passed"; \
	else echo "make signoff: FAILED"; exit 1; fi

# Whole sign-off of release 1.1: the 1.0 databases of both revisions, both changed layouts to GDS and views, the sign-off
# command on each changed layout, then the project's own checks on each. Every step runs, and the target fails at the
# end if any of them failed.
signoff: lags-views lags-picture lags-synth
	@failed=0; \
	for name in cfpd_lags cfpd_eco_lags; do \
		signoff run signoff/$$name.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$name || { echo "FAILED: sign-off of $$name"; failed=1; }; \
		$(call own_check,-k $$name-own-checks); \
		$(call own_check,$$name-check-timing); \
	done; \
	$(call own_check,sensitive-nets-bad); \
	$(call own_check,check-scan-bad SCAN_NETLIST=$(LAGS_BASE)/netlist/final.v CHECKS_BUILD=$(LAGS_BASE)/checks); \
	if [ $$failed = 0 ]; then echo "make signoff: both release 1.1 layouts and every own check passed"; \
	else echo "make signoff: FAILED"; exit 1; fi

# The flow's timer against sign-off's, at the 20 worst endpoints of each mode and corner, within 50 ps
SIGNOFF_TIMING ?= $(SIGNOFF_OUT)/cfpd/timing
check-timing: $(TIMING_OUT)
	python3 scripts/compare_timing.py $(TIMING_OUT) $(SIGNOFF_TIMING)

# A gap of 0.1 ns planted at the flow's worst setup endpoint must fail the comparison
check-timing-bad: $(TIMING_OUT)
	@awk -F'\t' -v OFS='\t' 'NR == FNR { if ($$1 == "slow" && $$2 == "setup" && (worst == "" || $$4 < worst)) { worst = $$4; line = FNR }; next } \
		FNR == line { $$4 += 0.1 } { print }' $(TIMING_OUT) $(TIMING_OUT) > $(B)/reports/timing_bad.tsv
	@if cmp -s $(TIMING_OUT) $(B)/reports/timing_bad.tsv; then echo "check-timing-bad: the case changed nothing"; exit 1; fi
	@if python3 scripts/compare_timing.py $(B)/reports/timing_bad.tsv $(SIGNOFF_TIMING) > $(B)/reports/timing_bad.txt; then \
		echo "check-timing-bad: FAILED, the planted gap passed"; exit 1; fi
	@grep -q "^func   ss_100C_1v60  setup .* +0.1" $(B)/reports/timing_bad.txt || { cat $(B)/reports/timing_bad.txt; \
		echo "check-timing-bad: FAILED, the comparison did not show the planted gap"; exit 1; }
	@echo "check-timing-bad: the comparison found the planted gap"
