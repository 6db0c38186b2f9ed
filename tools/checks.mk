# Command lines of the project's own checks, and of the planted faults that each check must find

CHECKS_BUILD ?= build/checks
NETLIST_STAGE ?= placed
SIM_THREADS ?= 4
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL = tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv

.PHONY: checks checks-bad check-xprop check-xprop-bad check-scan check-scan-bad check-equiv check-equiv-bad

checks: check-xprop check-scan check-equiv
checks-bad: check-xprop-bad check-scan-bad check-equiv-bad

# Netlist of a saved layout step
$(CHECKS_BUILD)/netlist/%.v: $(B)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	@STAGE_DB=$< NETLIST_OUT=$@ $(call layout,$(CHECKS_BUILD)/netlist/$*.log,scripts/write_netlist.tcl)

# A bench with the kit's cell models and the SRAM model, without timing. It passes on exit 0 with the bench's pass
# line. Arguments: bench top, sources and plusargs, log, pass line, lines of the log to show
simulate = poppy sim --top $(1) --threads $(SIM_THREADS) -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
	-v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODEL) $(2) > $(3) 2>&1; \
	status=$$?; grep -E '^(ERROR|$(5))' $(3) | head -n 40; \
	test $$status -eq 0 && grep -qx '$(4)' $(3)

# Four-state reset check on the RTL, or on XPROP_NETLIST when it is set
# Arguments: sources, build folder
XPROP_NETLIST ?=
XPROP_CASE ?= tests/cases/passthrough
xprop = mkdir -p $(2) && $(call simulate,cfpd_xprop_tb,$(1) scripts/cfpd_xprop_tb.sv +case=$(XPROP_CASE),$(2)/xprop.log,XPROP PASS,xprop:|XPROP)

check-xprop: $(XPROP_NETLIST)
	@if $(call xprop,$(if $(XPROP_NETLIST),-DNETLIST $(XPROP_NETLIST),$(RTL_FILES)),$(CHECKS_BUILD)/xprop); \
	then echo "check-xprop: passed on $(or $(XPROP_NETLIST),the RTL)"; \
	else echo "check-xprop: FAILED on $(or $(XPROP_NETLIST),the RTL), see $(CHECKS_BUILD)/xprop/xprop.log"; exit 1; fi

# The case takes coh_valid out of the reset
XPROP_BAD = $(CHECKS_BUILD)/xprop_bad

check-xprop-bad:
	@rm -rf $(XPROP_BAD) && mkdir -p $(XPROP_BAD)/rtl && cp $(RTL_FILES) $(XPROP_BAD)/rtl/
	@sed -i -f tests/cases/checks/xprop_unreset.sed $(XPROP_BAD)/rtl/cfpd_output.sv
	@if cmp -s rtl/cfpd_output.sv $(XPROP_BAD)/rtl/cfpd_output.sv; then \
		echo "check-xprop-bad: the case changed nothing"; exit 1; fi
	@if $(call xprop,$(addprefix $(XPROP_BAD)/rtl/,$(notdir $(RTL_FILES))),$(XPROP_BAD)); then \
		echo "check-xprop-bad: FAILED, the unreset coh_valid passed"; exit 1; fi
	@grep -q '^xprop: coh_valid is x' $(XPROP_BAD)/xprop.log || { \
		echo "check-xprop-bad: FAILED, the check stopped without seeing coh_valid unknown"; exit 1; }
	@echo "check-xprop-bad: the check found the unknown coh_valid"

# Scan shift through every chain of a stitched netlist
# Arguments: netlist, build folder
SCAN_NETLIST ?= $(CHECKS_BUILD)/netlist/$(NETLIST_STAGE).v
scan = mkdir -p $(2) && python3 scripts/scan_chains.py $(1) $(2)/lengths.hex --liberty $(LIB_SLOW) --liberty $(SRAM_LIB) \
	&& $(call simulate,cfpd_scan_tb,$(1) scripts/cfpd_scan_tb.sv +lengths=$(2)/lengths.hex,$(2)/scan.log,SCAN PASS,scan:|SCAN)

check-scan: $(SCAN_NETLIST) $(SRAM_LIB)
	@if $(call scan,$(SCAN_NETLIST),$(CHECKS_BUILD)/scan); then echo "check-scan: passed on $(SCAN_NETLIST)"; \
	else echo "check-scan: FAILED on $(SCAN_NETLIST), see $(CHECKS_BUILD)/scan/scan.log"; exit 1; fi

# The case moves the start of chain 3 onto scan_in[2]
SCAN_BAD = $(CHECKS_BUILD)/scan_bad

check-scan-bad: $(SCAN_NETLIST) $(SRAM_LIB)
	@rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	@sed -f tests/cases/checks/scan_broken_chain.sed $(SCAN_NETLIST) > $(SCAN_BAD)/cfpd.v
	@if cmp -s $(SCAN_NETLIST) $(SCAN_BAD)/cfpd.v; then echo "check-scan-bad: the case changed nothing"; exit 1; fi
	@if $(call scan,$(SCAN_BAD)/cfpd.v,$(SCAN_BAD)); then echo "check-scan-bad: FAILED, the broken chain passed"; exit 1; fi
	@grep -q 'chain 3 does not shift' $(SCAN_BAD)/scan.log || { \
		echo "check-scan-bad: FAILED, the check stopped without finding chain 3 broken"; exit 1; }
	@echo "check-scan-bad: the check found the broken chain"

# Equivalence of the stitched netlist with the RTL in functional mode, scan outputs left out
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in the real folder
# with every input copied one folder below. The reference holds x where the RTL reads past the end of an array (the
# findings list them), so the job lets an x of the reference take any value.
EQUIV_NETLIST ?= $(CHECKS_BUILD)/netlist/$(NETLIST_STAGE).v
EQUIV_BUDGET_S ?= 600
EQUIV_THREADS ?= 8

define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/cfpd.v', 'in/ref.v.boxes']
verilog_design1_top: 'cfpd'
verilog_design2_top: 'cfpd'
liberty_files: ['in/cells.lib', 'in/sram.lib']
mode: replace
coarse_cells: true
golden_x: dont_care
clock: ['clk', 'ring_clk']
control_rule: off
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 8
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: $(EQUIV_BUDGET_S)
threads: $(EQUIV_THREADS)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
export equiv_job

# Arguments: netlist, build folder; the exit status of eqcheck goes to the file status
equiv = rm -rf $(2) && mkdir -p $(2)/in \
	&& { gatesyn ref --top $(TOP) --lib $(LIB_SLOW) --lib $(SRAM_LIB) --remove-port scan_out \
		--findings $(2)/in/findings.txt -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1 \
		|| { tail -n 20 $(2)/ref.log; false; }; } \
	&& python3 scripts/remove_ports.py $(1) $(2)/in/cfpd.v scan_out \
	&& cp $(LIB_SLOW) $(2)/in/cells.lib && cp $(SRAM_LIB) $(2)/in/sram.lib \
	&& cp -r $(dir $(NETLIST))stages $(2)/in/stages \
	&& printf '%s\n' "$$equiv_job" > $(2)/job.yaml \
	&& cd $$(realpath $(2)) && { eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > status; \
		grep -E 'Verdict|diagnosis' eqcheck.out | cut -c 1-300 | head -n 20; test "$$(cat status)" = 0; }

check-equiv: $(EQUIV_NETLIST) $(NETLIST) $(SRAM_LIB)
	@if ($(call equiv,$(EQUIV_NETLIST),$(CHECKS_BUILD)/equiv)); then \
		echo "check-equiv: $(EQUIV_NETLIST) is equivalent to the RTL"; \
	else echo "check-equiv: FAILED on $(EQUIV_NETLIST), see $(CHECKS_BUILD)/equiv/eqcheck.out"; exit 1; fi

# Each case turns one gate of the netlist into a NOR gate, which must be found as a difference (exit 1): the first
# NAND of the register ring, and the ingest NAND that puts beat_count[0] on address bit 4 of u_ens0 to u_ens3. Both
# cases run, and the target fails at the end if either passed or ended undecided.
# Arguments: case, sed script
EQUIV_BAD = $(CHECKS_BUILD)/equiv_bad
equiv_bad = if ! { rm -rf $(EQUIV_BAD)_$(1)_netlist && mkdir -p $(EQUIV_BAD)_$(1)_netlist \
		&& sed -f $(2) $(EQUIV_NETLIST) > $(EQUIV_BAD)_$(1)_netlist/cfpd.v; }; then \
		echo "check-equiv-bad: FAILED, the $(1) case could not be applied"; failed=1; \
	elif cmp -s $(EQUIV_NETLIST) $(EQUIV_BAD)_$(1)_netlist/cfpd.v; then \
		echo "check-equiv-bad: the $(1) case changed nothing"; failed=1; \
	elif ($(call equiv,$(EQUIV_BAD)_$(1)_netlist/cfpd.v,$(EQUIV_BAD)_$(1))); then \
		echo "check-equiv-bad: FAILED, the changed $(1) gate passed"; failed=1; \
	elif test "$$(cat $(EQUIV_BAD)_$(1)/status 2>/dev/null)" != 1; then \
		echo "check-equiv-bad: FAILED, eqcheck ended without a difference in the $(1) case"; failed=1; \
	else echo "check-equiv-bad: the check found the changed $(1) gate"; fi

check-equiv-bad: $(EQUIV_NETLIST) $(NETLIST) $(SRAM_LIB)
	@failed=0; \
	$(call equiv_bad,ring,tests/cases/checks/equiv_changed_gate.sed); \
	$(call equiv_bad,datapath,tests/cases/checks/equiv_changed_datapath_gate.sed); \
	test $$failed = 0

# Locked bench on the RTL with the SRAM clock rule bound into every SRAM wrapper, assertions on. A run passes on exit 0
# with BENCH PASS as the bench's last line and no error, since the simulator prints its own warnings after the bench.
# Arguments: RTL sources, plusargs, log
SRAM_CLOCK_RULE = rtl/checks/sram_clock_rule.sv
BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
sram_clock_bench = poppy sim --top $(BENCH_TOP) --threads $(SIM_THREADS) -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
	-v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODEL) $(1) $(SRAM_CLOCK_RULE) \
	$(BENCH_FILES) $(2) +period_ns=$(BENCH_PERIOD_NS) > $(3) 2>&1; \
	status=$$?; test $$status -eq 0 && test "$$(grep -v '^poppy:' $(3) | tail -n 1)" = "BENCH PASS" \
	&& ! grep -q '^ERROR' $(3)

# Locked bench on the RTL with the latency probe bound into cfpd, assertions on, passing as above
# Arguments: RTL sources and the probe, plusargs, log
latency_bench = poppy sim --top $(BENCH_TOP) --threads $(SIM_THREADS) -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
	-v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODEL) $(1) \
	$(BENCH_FILES) $(2) +period_ns=$(BENCH_PERIOD_NS) > $(3) 2>&1; \
	status=$$?; test $$status -eq 0 && test "$$(grep -v '^poppy:' $(3) | tail -n 1)" = "BENCH PASS" \
	&& ! grep -q '^ERROR' $(3)

# First errors of a bench log
sram_clock_errors = grep -A1 '^ERROR' $(1) | head -n 6
