# Synthesis and layout of cfpd
include tools/tools.mk

TOP ?= cfpd
DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

FLOW_BUILD ?= build/hs
RTL_FILES ?= $(DESIGN_FILES)
export TOP FLOW_BUILD RTL_FILES

# Kit views; the SRAM views are run-time copies under the build folder
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
VIEWS = $(FLOW_BUILD)/views
export PLATFORM_DIR
export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export LIB_SLOW = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export LIB_FAST = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export LIB_TYPICAL = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
export RCX_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
export SRAM_LEF = $(VIEWS)/$(SRAM).lef
export SRAM_LIB = $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib
export SDC_FUNC = constraints/cfpd_func.sdc
export SDC_SHIFT = constraints/cfpd_shift.sdc
export SIGNOFF_SDC_DIR = /opt/signoff
export NETLIST = $(FLOW_BUILD)/synth/$(TOP).v

B = $(FLOW_BUILD)
# Folder of the revision, which the files included below share
ECO = build/eco_hs
LAYOUT_COMMON = flow/cells.tcl flow/settings.tcl flow/lib.tcl flow/setup.tcl $(wildcard $(FLOW_HOOKS)/*.tcl) $(SDC_FUNC)

.PHONY: endpoint-groups timing clock-report all synth floorplan place clock route final gds views picture ci-flow check-floorplan check-floorplan-bad layout-script clean-flow FORCE
all: place

# A stage runs again only when the content of its inputs changes
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SRAM views
# The SRAM Liberty limits address and mask slew to 0.04 ns, which no cell meets; the constraints set a limit of their own.
$(SRAM_LIB): $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# The SRAM LEF has no antenna figures, so each input pin gets a gate area for antenna repair.
$(SRAM_LEF): $(SRAM_DIR)/lef/$(SRAM).lef
	@mkdir -p $(dir $@)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# Synthesis
$(B)/synth.sum: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl flow/cells.tcl $(SRAM_LIB) FORCE
	$(content_stamp)

$(NETLIST): $(B)/synth.sum
	@mkdir -p $(B)/synth
	$(call synthesize,$(B)/synth)

synth: $(NETLIST)

# Floorplan, power grid and scan flops
$(B)/floorplan.sum: flow/floorplan.tcl $(LAYOUT_COMMON) $(NETLIST) $(SRAM_LEF) FORCE
	$(content_stamp)

$(B)/floorplan.odb: $(B)/floorplan.sum
	@mkdir -p $(B)/logs $(B)/reports
	$(call layout,$(B)/logs/floorplan.log,flow/floorplan.tcl)

$(B)/grid.sum: flow/grid.tcl $(LAYOUT_COMMON) $(B)/floorplan.odb FORCE
	$(content_stamp)

$(B)/grid.odb: $(B)/grid.sum
	$(call layout,$(B)/logs/grid.log,flow/grid.tcl)

$(B)/scan.sum: flow/scan_swap.tcl $(LAYOUT_COMMON) $(B)/grid.odb FORCE
	$(content_stamp)

$(B)/scan.odb: $(B)/scan.sum
	$(call layout,$(B)/logs/scan.log,flow/scan_swap.tcl)

floorplan: $(B)/scan.odb

# Placement
$(B)/global.sum: flow/global_place.tcl flow/coherence_region.tcl flow/sram_interface.tcl flow/scan_stitch.tcl $(LAYOUT_COMMON) $(B)/scan.odb FORCE
	$(content_stamp)

$(B)/global.odb: $(B)/global.sum
	$(call layout,$(B)/logs/global.log,flow/global_place.tcl)

$(B)/placed.sum: flow/detail_place.tcl $(LAYOUT_COMMON) $(B)/global.odb FORCE
	$(content_stamp)

$(B)/placed.odb: $(B)/placed.sum
	$(call layout,$(B)/logs/placed.log,flow/detail_place.tcl)

place: $(B)/placed.odb

# Slow-corner setup slack of each endpoint of a placed stage, counted by register group
ENDPOINT_STAGE ?= placed
ENDPOINT_SLACK_MAX ?= 1.0
export ENDPOINT_SLACK_MAX
$(B)/reports/%.endpoints_slow.tsv: $(B)/%.odb flow/placed_endpoints.tcl $(LAYOUT_COMMON)
	@mkdir -p $(B)/reports
	ENDPOINT_STAGE=$* ENDPOINT_OUT=$@ $(call layout,$(B)/logs/endpoints_$*.log,flow/placed_endpoints.tcl)

endpoint-groups: $(B)/reports/$(ENDPOINT_STAGE).endpoints_slow.tsv scripts/endpoint_groups.py
	python3 scripts/endpoint_groups.py $<

# Clock trees
$(B)/clock.sum: flow/clock.tcl $(LAYOUT_COMMON) $(B)/placed.odb FORCE
	$(content_stamp)

$(B)/clock.odb: $(B)/clock.sum
	$(call layout,$(B)/logs/clock.log,flow/clock.tcl)

clock: $(B)/clock.odb

# Routing
$(B)/global_route.sum: flow/global_route.tcl $(LAYOUT_COMMON) $(B)/clock.odb FORCE
	$(content_stamp)

$(B)/global_route.odb: $(B)/global_route.sum
	$(call layout,$(B)/logs/global_route.log,flow/global_route.tcl)

$(B)/routed.sum: flow/detail_route.tcl $(LAYOUT_COMMON) $(B)/global_route.odb FORCE
	$(content_stamp)

$(B)/routed.odb: $(B)/routed.sum
	$(call layout,$(B)/logs/routed.log,flow/detail_route.tcl)

# Repair on extracted wires
$(B)/repaired.sum: flow/route_repair.tcl $(LAYOUT_COMMON) $(B)/routed.odb FORCE
	$(content_stamp)

$(B)/repaired.odb: $(B)/repaired.sum
	$(call layout,$(B)/logs/repaired.log,flow/route_repair.tcl)

route: $(B)/repaired.odb

# Antennas as sign-off counts them: OpenROAD's check on a routed stage lists each violated pin
antenna_check = mkdir -p $(B)/reports $(B)/logs && ANTENNA_STAGE=$(1) openroad -threads $(THREADS) -no_splash -exit \
	-log $(B)/logs/antenna_check_$(1).log flow/antenna_check.tcl > /dev/null || { tail -n 20 $(B)/logs/antenna_check_$(1).log; exit 1; }

$(B)/reports/repaired.antenna.tsv: $(B)/repaired.odb flow/antenna_check.tcl
	@$(call antenna_check,repaired)

# Diodes at those pins, routed again; the stage fails if the check still finds one
$(B)/antenna.sum: flow/antenna_repair.tcl $(LAYOUT_COMMON) $(B)/repaired.odb $(B)/reports/repaired.antenna.tsv FORCE
	$(content_stamp)

$(B)/antenna.odb: $(B)/antenna.sum flow/antenna_check.tcl
	$(call layout,$(B)/logs/antenna.log,flow/antenna_repair.tcl)
	@$(call antenna_check,antenna)
	@if [ -s $(B)/reports/antenna.antenna.tsv ]; then cat $(B)/reports/antenna.antenna.tsv; \
		echo "antenna: violations remain after the repair"; mv $@ $@.failed; exit 1; fi

# Fillers and the final database
$(B)/final.sum: flow/final.tcl $(LAYOUT_COMMON) $(B)/antenna.odb FORCE
	$(content_stamp)

$(B)/final.odb: $(B)/final.sum
	$(call layout,$(B)/logs/final.log,flow/final.tcl)

final: $(B)/final.odb

# Parasitics of a routed stage at each corner, extracted with the kit's rules and via resistances as sign-off extracts them.
# The layout tool's own extraction read about a fifth more capacitance on short nets, and setup up to 0.13 ns worse.
$(B)/spef/%.max.spef: $(B)/%.odb flow/extract.tcl
	@mkdir -p $(B)/spef $(B)/logs
	EXTRACT_STAGE=$* openroad -threads $(THREADS) -no_splash -exit -log $(B)/logs/extract_$*.log flow/extract.tcl > /dev/null || \
		{ tail -n 20 $(B)/logs/extract_$*.log; exit 1; }

# Timing of the final layout on those parasitics: reports and the slack at every endpoint
TIMING_STAGE ?= final
TIMING_OUT = $(B)/reports/$(TIMING_STAGE).endpoints.tsv
export TIMING_STAGE TIMING_OUT
# Each mode and corner is timed in a session of its own, as sign-off times them.
TIMING_SESSIONS = func_slow func_fast shift_slow shift_fast
time_sessions = $(foreach session,$(TIMING_SESSIONS),TIMING_MODE=$(firstword $(subst _, ,$(session))) \
	TIMING_CORNER=$(lastword $(subst _, ,$(session))) TIMING_OUT=$(1).$(session) $(2) \
	$(call layout,$(3)_$(session).log,flow/timing.tcl) &&) cat $(foreach session,$(TIMING_SESSIONS),$(1).$(session)) > $(1) && \
	rm $(foreach session,$(TIMING_SESSIONS),$(1).$(session))
$(TIMING_OUT): $(B)/$(TIMING_STAGE).odb $(B)/spef/$(TIMING_STAGE).max.spef flow/timing.tcl $(LAYOUT_COMMON)
	$(call time_sessions,$@,,$(B)/logs/timing_$(TIMING_STAGE))

timing: $(TIMING_OUT)

# Clock trees of a routed stage as built: sinks, levels, cells, insertion delay, skew, slew and pulse width at ss and ff
CLOCK_STAGE ?= final
export CLOCK_STAGE
clock-report: $(B)/$(CLOCK_STAGE).odb $(B)/spef/$(CLOCK_STAGE).max.spef flow/clock_report.tcl
	$(call layout,$(B)/logs/clock_report_$(CLOCK_STAGE).log,flow/clock_report.tcl)

# Hand-off views: GDS, DEF, netlist, LEF abstract, constraints, and Liberty and SPEF for each corner
HANDOFF = $(B)/final
export HANDOFF
CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
CORNERS = slow typical fast

$(HANDOFF)/$(TOP).gds: $(B)/final.odb flow/gds.py
	@mkdir -p $(HANDOFF)
	$(PYTHON_EXE) flow/gds.py $(B)/final.def $(PLATFORM_DIR)/sky130hd.lyt $@.new $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) -- $(CELL_GDS) $(SRAM_GDS) > $(B)/logs/gds.log
	mv $@.new $@

gds: $(HANDOFF)/$(TOP).gds

$(HANDOFF)/$(TOP).lef: $(B)/final.odb flow/views.tcl $(SDC_FUNC) $(SDC_SHIFT) $(HANDOFF)/$(TOP)_slow.lib
	@mkdir -p $(HANDOFF)
	$(call layout,$(B)/logs/views.log,flow/views.tcl)

# The Liberty views are timed without the port drivers and derates of the constraints.
$(HANDOFF)/$(TOP)_views.sdc: $(SDC_FUNC)
	@mkdir -p $(HANDOFF)
	sed -e '/^set_driving_cell/d' -e '/^set_timing_derate/d' $< > $@

$(HANDOFF)/$(TOP)_%.lib: $(B)/final.odb $(B)/spef/final.max.spef flow/views_corner.tcl $(HANDOFF)/$(TOP)_views.sdc
	VIEW_CORNER=$* VIEW_SDC=$(HANDOFF)/$(TOP)_views.sdc $(call layout,$(B)/logs/views_$*.log,flow/views_corner.tcl)

views: gds timing $(HANDOFF)/$(TOP).lef $(foreach corner,$(CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)

clean-flow:
	rm -rf $(B)/synth $(B)/logs $(B)/reports $(B)/final $(B)/*.odb $(B)/*.def $(B)/*.sum

# Picture of the placed layout
PYTHON_EXE ?= python3
PICTURE_WIDTH ?= 1200
runs/cfpd_placed.png: $(B)/placed.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(B)/placed.def $@ $(PICTURE_WIDTH) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) > $(B)/logs/picture.log

runs/cfpd_routed.png: $(B)/final.odb flow/picture_routed.py
	$(PYTHON_EXE) flow/picture_routed.py $(B)/final.def $(PLATFORM_DIR)/sky130hd.lyt $@ $(PICTURE_WIDTH) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) > $(B)/logs/picture_routed.log

picture: runs/cfpd_placed.png runs/cfpd_routed.png

# Checks
define run_check
	@mkdir -p $(B)/logs
	@$(3) $(call layout_check,$(1),$(2))
endef

CHECK_STAGE ?= placed
CHECK_CASE ?=
export CHECK_STAGE CHECK_CASE

check-floorplan: $(B)/$(CHECK_STAGE).odb
	$(call run_check,$(B)/logs/check_floorplan.log,flow/check_floorplan.tcl)

# The check must find each fault planted by the case
check-floorplan-bad: $(B)/placed.odb
	@if $(MAKE) --no-print-directory check-floorplan CHECK_STAGE=placed CHECK_CASE=tests/cases/floorplan_faults.tcl; then \
		echo "check-floorplan-bad: the faulty floorplan passed"; exit 1; fi
	@for fault in "orientation FAILED: u_ens1" "pins FAILED: smp_valid" "chains FAILED: chain 3" "coherence FAILED: u_output.coh_valid"; do \
		grep -q "$$fault" $(B)/logs/check_floorplan.log || { echo "check-floorplan-bad: missed '$$fault'"; exit 1; }; done
	@echo "check-floorplan-bad: the check found every planted fault"

# CI: the flow through global placement, held to its constraints in both modes; then the legal placement, held to the
# floorplan and scan targets
ci-flow: $(B)/global.odb $(B)/placed.odb
	$(call run_check,$(B)/logs/check_func.log,flow/check_flow.tcl,CHECK_STAGE=global CHECK_SDC=$(SDC_FUNC))
	$(call run_check,$(B)/logs/check_shift.log,flow/check_flow.tcl,CHECK_STAGE=global CHECK_SDC=$(SDC_SHIFT))
	$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=placed

# Any layout script in the flow's environment, for debugging: make layout-script SCRIPT=file.tcl
layout-script:
	@mkdir -p $(B)/logs
	$(call layout,$(B)/logs/script.log,$(SCRIPT))

include ci.mk
include tools/checks.mk
include eco.mk
include mutants.mk
include sram.mk
include sram_clock.mk
include latency.mk
include sensitive.mk
include layouts.mk
