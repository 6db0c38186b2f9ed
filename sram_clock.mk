# SRAM clock rule: the locked bench on the RTL with the rule bound, its proof on one wrapper, and their planted cases

SRAM_CLOCK_BUILD ?= $(CHECKS_BUILD)/sram_clock
SRAM_CLOCK_CASES = dropped_edge extra_edge
SRAM_CLOCK_PROOF = scripts/sram_clock.sby scripts/sram_clock_proof.sv scripts/prove_cells.v rtl/clock_gate.sv \
	$(SRAM_CLOCK_RULE)

.PHONY: check-sram-clock check-sram-clock-bad prove-sram-clock prove-sram-clock-bad

# Every run of the bench, one log each
check-sram-clock: $(RTL_FILES) $(SRAM_CLOCK_RULE)
	@rm -rf $(SRAM_CLOCK_BUILD)/bench && mkdir -p $(SRAM_CLOCK_BUILD)/bench
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
		> $(SRAM_CLOCK_BUILD)/bench/runs.txt
	@failed=0; while read -r arguments; do \
		log=$(SRAM_CLOCK_BUILD)/bench/$$(echo $$arguments | tr -d '+' | tr ' =' ',-').log; \
		start=$$(date +%s); \
		if $(call sram_clock_bench,$(RTL_FILES),$$arguments,$$log); then \
			echo "check-sram-clock: $$arguments passed in $$(( $$(date +%s) - start )) s"; \
		else echo "check-sram-clock: $$arguments FAILED, see $$log"; $(call sram_clock_errors,$$log); failed=1; fi; \
	done < $(SRAM_CLOCK_BUILD)/bench/runs.txt; test $$failed = 0

# A copy of the RTL with one planted wrapper. Arguments: case, folder
sram_clock_plant = rm -rf $(2) && mkdir -p $(2)/rtl && cp $(RTL_FILES) $(2)/rtl/ \
	&& sed -i -f tests/cases/checks/sram_clock_$(1).sed $(2)/rtl/sram_512x32.sv \
	&& { ! cmp -s rtl/sram_512x32.sv $(2)/rtl/sram_512x32.sv || { echo "$(1): the case changed nothing"; false; }; }

# The message that each planted case must raise
sram_clock_reason_dropped_edge = missed an edge with csb0 low
sram_clock_reason_extra_edge = rose with csb0 high
sram_clock_assertion_dropped_edge = access_passed
sram_clock_assertion_extra_edge = rise_selected

# Each case runs the workload, which must fail on the rule
check-sram-clock-bad: $(RTL_FILES) $(SRAM_CLOCK_RULE)
	@failed=0; for case in $(SRAM_CLOCK_CASES); do \
		folder=$(SRAM_CLOCK_BUILD)/bench_$$case; \
		case $$case in dropped_edge) reason='$(sram_clock_reason_dropped_edge)';; \
			*) reason='$(sram_clock_reason_extra_edge)';; esac; \
		$(call sram_clock_plant,$$case,$$folder) || { failed=1; continue; }; \
		if $(call sram_clock_bench,$(addprefix $$folder/rtl/,$(notdir $(RTL_FILES))),+test=workload,$$folder/bench.log); then \
			echo "check-sram-clock-bad: FAILED, $$case passed"; failed=1; \
		elif grep -q "sram clock rule: .*$$reason" $$folder/bench.log; then \
			echo "check-sram-clock-bad: $$case failed as planted: $$(grep -m1 "sram clock rule: .*$$reason" $$folder/bench.log \
				| sed 's/^.*sram clock rule/sram clock rule/')"; \
		else echo "check-sram-clock-bad: FAILED, $$case stopped without '$$reason', see $$folder/bench.log"; failed=1; fi; \
	done; test $$failed = 0

# The proof runs from the top of the repository, where the job's paths start. Only DONE (PASS) passes, so a failed,
# undecided or broken proof fails. Arguments: job, folder
sram_clock_prove = rm -rf $(2) && mkdir -p $(dir $(2)) && sby -f -d $(2) $(1) > $(2).log 2>&1; \
	status=$$?; grep -E 'summary: +failed|DONE' $(2).log | sed 's/^SBY [0-9: ]*//'; test $$status -eq 0 && grep -q 'DONE (PASS' $(2).log

prove-sram-clock: $(SRAM_CLOCK_PROOF) rtl/sram_512x32.sv
	@if ($(call sram_clock_prove,scripts/sram_clock.sby,$(SRAM_CLOCK_BUILD)/prove/rule)); then \
		echo "prove-sram-clock: the rule holds on sram_512x32"; \
	else echo "prove-sram-clock: FAILED, see $(SRAM_CLOCK_BUILD)/prove/rule.log"; exit 1; fi

# Each case must end on a counterexample to its own assertion (sby's exit 2)
prove-sram-clock-bad: $(SRAM_CLOCK_PROOF) rtl/sram_512x32.sv
	@failed=0; for case in $(SRAM_CLOCK_CASES); do \
		folder=$(SRAM_CLOCK_BUILD)/prove_$$case; \
		case $$case in dropped_edge) assertion=$(sram_clock_assertion_dropped_edge);; \
			*) assertion=$(sram_clock_assertion_extra_edge);; esac; \
		$(call sram_clock_plant,$$case,$$folder) || { failed=1; continue; }; \
		sed "s#^rtl/sram_512x32.sv#$$folder/rtl/sram_512x32.sv#" scripts/sram_clock.sby > $$folder/rule.sby; \
		if ($(call sram_clock_prove,$$folder/rule.sby,$$folder/rule)); then \
			echo "prove-sram-clock-bad: FAILED, the rule was proved on $$case"; failed=1; \
		elif grep -q 'DONE (FAIL, rc=2)' $$folder/rule.log && grep -q "failed assertion .*u_clock_rule.$$assertion " $$folder/rule.log; then \
			echo "prove-sram-clock-bad: $$case fails $$assertion as planted"; \
		else echo "prove-sram-clock-bad: FAILED, $$case ended without a counterexample to $$assertion"; failed=1; fi; \
	done; test $$failed = 0
