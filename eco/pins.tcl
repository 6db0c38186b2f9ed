# Revision of cfpd: coherence pins on the north edge, a buffer at each, and global routes of the nets that change
set previous base
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
add_shift_mode
set_routing_layers -signal $signal_layers -clock $clock_layers
source eco/settings.tcl
source eco/lib.tcl

cell_names base_cells
remove_fillers
global_route -start_incremental

# Pins
set die_top [microns [[[block] getDieArea] yMax]]
foreach {port position x layer} $north_pins {
    place_pin -pin_name $port -layer $layer -location [list $x $die_top] -force_to_die_boundary
}
save_stage pins

# Port buffers
# Each new buffer stands in the top row under its pin, between the pin and the old port buffer at the east edge.
set row_height [microns [[[lindex [[block] getRows] 0] getSite] getHeight]]
set top_row [expr {[microns [[[block] getCoreArea] yMax]] - $row_height}]
foreach {port position x layer} $north_pins {
    set net [[[block] findBTerm $port] getNet]
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -location [list $x $top_row] \
        -buffer_name eco_port -net_name eco_port_net
}
place_alone [cells_since base_cells]
destroy_wires [touched_nets [cells_since base_cells]]
global_route -end_incremental
save_stage ports

# Repair of the changed nets
# Every other net and cell is dont_touch while repair runs, so that nothing else of the routed block changes.
estimate_parasitics -global_routing
foreach net [touched_nets [cells_since base_cells]] {
    set free($net) 1
}
set fence {}
foreach net [[block] getNets] {
    if {![info exists free($net)] && ![$net isDoNotTouch]} {
        lappend fence $net
    }
}
foreach inst [[block] getInsts] {
    if {[info exists base_cells([$inst getName])] && ![$inst isDoNotTouch]} {
        lappend fence $inst
    }
}
foreach object $fence {
    $object setDoNotTouch 1
}
global_route -start_incremental
repair_design {*}$repair_design_options -slew_margin 20 -cap_margin 20
foreach object $fence {
    $object setDoNotTouch 0
}
place_alone [cells_since base_cells]
destroy_wires [touched_nets [cells_since base_cells]]
global_route -end_incremental

estimate_parasitics -global_routing
report_stage global_route
save_stage global_route
