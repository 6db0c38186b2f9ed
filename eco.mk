# Revision of cfpd with the coherence port on the north edge, made by a script on the routed base database

ECO ?= build/eco_hs
ECO_SDC_FUNC = eco/cfpd_eco_func.sdc
ECO_SDC_SHIFT = eco/cfpd_eco_shift.sdc
ECO_HANDOFF = $(ECO)/final
ECO_COMMON = eco/settings.tcl eco/lib.tcl $(ECO_SDC_FUNC) $(ECO_SDC_SHIFT) $(SDC_SHIFT) $(LAYOUT_COMMON)

.PHONY: eco-timing-signoff-ports eco-final eco-views eco-check-timing eco-timing eco-check eco-check-bad eco-count eco-picture

# A step of the revision runs a script in the revision's folder with its constraints.
# Arguments: log name, script, further variables of the environment
ECO_TIMING_ENV = FLOW_BUILD=$(ECO) SDC_FUNC=$(ECO_SDC_FUNC) SDC_SHIFT=$(ECO_SDC_SHIFT)
eco_step = mkdir -p $(ECO)/logs $(ECO)/reports && FLOW_BUILD=$(ECO) SDC_FUNC=$(ECO_SDC_FUNC) SDC_SHIFT=$(ECO_SDC_SHIFT) $(3) \
	$(call layout,$(ECO)/logs/$(1).log,$(2))

# The base's final layout is the start; the revision never writes to it.
$(ECO)/base.odb: $(B)/final.odb
	@mkdir -p $(ECO)
	ln -sf $(abspath $(B)/final.def) $(ECO)/base.def
	ln -sf $(abspath $<) $@

# Pins, port buffers, repair of the changed nets and global routes, then detailed routes, antennas and fillers
$(ECO)/global_route.odb: $(ECO)/base.odb eco/pins.tcl $(ECO_COMMON)
	@$(call eco_step,pins,eco/pins.tcl)

$(ECO)/routed.odb: $(ECO)/global_route.odb eco/route.tcl $(ECO_COMMON)
	@$(call eco_step,route,eco/route.tcl)

# Antennas as sign-off counts them: OpenROAD's check on a routed step lists each violated pin, and the step with the
# diodes fails if the check still finds one.
eco_antenna_check = mkdir -p $(ECO)/reports $(ECO)/logs && ANTENNA_STAGE=$(1) FLOW_BUILD=$(ECO) openroad -threads $(THREADS) \
	-no_splash -exit -log $(ECO)/logs/antenna_check_$(1).log flow/antenna_check.tcl > /dev/null \
	|| { tail -n 20 $(ECO)/logs/antenna_check_$(1).log; exit 1; }

$(ECO)/reports/routed.antenna.tsv: $(ECO)/routed.odb flow/antenna_check.tcl
	@$(call eco_antenna_check,routed)

$(ECO)/antenna.odb: $(ECO)/routed.odb $(ECO)/reports/routed.antenna.tsv eco/antenna.tcl $(ECO_COMMON)
	@$(call eco_step,antenna,eco/antenna.tcl)
	@$(call eco_antenna_check,antenna)
	@if [ -s $(ECO)/reports/antenna.antenna.tsv ]; then cat $(ECO)/reports/antenna.antenna.tsv; \
		echo "antenna: violations remain after the repair"; mv $@ $@.failed; exit 1; fi

$(ECO)/final.odb: $(ECO)/antenna.odb eco/final.tcl $(ECO_COMMON)
	@$(call eco_step,final,eco/final.tcl)

eco-final: $(ECO)/final.odb

# Parasitics of a step at the slow, typical and fast corners, by the flow's extraction
$(ECO)/spef/%.max.spef: $(ECO)/%.odb flow/extract.tcl
	@mkdir -p $(ECO)/spef $(ECO)/logs
	EXTRACT_STAGE=$* FLOW_BUILD=$(ECO) openroad -threads $(THREADS) -no_splash -exit -log $(ECO)/logs/extract_$*.log \
		flow/extract.tcl > /dev/null || { tail -n 20 $(ECO)/logs/extract_$*.log; exit 1; }

.PRECIOUS: $(ECO)/spef/%.max.spef

# Timing of the moved interface at the revision's budgets, on the base and on the revision
$(ECO)/reports/%.interface.txt: $(ECO)/%.odb $(ECO)/spef/%.max.spef eco/timing.tcl $(ECO_COMMON)
	@$(call eco_step,timing_$*,eco/timing.tcl,ECO_STAGE=$*)

eco-timing: $(ECO)/reports/base.interface.txt $(ECO)/reports/final.interface.txt
	@grep -h -e '^slack' -e '^interface' $^

# Hand-off views, as the base's
$(ECO_HANDOFF)/$(TOP).gds: $(ECO)/final.odb flow/gds.py
	@mkdir -p $(ECO_HANDOFF)
	$(PYTHON_EXE) flow/gds.py $(ECO)/final.def $(PLATFORM_DIR)/sky130hd.lyt $@.new $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
		-- $(CELL_GDS) $(SRAM_GDS) > $(ECO)/logs/gds.log
	mv $@.new $@

# The Liberty views are timed without the port drivers and derates, at the revision's budgets.
$(ECO_HANDOFF)/$(TOP)_views.sdc: $(SDC_FUNC) $(ECO_SDC_FUNC) eco/settings.tcl
	@mkdir -p $(ECO_HANDOFF)
	{ sed -e '/^set_driving_cell/d' -e '/^set_timing_derate/d' $(SDC_FUNC); grep -E '^set [a-z_]+_budget ' eco/settings.tcl; \
		sed -e '/^source /d' $(ECO_SDC_FUNC); } > $@

$(ECO_HANDOFF)/$(TOP)_%.lib: $(ECO)/final.odb $(ECO)/spef/final.max.spef flow/views_corner.tcl $(ECO_HANDOFF)/$(TOP)_views.sdc
	@$(call eco_step,views_$*,flow/views_corner.tcl,HANDOFF=$(ECO_HANDOFF) VIEW_CORNER=$* VIEW_SDC=$(ECO_HANDOFF)/$(TOP)_views.sdc)

$(ECO_HANDOFF)/$(TOP).lef: $(ECO)/final.odb flow/views.tcl $(ECO_SDC_FUNC) $(ECO_SDC_SHIFT) $(ECO_HANDOFF)/$(TOP)_slow.lib
	@$(call eco_step,views,flow/views.tcl,HANDOFF=$(ECO_HANDOFF))

# Timing of the revision's final layout, as the base's: reports and the slack at every endpoint
$(ECO)/reports/final.endpoints.tsv: $(ECO)/final.odb $(ECO)/spef/final.max.spef flow/timing.tcl $(ECO_COMMON)
	@mkdir -p $(ECO)/logs $(ECO)/reports && $(call time_sessions,$@,$(ECO_TIMING_ENV) TIMING_STAGE=final,$(ECO)/logs/timing_final)

# The flow's timer against the revision's sign-off run
ECO_SIGNOFF_TIMING = $(SIGNOFF_OUT)/cfpd_eco_hs/timing
eco-check-timing: $(ECO)/reports/final.endpoints.tsv
	python3 scripts/compare_timing.py $< $(ECO_SIGNOFF_TIMING)

# Diagnosis, as the base's: the revision timed with the port delays that sign-off applied
$(ECO)/reports/final.signoff_ports.endpoints.tsv: $(ECO)/final.odb $(ECO)/spef/final.max.spef flow/timing.tcl $(ECO_COMMON) FORCE
	@$(call time_sessions,$@.slow,$(ECO_TIMING_ENV) TIMING_STAGE=final TIMING_PORTS="$(call timing_ports,$(ECO_SIGNOFF_TIMING),ss_100C_1v60)",$(ECO)/logs/timing_signoff_ports)
	@$(call time_sessions,$@.fast,$(ECO_TIMING_ENV) TIMING_STAGE=final TIMING_PORTS="$(call timing_ports,$(ECO_SIGNOFF_TIMING),ff_n40C_1v95)",$(ECO)/logs/timing_signoff_ports)
	@awk -F'\t' '$$1 ~ /slow$$/' $@.slow > $@ && awk -F'\t' '$$1 ~ /fast$$/' $@.fast >> $@ && rm $@.slow $@.fast

eco-timing-signoff-ports: $(ECO)/reports/final.signoff_ports.endpoints.tsv
	python3 scripts/compare_timing.py --detail $< $(ECO_SIGNOFF_TIMING)

eco-views: $(ECO)/reports/final.endpoints.tsv $(ECO_HANDOFF)/$(TOP).gds $(ECO_HANDOFF)/$(TOP).lef $(foreach corner,$(CORNERS),$(ECO_HANDOFF)/$(TOP)_$(corner).lib)

# Netlist of a saved step of the base without taps and fillers, as the hand-off netlist is written
.PRECIOUS: $(B)/netlist/%.v
$(B)/netlist/%.v: $(B)/%.odb eco/netlist.tcl
	@mkdir -p $(dir $@)
	@FLOW_BUILD=$(B) NETLIST_STAGE=$* NETLIST_OUT=$@ $(call layout,$(B)/netlist/$*.log,eco/netlist.tcl)

# Tables of the base's pins and cells, for the pin check and the change count
$(ECO)/reports/base.pins.tsv $(ECO)/reports/base.cells.tsv &: $(ECO)/base.odb eco/dump.tcl
	@$(call eco_step,dump_base,eco/dump.tcl,DUMP_STAGE=base)

# Pin check: the coherence pins in the written north order, every other pin as in the base
# Arguments: log, case script or nothing
ECO_CHECK_STAGE ?= final
eco_pin_check = (FLOW_BUILD=$(ECO) CHECK_STAGE=$(ECO_CHECK_STAGE) CHECK_CASE=$(2) $(call layout_check,$(1),eco/check_pins.tcl))

eco-check: $(ECO)/$(ECO_CHECK_STAGE).odb $(ECO)/reports/base.pins.tsv eco/check_pins.tcl eco/settings.tcl
	@mkdir -p $(ECO)/logs
	@$(call eco_pin_check,$(ECO)/logs/check_pins.log,)

# The check must find each fault that the case plants. Its findings go to a file of their own, not to the output,
# where they would read as faults of the revision.
ECO_BAD_FINDINGS = $(ECO)/logs/check_pins_bad.findings
eco-check-bad: $(ECO)/$(ECO_CHECK_STAGE).odb $(ECO)/reports/base.pins.tsv eco/check_pins.tcl tests/cases/eco_pin_faults.tcl
	@mkdir -p $(ECO)/logs
	@if $(call eco_pin_check,$(ECO)/logs/check_pins_bad.log,tests/cases/eco_pin_faults.tcl) > $(ECO_BAD_FINDINGS); then \
		cat $(ECO_BAD_FINDINGS); echo "eco-check-bad: the faulty pins passed"; exit 1; fi
	@for fault in "north FAILED: coh_value[3]" "north FAILED: coh_value[4]" "order FAILED: coh_value[4]" "kept FAILED: smp_valid"; do \
		grep -qF "$$fault" $(ECO_BAD_FINDINGS) || { cat $(ECO_BAD_FINDINGS); echo "eco-check-bad: missed '$$fault'"; exit 1; }; done
	@echo "eco-check-bad: as planted, the check found every fault of the case (findings in $(ECO_BAD_FINDINGS))"

# Cells added, moved, resized and removed against the base
$(ECO)/reports/count.txt: $(ECO)/final.odb $(ECO)/reports/base.cells.tsv eco/count.tcl
	@$(call eco_step,count,eco/count.tcl,COUNT_STAGE=final)

eco-count: $(ECO)/reports/count.txt
	@grep '^count:' $<

# Picture of the revision's north-east corner, with the added cells drawn solid
ECO_PICTURE_BOX = 3120,1900,3329.48,2230.4
runs/eco_corner.png: $(ECO)/final.odb eco/picture.py $(ECO)/reports/count.txt
	$(PYTHON_EXE) eco/picture.py $(ECO)/final.def $(PLATFORM_DIR)/sky130hd.lyt $@ $(ECO_PICTURE_BOX) 600 $(ECO)/reports/count.txt \
		$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) > $(ECO)/logs/picture.log 2>&1

eco-picture: runs/eco_corner.png

include tools/eco.mk
