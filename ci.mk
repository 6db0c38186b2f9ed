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

ci: test-model signoff-ci ci-flow check-floorplan-bad signoff-early
