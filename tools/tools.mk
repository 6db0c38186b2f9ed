# Command lines of the synthesis, layout, simulation and equivalence tools

THREADS ?= 8
export THREADS

# Synthesis: gatesyn runs tools/synth.tcl with the inputs in the environment
synthesize = SYNTH_OUT=$(1) gatesyn --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -n 20 $(1)/synth.log; exit 1; }

# Layout: laypnr runs a flow script into a log; tools/hooks holds what only laypnr has
export FLOW_HOOKS = tools/hooks
layout = laypnr -threads $(THREADS) -no_splash -exit -log $(1) $(2) > /dev/null || { tail -n 20 $(1); exit 1; }

# A check prints its findings on lines that begin with "check:", and its exit status says whether it found a fault
layout_check = laypnr -threads $(THREADS) -no_splash -exit -log $(1) $(2) > /dev/null; status=$$?; grep '^check:' $(1); exit $$status
