# Diodes at the pins that OpenROAD's antenna check finds violated on the repaired cfpd, and those nets routed again
# The layout tool's own check passes wires that reach a gate on a higher layer than the driver, such as a long met4 run
# into an SRAM pin, which sign-off's check counts without the driver's diffusion. A diode beside the pin, joined on the
# lower layers, adds diffusion and gate area there.
set previous repaired
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set file [open $build/reports/repaired.antenna.tsv]
set violations [split [string trim [read $file]] \n]
close $file

set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set site_width [$diode_master getWidth]
set touched {}
set diodes {}
foreach violation $violations {
    if {$violation eq ""} {
        continue
    }
    lassign [split $violation \t] net_name inst_name term
    set net [[block] findNet $net_name]
    set inst [[block] findInst $inst_name]
    if {$net eq "NULL" || $inst eq "NULL" || [$inst findITerm $term] eq "NULL"} {
        error "antenna repair: $inst_name/$term on $net_name is not in the design"
    }
    # Start beside the pin, outside the instance, and let legalization find the nearest free site.
    set pin [[$inst findITerm $term] getBBox]
    set body [$inst getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set clearance [dbu [expr {$macro_halo + 3.0}]]
    if {[$pin yMax] >= [$body yMax]} {
        set y [expr {[$body yMax] + $clearance}]
    } elseif {[$pin yMin] <= [$body yMin]} {
        set y [expr {[$body yMin] - $clearance}]
    } elseif {[$pin xMax] >= [$body xMax]} {
        set x [expr {[$body xMax] + $clearance}]
    } else {
        set x [expr {[$body xMin] - $clearance - $site_width}]
    }
    set diode [odb::dbInst_create [block] $diode_master antenna_pin_[llength $diodes]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    lappend diodes $diode
    lappend touched $net
    puts "antenna: [$diode getName] at $inst_name/$term on $net_name"
}

if {[llength $diodes]} {
    # Only the new diodes move.
    set held {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $diodes} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    global_route -start_incremental
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
}
puts "antenna: [llength $diodes] diodes added"

save_stage antenna
