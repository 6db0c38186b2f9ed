# Antennas of the routed revision as sign-off counts them: a diode beside each pin that OpenROAD's check lists, and
# those nets routed again
set previous routed
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
source eco/settings.tcl
source eco/lib.tcl

set file [open $build/reports/routed.antenna.tsv]
set violations [split [string trim [read $file]] \n]
close $file

# Each diode starts at its pin, moved out of the pin's cell where the pin lies on an edge of a macro
cell_names before_repair
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set clearance [dbu [expr {$macro_halo + 3.0}]]
set nets {}
foreach violation $violations {
    if {$violation eq ""} {
        continue
    }
    lassign [split $violation \t] net_name inst_name term
    set net [[block] findNet $net_name]
    set inst [[block] findInst $inst_name]
    if {$net eq "NULL" || $inst eq "NULL" || [$inst findITerm $term] eq "NULL"} {
        error "antenna: $inst_name/$term on $net_name is not in the design"
    }
    set pin [[$inst findITerm $term] getBBox]
    set body [$inst getBBox]
    set x [$pin xCenter]
    set y [$pin yCenter]
    if {[[$inst getMaster] isBlock]} {
        if {[$pin yMax] >= [$body yMax]} {
            set y [expr {[$body yMax] + $clearance}]
        } elseif {[$pin yMin] <= [$body yMin]} {
            set y [expr {[$body yMin] - $clearance}]
        } elseif {[$pin xMax] >= [$body xMax]} {
            set x [expr {[$body xMax] + $clearance}]
        } else {
            set x [expr {[$body xMin] - $clearance - [$diode_master getWidth]}]
        }
    }
    set diode [odb::dbInst_create [block] $diode_master eco_antenna_[llength $nets]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    lappend nets $net
    puts "antenna: [$diode getName] at $inst_name/$term on $net_name"
}

if {[llength $nets]} {
    place_alone [cells_since before_repair]
    check_placement -verbose
    global_route -start_incremental
    destroy_wires [lsort -unique $nets]
    global_route -end_incremental
    detailed_route -output_drc $build/reports/antenna_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    if {[drt::detailed_route_num_drvs]} {
        error "antenna: [drt::detailed_route_num_drvs] router violations remain, see $build/reports/antenna_drc.rpt"
    }
}
puts "antenna: [llength $nets] diodes added"

save_stage antenna
