# Global routing of cfpd, with timing and antenna repair on the routes
set previous clock
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
add_shift_mode
set_routing_layers -signal $signal_layers -clock $clock_layers

# Reset trees
protect_reset_nets
strengthen_reset_drivers
detailed_placement

global_route -verbose -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
report_stage routed_estimate

# Repair on the global routes
global_route -start_incremental
free_scan_controls
repair_design {*}$repair_design_options -slew_margin 20 -cap_margin 20
hold_scan_controls
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
protect_reset_nets
global_route -end_incremental

# Antennas
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_antennas
check_placement -verbose

estimate_parasitics -global_routing
report_stage global_route
save_stage global_route
