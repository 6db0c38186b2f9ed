# Landing checks and the sign-off run

SIGNOFF_CONFIG = signoff/cfpd_lags.toml
SIGNOFF_OUT = build/signoff

.PHONY: ci ci-main test-model signoff-ci signoff-early signoff idle-power power-tables power-tables-bad check-timing check-timing-bad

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

# The flow through placement and the own checks on the main RTL, in a folder of its own
MAIN_BUILD = build/main
ci-main:
	$(MAKE) --no-print-directory ci-flow check-floorplan-bad signoff-early check-xprop check-xprop-bad check-scan \
		check-scan-bad check-equiv check-equiv-bad FLOW_SOURCES=. FLOW_BUILD=$(MAIN_BUILD) \
		CHECKS_BUILD=$(MAIN_BUILD)/checks SIGNOFF_OUT=$(MAIN_BUILD)/signoff

ci: test-model signoff-ci ci-main

# Whole sign-off of release 1.1: the 1.0 databases of both revisions, both changed layouts to GDS and views, the sign-off
# command on each changed layout, its idle power, then the project's own checks on each. Every step runs, and the
# target fails at the end if any of them failed.
# SIGNOFF_FLAGS = --record writes the runs' figures to runs/signoff.csv, for runs whose layouts are to be the reference.
SIGNOFF_FLAGS ?=
IDLE_FLAGS = $(filter --record,$(SIGNOFF_FLAGS))
own_check = { $(MAKE) --no-print-directory $(1) || { echo "FAILED: make $(1)"; failed=1; }; }
signoff: lags-views lags-picture lags-synth
	@failed=0; \
	for name in cfpd_lags cfpd_eco_lags; do \
		signoff run signoff/$$name.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$name || { echo "FAILED: sign-off of $$name"; failed=1; }; \
		signoff run signoff/$${name}_idle.toml --only power,ir $(IDLE_FLAGS) --out $(SIGNOFF_OUT)/$${name}_idle \
			|| { echo "FAILED: idle power of $$name"; failed=1; }; \
		$(call own_check,-k $$name-own-checks); \
		$(call own_check,$$name-check-timing); \
	done; \
	$(call own_check,check-timing-bad TIMING_ENDPOINTS=$(LAGS_BASE)/reports/final.endpoints.tsv \
		SIGNOFF_TIMING=$(SIGNOFF_OUT)/cfpd_lags/timing); \
	$(call own_check,sensitive-nets-bad); \
	$(call own_check,check-layouts check-layouts-bad); \
	$(call own_check,check-scan-bad SCAN_NETLIST=$(LAGS_BASE)/netlist/final.v CHECKS_BUILD=$(LAGS_BASE)/checks); \
	if [ $$failed = 0 ]; then echo "make signoff: both release 1.1 layouts and every own check passed"; \
	else echo "make signoff: FAILED"; exit 1; fi

# Idle power of both layouts alone, on the layouts as they stand
idle-power:
	@for name in cfpd_lags cfpd_eco_lags; do \
		signoff run signoff/$${name}_idle.toml --only power,ir $(IDLE_FLAGS) --out $(SIGNOFF_OUT)/$${name}_idle || exit 1; done

# Tables of the sustained and idle power of both layouts for runs/power.rst, from the sign-off outputs
POWER_TABLES = runs/power
power-tables:
	@mkdir -p $(POWER_TABLES)
	@for name in cfpd_lags:$(LAGS_BASE) cfpd_eco_lags:$(LAGS_ECO); do \
		layout=$${name%%:*}; folder=$${name#*:}; \
		python3 scripts/power_breakdown.py $(SIGNOFF_OUT)/$$layout $$folder/netlist/final.v \
			$(POWER_TABLES)/$${layout}_sustained.rst --from-figure sustained_from_ns --to-figure sustained_to_ns \
			--threads $(THREADS) || exit 1; \
		if grep -q "could not be read" $(POWER_TABLES)/$${layout}_sustained.rst; then \
			echo "power-tables: FAILED, no slack bins for $$layout"; exit 1; fi; \
		python3 scripts/power_breakdown.py $(SIGNOFF_OUT)/$${layout}_idle $$folder/netlist/final.v \
			$(POWER_TABLES)/$${layout}_idle.rst --from-figure idle_from_ns --to-figure idle_to_ns --brief || exit 1; \
	done

# The tables must refuse a power table with a line that they cannot read
power-tables-bad:
	@rm -rf build/power/bad && mkdir -p build/power/bad/power build/power/bad/activity
	@cp $(SIGNOFF_OUT)/cfpd_lags_idle/report.json build/power/bad/
	@cp $(SIGNOFF_OUT)/cfpd_lags_idle/activity/activity.tcl $(SIGNOFF_OUT)/cfpd_lags_idle/activity/run.log build/power/bad/activity/
	@cp $(SIGNOFF_OUT)/cfpd_lags_idle/power/macro0.lib build/power/bad/power/
	@sed '100s/\t[^\t]*$$/\tunknown/' $(SIGNOFF_OUT)/cfpd_lags_idle/power/instances.tsv > build/power/bad/power/instances.tsv
	@if python3 scripts/power_breakdown.py build/power/bad $(LAGS_BASE)/netlist/final.v build/power/bad.rst --brief \
		--from-figure idle_from_ns --to-figure idle_to_ns > build/power/bad.txt 2>&1; then \
		echo "power-tables-bad: FAILED, the broken line passed"; exit 1; fi
	@grep -q "instances.tsv.*100" build/power/bad.txt || { cat build/power/bad.txt; \
		echo "power-tables-bad: FAILED, the broken line was not named"; exit 1; }
	@echo "power-tables-bad: the tables refused the broken line"

# The flow's timer against sign-off's, at the 20 worst endpoints of each mode and corner, within 50 ps
SIGNOFF_TIMING ?= $(SIGNOFF_OUT)/cfpd_lags/timing
TIMING_ENDPOINTS ?= $(TIMING_OUT)
check-timing: $(TIMING_ENDPOINTS)
	python3 scripts/compare_timing.py $(TIMING_ENDPOINTS) $(SIGNOFF_TIMING)

TIMING_BAD = $(dir $(TIMING_ENDPOINTS))timing_bad.tsv

# A gap of 0.1 ns planted at the flow's worst setup endpoint must fail the comparison
check-timing-bad: $(TIMING_ENDPOINTS)
	@awk -F'\t' -v OFS='\t' 'NR == FNR { if ($$1 == "slow" && $$2 == "setup" && (worst == "" || $$4 < worst)) { worst = $$4; line = FNR }; next } \
		FNR == line { $$4 += 0.1 } { print }' $(TIMING_ENDPOINTS) $(TIMING_ENDPOINTS) > $(TIMING_BAD)
	@if cmp -s $(TIMING_ENDPOINTS) $(TIMING_BAD); then echo "check-timing-bad: the case changed nothing"; exit 1; fi
	@if python3 scripts/compare_timing.py $(TIMING_BAD) $(SIGNOFF_TIMING) > $(TIMING_BAD:.tsv=.txt); then \
		echo "check-timing-bad: FAILED, the planted gap passed"; exit 1; fi
	@grep -q "^func   ss_100C_1v60  setup .* +0.1" $(TIMING_BAD:.tsv=.txt) || { cat $(TIMING_BAD:.tsv=.txt); \
		echo "check-timing-bad: FAILED, the comparison did not show the planted gap"; exit 1; }
	@echo "check-timing-bad: the comparison found the planted gap"
