# Latency through the block, measured on the locked bench with a probe bound into cfpd

LATENCY_BUILD ?= build/latency
LATENCY_PROBE = scripts/cfpd_latency_probe.sv
LATENCY_RUNS = k1 workload k3

.PHONY: latency

# Each run in turn, then the table, which fails on a missing or unreadable probe line
latency: $(RTL_FILES) $(LATENCY_PROBE) scripts/latency_report.py
	@rm -rf $(LATENCY_BUILD) && mkdir -p $(LATENCY_BUILD)
	@failed=0; for test in $(LATENCY_RUNS); do \
		log=$(LATENCY_BUILD)/$$test.log; \
		start=$$(date +%s); \
		if $(call latency_bench,$(RTL_FILES) $(LATENCY_PROBE),+test=$$test,$$log); then \
			echo "latency: +test=$$test passed in $$(( $$(date +%s) - start )) s"; \
		else echo "latency: +test=$$test FAILED, see $$log"; $(call sram_clock_errors,$$log); failed=1; fi; \
	done; test $$failed = 0
	@python3 scripts/latency_report.py --period-ns $(BENCH_PERIOD_NS) \
		$(foreach test,$(LATENCY_RUNS),$(LATENCY_BUILD)/$(test).log) > $(LATENCY_BUILD)/table.rst.new
	@mv $(LATENCY_BUILD)/table.rst.new $(LATENCY_BUILD)/table.rst && cat $(LATENCY_BUILD)/table.rst
