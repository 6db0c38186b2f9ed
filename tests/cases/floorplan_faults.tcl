# Four faults that the floorplan check must find: an SRAM of the north row turned to face the core edge, a sample pin moved
# to the east edge, scan chain 3 cut from its output, and the coherence valid register moved out of its corner.
foreach inst [sram_instances] {
    if {[string match *u_ens1.* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
    }
}

set die [[block] getDieArea]
place_pin -pin_name smp_valid -layer met3 -location [list [microns [$die xMax]] [microns [expr {[$die yMax] / 2}]]] -force_to_die_boundary

[[block] findBTerm scan_out\[3\]] disconnect

foreach inst [[block] getInsts] {
    if {[string match {u_output.coh_valid*} [$inst getName]]} {
        $inst setLocation [dbu 2000.0] [dbu 1700.0]
    }
}
