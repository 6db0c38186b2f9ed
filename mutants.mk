# Proofs of the surviving mutants: each patch of tests/cases/mutants is applied to a copy of the RTL and proved
# equivalent to the RTL, and each planted patch, which a port can see, must be refused

MUTANT_BUILD ?= build/mutants
MUTANT_CASES = tests/cases/mutants
MUTANT_TIMEOUT_S ?= 1200
MUTANT_PROOFS = ingest_tile_gate normalizer_exponent ring_answer_seen projector_pipeline_gate projector_stage_component
MUTANT_PLANTED = ingest_tile_store normalizer_exponent_bit3 ring_answer_code ring_answer_code_lemma ring_answer_seen_false_lemma \
	projector_pipeline_issue projector_stage_valid

.PHONY: prove-mutants prove-mutants-bad

prove-mutants: $(addprefix prove-mutant-,$(MUTANT_PROOFS))

prove-mutants-bad: $(addprefix prove-mutant-,$(MUTANT_PLANTED))

prove-mutant-%: $(MUTANT_CASES)/%.json
	@python3 scripts/prove_mutant.py $< --build $(MUTANT_BUILD) --timeout $(MUTANT_TIMEOUT_S)
