# Detailed routing of cfpd
set previous global_route
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
add_shift_mode
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

save_stage routed
