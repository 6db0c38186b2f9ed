# Landing checks and the sign-off run

SIGNOFF_CONFIG = signoff/cfpd.toml
SIGNOFF_OUT = build/signoff

.PHONY: ci test-model signoff-ci signoff-early signoff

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

ci: test-model signoff-ci ci-flow check-floorplan-bad signoff-early check-xprop check-xprop-bad check-scan check-scan-bad check-equiv

# Whole sign-off: the layout to GDS and views, the sign-off command, then the project's own checks on the final layout
signoff: views picture
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/cfpd
	$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=final
	$(MAKE) --no-print-directory check-xprop XPROP_NETLIST=$(CHECKS_BUILD)/netlist/final.v
	$(MAKE) --no-print-directory check-scan NETLIST_STAGE=final
