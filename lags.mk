# Release 1.1: the LAGS register, added by a script to the routed layouts of both 1.0 revisions. The main sources hold
# the changed function; eco/lags.patch is the change from 1.0.

LAGS = build/lags
LAGS_RTL = $(DESIGN_FILES)
LAGS_PATCH_NETLIST = $(LAGS)/patch/cfpd_lags_patch.v
export LAGS_PATCH_NETLIST

.PHONY: lags-synth lags-final lags-views FORCE \
	$(foreach name,cfpd_lags cfpd_eco_lags,$(addprefix $(name)-,views check check-bad count check-timing equiv equiv-bad \
		xprop scan sensitive sram-margin changed-paths own-checks))

# Synthesis of the changed RTL, for the proofs and sign-off's equivalence check
LAGS_NETLIST = $(LAGS)/synth/$(TOP).v

$(LAGS)/synth.sum: $(LAGS_RTL) $(SDC_FUNC) tools/synth.tcl flow/cells.tcl $(SRAM_LIB) FORCE
	$(content_stamp)

$(LAGS_NETLIST): $(LAGS)/synth.sum
	@mkdir -p $(LAGS)/synth
	RTL_FILES="$(LAGS_RTL)" $(call synthesize,$(LAGS)/synth)

lags-synth: $(LAGS_NETLIST)

# One layout of release 1.1. Arguments: name, folder, start folder, functional and shift constraints
define lags_layout
$(2)/base.odb: $(3)/final.odb
	@mkdir -p $(2)/reports $(2)/logs
	ln -sf $$(abspath $(3)/final.def) $(2)/base.def
	ln -sf $$(abspath $$<) $$@

# Sensitive nets of the start, which the edit protects. The check fails while any net is over its limit, so only a
# table that the check finished counts.
$(2)/reports/start.sensitive.tsv: $(3)/final.odb $(3)/spef/final.max.spef flow/sensitive_nets.tcl
	@mkdir -p $(2)/reports $(2)/logs
	@rm -f $$@ $$@.new
	@(FLOW_BUILD=$(3) SDC_FUNC=$(4) SDC_SHIFT=$(5) SENSITIVE_LIMIT=$(SENSITIVE_LIMIT) \
		SENSITIVE_LIMIT_HIGH=$(SENSITIVE_LIMIT_HIGH) SENSITIVE_OUT=$$@.new \
		$$(call layout,$(2)/logs/start_sensitive.log,flow/sensitive_nets.tcl)) > /dev/null \
		|| echo "sensitive nets of $(3): over the limit, as expected of a 1.0 layout; the table is kept"
	@grep -q '^check: worst bump' $(2)/logs/start_sensitive.log && ! grep -q 'found FAILED' $(2)/logs/start_sensitive.log \
		|| { tail -n 5 $(2)/logs/start_sensitive.log; echo "sensitive nets of $(3) could not be listed"; exit 1; }
	@mv $$@.new $$@

$(2)/global_route.odb: $(2)/base.odb $(2)/reports/start.sensitive.tsv $(LAGS_PATCH_NETLIST) eco/lags/patch.tcl \
		eco/lags/settings.tcl eco/lib.tcl $(4) $(5) $(LAYOUT_COMMON)
	@$$(call lags_step,$(2),$(4),$(5),patch,eco/lags/patch.tcl,LAGS_SENSITIVE_NETS=$(2)/reports/start.sensitive.tsv \
		SENSITIVE_LIMIT=$(SENSITIVE_LIMIT))

$(2)/reports/patch.txt: $(2)/global_route.odb ;

$(2)/routed.odb: $(2)/global_route.odb eco/route.tcl $(4) $(5) $(LAYOUT_COMMON)
	@$$(call lags_step,$(2),$(4),$(5),route,eco/route.tcl)

$(2)/reports/routed.antenna.tsv: $(2)/routed.odb flow/antenna_check.tcl
	@$$(call lags_antenna_check,$(2),routed)

$(2)/antenna.odb: $(2)/routed.odb $(2)/reports/routed.antenna.tsv eco/antenna.tcl $(4) $(5) $(LAYOUT_COMMON)
	@$$(call lags_step,$(2),$(4),$(5),antenna,eco/antenna.tcl)
	@$$(call lags_antenna_check,$(2),antenna)
	@if [ -s $(2)/reports/antenna.antenna.tsv ]; then cat $(2)/reports/antenna.antenna.tsv; \
		echo "antenna: violations remain after the repair"; mv $$@ $$@.failed; exit 1; fi

$(2)/final.odb: $(2)/antenna.odb eco/final.tcl $(4) $(5) $(LAYOUT_COMMON)
	@$$(call lags_step,$(2),$(4),$(5),final,eco/final.tcl)

$(2)/spef/final.max.spef: $(2)/final.odb flow/extract.tcl
	@mkdir -p $(2)/spef $(2)/logs
	EXTRACT_STAGE=final FLOW_BUILD=$(2) openroad -threads $(THREADS) -no_splash -exit -log $(2)/logs/extract_final.log \
		flow/extract.tcl > /dev/null || { tail -n 20 $(2)/logs/extract_final.log; exit 1; }

$(2)/reports/final.endpoints.tsv: $(2)/final.odb $(2)/spef/final.max.spef flow/timing.tcl $(4) $(5) $(LAYOUT_COMMON)
	@$$(call lags_step,$(2),$(4),$(5),timing_final,flow/timing.tcl,TIMING_STAGE=final TIMING_OUT=$$@)

$(2)/final/$(TOP).gds: $(2)/final.odb flow/gds.py
	@mkdir -p $(2)/final
	$(PYTHON_EXE) flow/gds.py $(2)/final.def $(PLATFORM_DIR)/sky130hd.lyt $$@.new $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
		-- $(CELL_GDS) $(SRAM_GDS) > $(2)/logs/gds.log
	mv $$@.new $$@

$(2)/final/$(TOP)_views.sdc: $(3)/final/$(TOP)_views.sdc
	@mkdir -p $(2)/final
	cp $$< $$@

$(2)/final/$(TOP)_%.lib: $(2)/final.odb $(2)/spef/final.max.spef flow/views_corner.tcl $(2)/final/$(TOP)_views.sdc
	@$$(call lags_step,$(2),$(4),$(5),views_$$*,flow/views_corner.tcl,HANDOFF=$(2)/final VIEW_CORNER=$$* \
		VIEW_SDC=$(2)/final/$(TOP)_views.sdc)

$(2)/final/$(TOP).lef: $(2)/final.odb flow/views.tcl $(4) $(5) $(2)/final/$(TOP)_slow.lib
	@$$(call lags_step,$(2),$(4),$(5),views,flow/views.tcl,HANDOFF=$(2)/final)

$(1)-views: $(2)/reports/final.endpoints.tsv $(2)/final/$(TOP).gds $(2)/final/$(TOP).lef \
	$(foreach corner,$(CORNERS),$(2)/final/$(TOP)_$(corner).lib)

# Tables of the start's pins and cells, for the pin check and the change count
$(2)/reports/base.pins.tsv $(2)/reports/base.cells.tsv &: $(2)/base.odb eco/dump.tcl
	@$$(call lags_step,$(2),$(4),$(5),dump_base,eco/dump.tcl,DUMP_STAGE=base)

$(2)/reports/count.txt: $(2)/final.odb $(2)/reports/base.cells.tsv eco/count.tcl
	@$$(call lags_step,$(2),$(4),$(5),count,eco/count.tcl,COUNT_STAGE=final)

# Worst paths into the changed pins, on the start and on the changed layout
$(2)/reports/changed_paths_start.tsv: $(3)/final.odb $(3)/spef/final.max.spef $(2)/reports/patch.txt eco/lags/timing.tcl
	@$$(call lags_step,$(3),$(4),$(5),changed_paths_$(1),eco/lags/timing.tcl,CHANGED_REPORT=$(2)/reports/patch.txt \
		CHANGED_OUT=$$@)

$(2)/reports/changed_paths_final.tsv: $(2)/final.odb $(2)/spef/final.max.spef eco/lags/timing.tcl
	@$$(call lags_step,$(2),$(4),$(5),changed_paths,eco/lags/timing.tcl,CHANGED_REPORT=$(2)/reports/patch.txt \
		CHANGED_OUT=$$@)

$(1)-changed-paths: $(2)/reports/changed_paths_start.tsv $(2)/reports/changed_paths_final.tsv

$(2)/netlist/final.v: $(2)/final.odb eco/netlist.tcl
	@mkdir -p $(2)/netlist
	@FLOW_BUILD=$(2) NETLIST_STAGE=final NETLIST_OUT=$$@ $$(call layout,$(2)/netlist/final.log,eco/netlist.tcl)
endef

# A step of a release 1.1 layout. Arguments: folder, functional and shift constraints, log name, script, further
# variables of the environment
lags_step = mkdir -p $(1)/logs $(1)/reports && FLOW_BUILD=$(1) SDC_FUNC=$(2) SDC_SHIFT=$(3) $(6) \
	$(call layout,$(1)/logs/$(4).log,$(5))

lags_antenna_check = mkdir -p $(1)/reports $(1)/logs && ANTENNA_STAGE=$(2) FLOW_BUILD=$(1) openroad -threads $(THREADS) \
	-no_splash -exit -log $(1)/logs/antenna_check_$(2).log flow/antenna_check.tcl > /dev/null \
	|| { tail -n 20 $(1)/logs/antenna_check_$(2).log; exit 1; }

LAGS_BASE = $(LAGS)/base
LAGS_ECO = $(LAGS)/eco
$(eval $(call lags_layout,cfpd_lags,$(LAGS_BASE),$(B),$(SDC_FUNC),$(SDC_SHIFT)))
$(eval $(call lags_layout,cfpd_eco_lags,$(LAGS_ECO),$(ECO),$(ECO_SDC_FUNC),$(ECO_SDC_SHIFT)))

lags-final: $(LAGS_BASE)/final.odb $(LAGS_ECO)/final.odb
lags-views: cfpd_lags-views cfpd_eco_lags-views

include tools/lags.mk

# Own checks of a release 1.1 layout. Arguments: name, folder, functional and shift constraints, netlist of the start
define lags_checks
$(1)-check: $(2)/final.odb $(2)/reports/base.pins.tsv eco/lags/check_pins.tcl
	@FLOW_BUILD=$(2) CHECK_STAGE=final CHECK_CASE= $$(call layout_check,$(2)/logs/check_pins.log,eco/lags/check_pins.tcl)

# The check must find the pin that the case moves
$(1)-check-bad: $(2)/final.odb $(2)/reports/base.pins.tsv eco/lags/check_pins.tcl tests/cases/lags_pin_faults.tcl
	@if (FLOW_BUILD=$(2) CHECK_STAGE=final CHECK_CASE=tests/cases/lags_pin_faults.tcl \
		$$(call layout_check,$(2)/logs/check_pins_bad.log,eco/lags/check_pins.tcl)); then \
		echo "$(1)-check-bad: the moved pin passed"; exit 1; fi
	@grep -qF "pins FAILED: smp_valid differs" $(2)/logs/check_pins_bad.log || { echo "$(1)-check-bad: missed smp_valid"; exit 1; }
	@echo "$(1)-check-bad: the check found the moved pin"

$(1)-count: $(2)/reports/count.txt
	@grep '^count:' $$<
	@grep '^cells:' $(2)/reports/patch.txt

# The flow's timer against the sign-off run of this layout
$(1)-check-timing: $(2)/reports/final.endpoints.tsv
	python3 scripts/compare_timing.py $$< $(SIGNOFF_OUT)/$(1)/timing

# Equivalence with the changed RTL in functional mode, by the 1.0 proof with the changed sources
$(1)-equiv: $(2)/netlist/final.v $(LAGS_NETLIST) $(SRAM_LIB)
	@$$(call lags_equiv,$(2)/netlist/final.v,$(2)/checks/equiv)

# The same proof must find one changed gate of the edited netlist
$(1)-equiv-bad: $(2)/netlist/final.v $(LAGS_NETLIST) $(SRAM_LIB)
	@$$(call lags_equiv_bad,$(2)/netlist/final.v,$(2)/checks/equiv_bad,$(1)-equiv-bad)

$(1)-xprop: $(2)/netlist/final.v $(SRAM_LIB)
	@$(MAKE) --no-print-directory check-xprop XPROP_NETLIST=$(2)/netlist/final.v CHECKS_BUILD=$(2)/checks

$(1)-scan: $(2)/netlist/final.v $(SRAM_LIB)
	@$(MAKE) --no-print-directory check-scan -o $(SRAM_LIB) SCAN_NETLIST=$(2)/netlist/final.v CHECKS_BUILD=$(2)/checks

# Coupling on the nets into asynchronous resets and the SRAMs
$(1)-sensitive: $(2)/final.odb $(2)/spef/final.max.spef
	@$$(call sensitive_check,$(1),$(2),$(3),$(4),$(SENSITIVE_LIMIT))

# SRAM paths with the derates taken from the kit's flip-flops
$(SRAM_MARGIN)/$(1).tsv: $(2)/final.odb $(2)/spef/final.max.spef $(SRAM_DERATES) flow/sram_margin.tcl $(LAYOUT_COMMON)
	$$(call sram_margin_run,$(1),$(2),$(3))
	mv $$@.new $$@

$(1)-sram-margin: $(SRAM_MARGIN)/$(1).tsv
	@column -t -s "$$$$(printf '\t')" $$<

$(1)-own-checks: $(1)-check $(1)-check-bad $(1)-count $(1)-equiv $(1)-equiv-bad $(1)-xprop $(1)-scan $(1)-sensitive \
	$(1)-sram-margin
endef

$(eval $(call lags_checks,cfpd_lags,$(LAGS_BASE),$(SDC_FUNC),$(SDC_SHIFT),$(CHECKS_BUILD)/netlist/final.v))
$(eval $(call lags_checks,cfpd_eco_lags,$(LAGS_ECO),$(ECO_SDC_FUNC),$(ECO_SDC_SHIFT),$(ECO)/netlist/final.v))

# Picture of the changed area around the new register, with the added cells drawn solid
LAGS_PICTURE_REACH = 120
runs/lags_registers.png: $(LAGS_BASE)/final.odb eco/picture.py $(LAGS_BASE)/reports/count.txt
	box=$$(awk -v reach=$(LAGS_PICTURE_REACH) '/^added u_registers.largest_lag/ { x = $$4; y = $$5 } \
		END { if (x == "") exit 1; printf "%.0f,%.0f,%.0f,%.0f", x - reach, y - reach, x + reach, y + reach }' \
		$(LAGS_BASE)/reports/count.txt) && \
	$(PYTHON_EXE) eco/picture.py $(LAGS_BASE)/final.def $(PLATFORM_DIR)/sky130hd.lyt $@ $$box 600 \
		$(LAGS_BASE)/reports/count.txt $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) > $(LAGS_BASE)/logs/picture.log 2>&1

lags-picture: runs/lags_registers.png
