# Floorplan of cfpd: outline, SRAMs, pins and taps
set previous ""
source flow/setup.tcl

# Outline
initialize_floorplan -site $site -die_area [list 0 0 {*}$die_size] -core_area $core_box
source $::env(PLATFORM_DIR)/make_tracks.tcl

# Starting utilization of the fixed core: the cells with their scan twins, the taps and the SRAMs
set db [ord::get_db]
set tap_master [$db findMaster $tap_cell]
set tap_share [expr {[microns [$tap_master getWidth]] / (2.0 * $tap_distance)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(.*)_(\d+)$} [$master getName] -> family drive] && [dict exists $scan_pairs $family]} {
        set twin [$db findMaster [dict get $scan_pairs $family]_$drive]
        set cell_area [expr {$cell_area + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
    }
}
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set start_share [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / $core_area + $tap_share}]
puts "outline: cells [format %.0f $cell_area] um2 with scan twins, SRAMs [format %.0f $macro_area] um2,\
    core [format %.0f $core_area] um2, starting utilization [format %.1f [expr {100 * $start_share}]]%"

# SRAMs
foreach inst [sram_instances] {
    if {![regexp {(u_(?:ens|flt)\d+)} [$inst getName] -> short] || ![dict exists $sram_places $short]} {
        error "floorplan: SRAM [$inst getName] has no place in the settings"
    }
    lassign [dict get $sram_places $short] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}
if {[llength [sram_instances]] != [dict size $sram_places]} {
    error "floorplan: [llength [sram_instances]] SRAMs for [dict size $sram_places] places"
}

# Tie-offs
# Synthesis ties every constant pin to one cell, so each tied pin (most of them on the SRAMs' unused port) gets a tie cell
# of its own beside it.
repair_tie_fanout -separation 1.0 $tie_cell/LO
repair_tie_fanout -separation 1.0 $tie_cell/HI

# Pins
set die [[block] getDieArea]
foreach row $pin_rows {
    lassign $row edge layer position pitch patterns
    foreach port [pin_row_ports $patterns] {
        switch $edge {
            west { set location [list [microns [$die xMin]] $position] }
            east { set location [list [microns [$die xMax]] $position] }
            south { set location [list $position [microns [$die yMin]]] }
            north { set location [list $position [microns [$die yMax]]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage floorplan
