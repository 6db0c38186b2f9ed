# Equivalence of the revision's final netlist with the RTL and with the base's final netlist

ECO_EQUIV_THREADS ?= 4

.PHONY: eco-equiv eco-equiv-rtl eco-equiv-base eco-equiv-base-bad

# Netlists of a step without taps and fillers, as the hand-off netlist is written
.PRECIOUS: $(ECO)/netlist/%.v
$(ECO)/netlist/%.v: $(ECO)/%.odb eco/netlist.tcl
	@mkdir -p $(dir $@)
	@FLOW_BUILD=$(ECO) NETLIST_STAGE=$* NETLIST_OUT=$@ $(call layout,$(ECO)/netlist/$*.log,eco/netlist.tcl)

eco-equiv: eco-equiv-rtl eco-equiv-base

# The revision against the RTL, by the base's proof; its synthesis and SRAM view are taken as they stand
eco-equiv-rtl: $(ECO)/netlist/final.v
	@$(MAKE) --no-print-directory check-equiv -o $(NETLIST) -o $(SRAM_LIB) EQUIV_NETLIST=$(ECO)/netlist/final.v \
		CHECKS_BUILD=$(ECO)/checks EQUIV_THREADS=$(ECO_EQUIV_THREADS)

# The revision against the base, register by register from any common state, scan included
define eco_equiv_job
input_paths:
  - 'in/base.v'
  - 'in/cfpd.v'
verilog_design1_top: 'cfpd'
verilog_design2_top: 'cfpd'
liberty_files: ['in/cells.lib', 'in/sram.lib']
registers: paired
mode: strict
clock: ['clk', 'ring_clk']
control_rule: off
budget_wall_s: $(EQUIV_BUDGET_S)
threads: $(ECO_EQUIV_THREADS)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
export eco_equiv_job

# eqcheck refuses a path through a symbolic link and inputs in its working folder, as in the base's proof.
# Arguments: the revision's netlist, build folder; the exit status of eqcheck goes to the file status
eco_equiv = rm -rf $(2) && mkdir -p $(2)/in && cp $(ECO)/netlist/base.v $(2)/in/base.v && cp $(1) $(2)/in/cfpd.v \
	&& cp $(LIB_SLOW) $(2)/in/cells.lib && cp $(SRAM_LIB) $(2)/in/sram.lib \
	&& printf '%s\n' "$$eco_equiv_job" > $(2)/job.yaml \
	&& cd $$(realpath $(2)) && { eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > status; \
		grep -E 'Verdict|diagnosis' eqcheck.out | cut -c 1-300 | head -n 20; test "$$(cat status)" = 0; }

ECO_EQUIV = $(ECO)/checks/equiv_base
eco-equiv-base: $(ECO)/netlist/base.v $(ECO)/netlist/final.v $(SRAM_LIB)
	@if ($(call eco_equiv,$(ECO)/netlist/final.v,$(ECO_EQUIV))); then \
		echo "eco-equiv-base: the revision is equivalent to the base"; \
	else echo "eco-equiv-base: FAILED, see $(ECO_EQUIV)/eqcheck.out"; exit 1; fi

# The case turns one NAND gate of the revision into a NOR gate, which must be found as a difference (exit 1)
eco-equiv-base-bad: $(ECO)/netlist/base.v $(ECO)/netlist/final.v $(SRAM_LIB)
	@rm -rf $(ECO_EQUIV)_bad_netlist && mkdir -p $(ECO_EQUIV)_bad_netlist
	@sed -f tests/cases/checks/equiv_changed_gate.sed $(ECO)/netlist/final.v > $(ECO_EQUIV)_bad_netlist/cfpd.v
	@if cmp -s $(ECO)/netlist/final.v $(ECO_EQUIV)_bad_netlist/cfpd.v; then echo "eco-equiv-base-bad: the case changed nothing"; exit 1; fi
	@if ($(call eco_equiv,$(ECO_EQUIV)_bad_netlist/cfpd.v,$(ECO_EQUIV)_bad)); then \
		echo "eco-equiv-base-bad: FAILED, the changed gate passed"; exit 1; fi
	@test "$$(cat $(ECO_EQUIV)_bad/status 2>/dev/null)" = 1 || { \
		echo "eco-equiv-base-bad: FAILED, eqcheck ended without a difference"; exit 1; }
	@echo "eco-equiv-base-bad: the check found the changed gate"
