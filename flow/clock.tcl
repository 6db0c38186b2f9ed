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

# SRAM clock gates on one leaf
# The tree builder drives each wrapper's input gate early, to balance the registers behind it, and its clk0 gate as a
# plain sink, so clk0 came 0.11 to 0.14 ns after the input registers' clock at ff. Moving the clk0 gate onto the input
# gate's leaf lets the macro's clock lead its input registers by their own branch, which is the hold margin at the
# macro pins. A leaf left without loads goes with its net.
set moved 0
foreach macro [sram_instances] {
    set wrapper [string range [$macro getName] 0 [string last . [$macro getName]]]
    set macro_gate [[block] findInst ${wrapper}u_macro_gate.u_cell]
    set input_gate [[block] findInst ${wrapper}u_input_gate.u_cell]
    if {$macro_gate eq "NULL" || $input_gate eq "NULL"} {
        error "clock: the clock gates of $wrapper were not found"
    }
    set leaf [[$input_gate findITerm CLK] getNet]
    set pin [$macro_gate findITerm CLK]
    set old [$pin getNet]
    if {$old eq $leaf} {
        continue
    }
    $pin disconnect
    $pin connect $leaf
    incr moved
    set loads [lsearch -all -inline -not [lmap term [$old getITerms] {expr {[$term isOutputSignal] ? "" : $term}}] ""]
    if {![llength $loads]} {
        foreach term [$old getITerms] {
            set driver [$term getInst]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
    }
}
puts "clock: $moved SRAM clock gates moved onto the leaf of their input gates"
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
