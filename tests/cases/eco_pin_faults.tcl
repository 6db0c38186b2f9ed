# Two faults that the revision's pin check must find: coh_value[3] and coh_value[4] trade places on the north edge, and
# smp_valid moves one pitch up the west edge.
foreach {port position x layer} $north_pins {
    set place($port) [list $x $layer]
}
set die_top [microns [[[block] getDieArea] yMax]]
lassign $place(coh_value\[4\]) x layer
place_pin -pin_name coh_value\[3\] -layer $layer -location [list $x $die_top] -force_to_die_boundary
lassign $place(coh_value\[3\]) x layer
place_pin -pin_name coh_value\[4\] -layer $layer -location [list $x $die_top] -force_to_die_boundary

set pin [[[block] findBTerm smp_valid] getBBox]
place_pin -pin_name smp_valid -layer met3 -location [list 0.0 [expr {[microns [$pin yCenter]] + 2.72}]] -force_to_die_boundary
