# Landing checks and the sign-off run

SIGNOFF_CONFIG = signoff/cfpd_hs.toml
SIGNOFF_OUT = build/signoff

.PHONY: timing-signoff-ports ci ci-main ci-sram-clock test-model signoff-ci signoff-early signoff idle-power power-tables power-tables-bad check-timing check-timing-bad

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

# The flow through placement and the own checks, in a folder of its own
MAIN_BUILD = build/main
ci-main:
	$(MAKE) --no-print-directory ci-flow check-floorplan-bad signoff-early check-xprop check-xprop-bad check-scan \
		check-scan-bad check-equiv check-equiv-bad FLOW_BUILD=$(MAIN_BUILD) \
		CHECKS_BUILD=$(MAIN_BUILD)/checks SIGNOFF_OUT=$(MAIN_BUILD)/signoff

# The SRAM clock rule on the RTL, by the bench with assertions and by proof, with their planted cases
ci-sram-clock:
	$(MAKE) --no-print-directory check-sram-clock check-sram-clock-bad prove-sram-clock prove-sram-clock-bad \
		CHECKS_BUILD=$(MAIN_BUILD)/checks

ci: test-model signoff-ci ci-sram-clock ci-main

# Whole sign-off of release 3.0: both revisions built to GDS and views, the sign-off command on the base while imaging
# and while idle and on the revision, the revision's idle power, then the project's own checks on each layout. Every
# step runs, and the target fails at the end if any of them failed.
# SIGNOFF_FLAGS = --record writes the runs' figures to runs/signoff.csv, for runs whose layouts are to be the reference.
SIGNOFF_FLAGS ?=
IDLE_FLAGS = $(filter --record,$(SIGNOFF_FLAGS))
BASE_CHECKS = $(B)/checks
BASE_NETLIST = $(B)/netlist/final.v
ECO_CHECKS = $(ECO)/checks
# Each group runs every one of its checks, even after one of them failed
own_check = { $(MAKE) --no-print-directory --keep-going $(1) || { echo "FAILED: make $(1)"; failed=1; }; }
signoff: views picture eco-views eco-picture
	@failed=0; \
	for name in cfpd_hs cfpd_hs_idle cfpd_eco_hs; do \
		signoff run signoff/$$name.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$name || { echo "FAILED: sign-off of $$name"; failed=1; }; \
	done; \
	signoff run signoff/cfpd_eco_hs_idle.toml --only power,ir $(IDLE_FLAGS) --out $(SIGNOFF_OUT)/cfpd_eco_hs_idle \
		|| { echo "FAILED: idle power of cfpd_eco_hs"; failed=1; }; \
	$(call own_check,check-sram-clock check-sram-clock-bad prove-sram-clock prove-sram-clock-bad); \
	$(call own_check,prove-mutants prove-mutants-bad); \
	$(call own_check,check-floorplan CHECK_STAGE=final); \
	$(call own_check,check-equiv check-equiv-bad EQUIV_NETLIST=$(BASE_NETLIST) CHECKS_BUILD=$(BASE_CHECKS)); \
	$(call own_check,check-xprop XPROP_NETLIST=$(BASE_NETLIST) CHECKS_BUILD=$(BASE_CHECKS)); \
	$(call own_check,check-scan check-scan-bad SCAN_NETLIST=$(BASE_NETLIST) CHECKS_BUILD=$(BASE_CHECKS)); \
	$(call own_check,check-timing check-timing-bad); \
	$(call own_check,sram-margin sram-margin-bad); \
	$(call own_check,sensitive-nets-base sensitive-nets-bad); \
	$(call own_check,eco-check eco-check-bad eco-count eco-check-timing); \
	$(call own_check,eco-equiv eco-equiv-base-bad); \
	$(call own_check,check-xprop XPROP_NETLIST=$(ECO)/netlist/final.v CHECKS_BUILD=$(ECO_CHECKS)); \
	$(call own_check,check-scan SCAN_NETLIST=$(ECO)/netlist/final.v CHECKS_BUILD=$(ECO_CHECKS)); \
	$(call own_check,sram-margin-eco); \
	$(call own_check,sensitive-nets-eco); \
	$(call own_check,check-layouts check-layouts-bad); \
	$(call own_check,power-tables power-tables-bad); \
	if [ $$failed = 0 ]; then echo "make signoff: both release 3.0 layouts and every own check passed"; \
	else echo "make signoff: FAILED"; exit 1; fi

# Idle power of the revision alone, on the layout as it stands
idle-power:
	signoff run signoff/cfpd_eco_hs_idle.toml --only power,ir $(IDLE_FLAGS) --out $(SIGNOFF_OUT)/cfpd_eco_hs_idle

# Tables of the sustained and idle power of both layouts for runs/power.rst, from the sign-off outputs
POWER_TABLES = runs/power
power-tables: $(BASE_NETLIST) $(ECO)/netlist/final.v
	@mkdir -p $(POWER_TABLES)
	@for name in cfpd_hs:$(BASE_NETLIST) cfpd_eco_hs:$(ECO)/netlist/final.v; do \
		layout=$${name%%:*}; netlist=$${name#*:}; \
		python3 scripts/power_breakdown.py $(SIGNOFF_OUT)/$$layout $$netlist \
			$(POWER_TABLES)/$${layout}_sustained.rst --from-figure sustained_from_ns --to-figure sustained_to_ns \
			--threads $(THREADS) || exit 1; \
		if grep -q "could not be read" $(POWER_TABLES)/$${layout}_sustained.rst; then \
			echo "power-tables: FAILED, no slack bins for $$layout"; exit 1; fi; \
		python3 scripts/power_breakdown.py $(SIGNOFF_OUT)/$${layout}_idle $$netlist \
			$(POWER_TABLES)/$${layout}_idle.rst --from-figure idle_from_ns --to-figure idle_to_ns --brief || exit 1; \
	done

# The tables must refuse a power table with a line that they cannot read
power-tables-bad: $(BASE_NETLIST)
	@rm -rf build/power/bad && mkdir -p build/power/bad/power build/power/bad/activity
	@cp $(SIGNOFF_OUT)/cfpd_hs_idle/report.json build/power/bad/
	@cp $(SIGNOFF_OUT)/cfpd_hs_idle/activity/activity.tcl $(SIGNOFF_OUT)/cfpd_hs_idle/activity/run.log build/power/bad/activity/
	@cp $(SIGNOFF_OUT)/cfpd_hs_idle/power/macro0.lib build/power/bad/power/
	@sed '100s/\t[^\t]*$$/\tunknown/' $(SIGNOFF_OUT)/cfpd_hs_idle/power/instances.tsv > build/power/bad/power/instances.tsv
	@if python3 scripts/power_breakdown.py build/power/bad $(BASE_NETLIST) build/power/bad.rst --brief \
		--from-figure idle_from_ns --to-figure idle_to_ns > build/power/bad.txt 2>&1; then \
		echo "power-tables-bad: FAILED, the broken line passed"; exit 1; fi
	@grep -q "instances.tsv.*100" build/power/bad.txt || { cat build/power/bad.txt; \
		echo "power-tables-bad: FAILED, the broken line was not named"; exit 1; }
	@echo "power-tables-bad: the tables refused the broken line"

# The flow's timer against sign-off's, at the 20 worst endpoints of each mode and corner, within 50 ps
SIGNOFF_TIMING ?= $(SIGNOFF_OUT)/cfpd_hs/timing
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
	@awk '$$1 == "func" && $$2 == "ss_100C_1v60" && $$3 == "setup" && $$6 + 0 >= 0.09 { found = 1 } END { exit !found }' \
		$(TIMING_BAD:.tsv=.txt) || { cat $(TIMING_BAD:.tsv=.txt); \
		echo "check-timing-bad: FAILED, the comparison did not show the planted gap"; exit 1; }
	@echo "check-timing-bad: the comparison found the planted gap"

# Diagnosis, not a check of the release: the same comparison with the port delays that sign-off applied, so that both
# timers count the port budgets from the same reference registers. Differences left are the timers' own.
timing_ports = func $(1)/func/$(2)/effective.sdc shift $(1)/shift/$(2)/effective.sdc
$(B)/reports/final.signoff_ports.endpoints.tsv: $(B)/final.odb $(B)/spef/final.max.spef flow/timing.tcl $(LAYOUT_COMMON) FORCE
	$(call time_sessions,$@.slow,TIMING_STAGE=final TIMING_PORTS="$(call timing_ports,$(SIGNOFF_TIMING),ss_100C_1v60)",$(B)/logs/timing_signoff_ports)
	$(call time_sessions,$@.fast,TIMING_STAGE=final TIMING_PORTS="$(call timing_ports,$(SIGNOFF_TIMING),ff_n40C_1v95)",$(B)/logs/timing_signoff_ports)
	awk -F'\t' '$$1 ~ /slow$$/' $@.slow > $@ && awk -F'\t' '$$1 ~ /fast$$/' $@.fast >> $@ && rm $@.slow $@.fast

timing-signoff-ports: $(B)/reports/final.signoff_ports.endpoints.tsv
	python3 scripts/compare_timing.py --detail $< $(SIGNOFF_TIMING)
