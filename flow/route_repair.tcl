# Repair of the routed cfpd on extracted wires: limits first, then setup and hold, each round routed and extracted again
set previous routed
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
add_shift_mode
set_routing_layers -signal $signal_layers -clock $clock_layers

extract_corners
report_stage routed

# Limits
# Sign-off reads slews above the router's estimate, so the repair keeps a fifth of each limit in hand. The scan controls
# are free only for this step: with scan_en free, setup repair would take its paths through the clock gates for data.
free_scan_controls
global_route -start_incremental
repair_design {*}$repair_design_options -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
hold_scan_controls

# Setup and hold, judged on the slow-corner rules
set rules $::env(RCX_RULES_DIR)/rules.openrcx.sky130A.max.calibre
run_hook routed_timing
check_placement -verbose

extract_corners
report_stage repaired
save_stage repaired
