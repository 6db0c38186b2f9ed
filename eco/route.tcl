# Detailed routing of the revision; wires that the edit left alone are loaded, not routed anew
set previous global_route
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
add_shift_mode
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations} {
    error "route: $violations router violations remain, see $build/reports/route_drc.rpt"
}

save_stage routed
