# Clock trees of cfpd, with the constraints read again so that port budgets follow the tree
set previous placed
source flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} -sink_clustering_enable -max_skew 0.3
set_propagated_clock [all_clocks]
detailed_placement

# Port delays now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
run_hook constraints
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage clock
save_stage clock
