# SRAM paths at ss and ff with the typical-only SRAM model derated from the kit's flip-flops

SRAM_MARGIN = $(B)/sram_margin
SRAM_DERATES = $(SRAM_MARGIN)/derates.tcl

.PHONY: sram-margin sram-margin-eco sram-margin-bad

# Derates and check margins of the SRAM, from the kit's flip-flops at the SRAM's own table points
$(SRAM_DERATES): scripts/sram_derate.py $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(SRAM_MARGIN)
	python3 scripts/sram_derate.py $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib --typical $(LIB_TYPICAL) --slow $(LIB_SLOW) \
		--fast $(LIB_FAST) --tcl $@ > $(SRAM_MARGIN)/derates.txt || { cat $(SRAM_MARGIN)/derates.txt; rm -f $@; exit 1; }
	@tail -n 4 $(SRAM_MARGIN)/derates.txt

# Worst slack of each SRAM path group on a routed stage, as constrained and derated.
# Arguments: layout name, build folder of the stage, functional constraints
sram_margin_run = SRAM_MARGIN_STAGE=final SRAM_DERATES=$(SRAM_DERATES) SRAM_MARGIN_OUT=$(SRAM_MARGIN)/$(1).tsv.new \
	FLOW_BUILD=$(2) SDC_FUNC=$(3) $(call layout,$(SRAM_MARGIN)/$(1).log,flow/sram_margin.tcl)

$(SRAM_MARGIN)/base.tsv: $(B)/final.odb $(B)/spef/final.max.spef $(SRAM_DERATES) flow/sram_margin.tcl $(LAYOUT_COMMON)
	$(call sram_margin_run,base,$(B),$(SDC_FUNC))
	mv $(@:.tsv=.clocks.tsv).new $(@:.tsv=.clocks.tsv)
	mv $@.new $@

$(SRAM_MARGIN)/eco.tsv: $(ECO)/final.odb $(ECO)/spef/final.max.spef $(SRAM_DERATES) flow/sram_margin.tcl $(ECO_SDC_FUNC) \
		$(LAYOUT_COMMON)
	$(call sram_margin_run,eco,$(ECO),$(ECO_SDC_FUNC))
	mv $(@:.tsv=.clocks.tsv).new $(@:.tsv=.clocks.tsv)
	mv $@.new $@

sram-margin: $(SRAM_MARGIN)/base.tsv
	@column -t -s "$$(printf '\t')" $<
	@column -t -s "$$(printf '\t')" $(<:.tsv=.clocks.tsv)

sram-margin-eco: $(SRAM_MARGIN)/eco.tsv
	@column -t -s "$$(printf '\t')" $<
	@column -t -s "$$(printf '\t')" $(<:.tsv=.clocks.tsv)

# With the SRAM read arcs disabled no path leaves a macro, and the report must refuse to run. With one clk0 gate
# taking 0.6 ns, hold into that macro misses the bar, which the report must name.
sram-margin-bad: $(B)/final.odb $(B)/spef/final.max.spef $(SRAM_DERATES)
	@if (SRAM_MARGIN_CASE=tests/cases/sram_margin_faults.tcl $(call sram_margin_run,bad,$(B),$(SDC_FUNC))) > /dev/null; then \
		echo "sram-margin-bad: the report ran without paths out of the macros"; exit 1; fi
	@grep -q "no timed path in out_of_macros slow setup" $(SRAM_MARGIN)/bad.log || { tail -n 5 $(SRAM_MARGIN)/bad.log; \
		echo "sram-margin-bad: FAILED, the report did not name the empty group"; exit 1; }
	@rm -f $(SRAM_MARGIN)/bad.tsv.new $(SRAM_MARGIN)/bad.clocks.tsv.new
	@echo "sram-margin-bad: the report refused the layout without read paths"
	@if (SRAM_MARGIN_CASE=tests/cases/sram_margin_late_clk0.tcl $(call sram_margin_run,bad,$(B),$(SDC_FUNC))) > /dev/null; then \
		echo "sram-margin-bad: the report passed a clk0 gate of 0.6 ns"; exit 1; fi
	@grep -q "hold into the macros at ff of .* under 0.05 ns" $(SRAM_MARGIN)/bad.log || { tail -n 5 $(SRAM_MARGIN)/bad.log; \
		echo "sram-margin-bad: FAILED, the report did not name the hold miss"; exit 1; }
	@rm -f $(SRAM_MARGIN)/bad.tsv.new $(SRAM_MARGIN)/bad.clocks.tsv.new
	@echo "sram-margin-bad: the report refused the layout with a late clk0"
