# A fault that the pin check of a release 1.1 layout must find: smp_valid moves one pitch up the west edge.
set pin [[[block] findBTerm smp_valid] getBBox]
place_pin -pin_name smp_valid -layer met3 -location [list 0.0 [expr {[microns [$pin yCenter]] + 2.72}]] -force_to_die_boundary
