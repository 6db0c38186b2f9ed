# Clock trees of cfpd, then timing repair in both modes
set previous placed
source flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Trees
# The trees take plain inverters and buffers, whose stages are faster at the slow corner than those of the clkbuf cells.
# With clkbuf_8 and clkbuf_16 alone the tree of clk was 1.3 ns later, and with buffers alone 1 ns later.
set tree_cells {}
foreach family {inv buf} {
    foreach drive {2 4 6 8 12 16} {
        lappend tree_cells sky130_fd_sc_hd__${family}_$drive
    }
}
set cts_options {}
run_hook clock_tree
# Leaves are bounded by the slew at the clock pins. Sign-off holds that to 150 ps at tt, where the tree of the first
# gated layout read 124.5 ps at the worst pin for an aim of 162.8 ps at ss. An aim of 180 ps at ss keeps the worst
# pin near 140 ps at tt, and lets each leaf drive more pins.
clock_tree_synthesis -buf_list $tree_cells -max_slew 0.18 {*}$cts_options
set_propagated_clock [all_clocks]
detailed_placement

# Port delays now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
run_hook constraints
add_shift_mode
estimate_parasitics -placement

# Repair
repair_timing -setup -setup_margin 0.1

# Power recovery
# Slack beyond the margin goes back as smaller cells and fewer buffers. Hold is repaired after it, since shorter
# paths lose hold margin.
set kept [interface_cells]
set_dont_touch $kept
repair_timing -recover_power 100 -setup_margin 0.3
unset_dont_touch $kept
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency
report_stage clock
save_stage clock
