# Synthesis of the release 1.1 patch logic: gatesyn runs tools/lags_patch.tcl

$(LAGS_PATCH_NETLIST): eco/lags/cfpd_lags_patch.sv tools/lags_patch.tcl flow/cells.tcl
	@mkdir -p $(dir $@)
	SYNTH_OUT=$(dir $@) gatesyn --run-record $(dir $@)run.json tools/lags_patch.tcl > $(dir $@)synth.log 2>&1 \
		|| { tail -n 20 $(dir $@)synth.log; exit 1; }

# Equivalence of a release 1.1 netlist with the changed RTL: the 1.0 proof's job with the changed sources and the
# stages of their synthesis. Arguments: netlist, build folder
lags_equiv = if ($(subst $(RTL_FILES),$(LAGS_RTL),$(subst $(dir $(NETLIST))stages,$(LAGS)/synth/stages,$(call equiv,$(1),$(2))))); \
	then echo "equiv: $(1) is equivalent to the changed RTL"; \
	else echo "equiv: FAILED on $(1), see $(2)/eqcheck.out"; exit 1; fi

# The same proof on the edited netlist with one NAND gate turned into a NOR gate must end on the difference
# (exit 1). Arguments: netlist, build folder, name of the check
lags_equiv_bad = rm -rf $(2)_netlist && mkdir -p $(2)_netlist \
	&& sed -f tests/cases/checks/equiv_changed_gate.sed $(1) > $(2)_netlist/cfpd.v; \
	if cmp -s $(1) $(2)_netlist/cfpd.v; then echo "$(3): FAILED, the case changed nothing"; exit 1; fi; \
	if ($(call lags_equiv,$(2)_netlist/cfpd.v,$(2))) > $(2).txt 2>&1; then \
	echo "$(3): FAILED, the changed gate passed"; exit 1; fi; \
	if [ "$$(cat $(2)/status 2>/dev/null)" = 1 ]; then echo "$(3): the proof found the changed gate"; \
	else echo "$(3): FAILED, the proof ended without a difference"; exit 1; fi
