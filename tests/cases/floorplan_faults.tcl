# Three faults that the floorplan check must find: an SRAM of the north row turned to face the core edge, a sample pin moved
# to the east edge, and scan chain 3 cut from its output.
foreach inst [sram_instances] {
    if {[string match *u_ens1.* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
    }
}

set die [[block] getDieArea]
place_pin -pin_name smp_valid -layer met3 -location [list [microns [$die xMax]] [microns [expr {[$die yMax] / 2}]]] -force_to_die_boundary

[[block] findBTerm scan_out\[3\]] disconnect
