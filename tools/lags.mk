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

# The same proof on a netlist that lacks the change must find it different: eqcheck either ends on the difference
# (exit 1), or names the points that differ and then runs out of its budget on the registers that the netlist lacks
# (exit 2). Arguments: netlist, build folder, name of the check
lags_equiv_bad = if ($(call lags_equiv,$(1),$(2))) > $(2).txt 2>&1; then \
	echo "$(3): FAILED, the netlist passed as the changed RTL"; exit 1; fi; \
	status=$$(cat $(2)/status 2>/dev/null); \
	if [ "$$status" = 1 ]; then echo "$(3): the proof found $(1) different from the changed RTL"; \
	elif [ "$$status" = 2 ] && grep -q "diagnosis: points that differ" $(2)/eqcheck.out; then \
		echo "$(3): the proof named points where $(1) differs from the changed RTL, then ran out of budget"; \
	else echo "$(3): FAILED, the proof ended without a difference"; exit 1; fi
