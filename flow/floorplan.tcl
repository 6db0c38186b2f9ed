# Floorplan of cfpd: outline, SRAM rows, pins and taps
set previous ""
source flow/setup.tcl

# Outline
# The core holds the cells, their scan twins, the taps and the ten SRAMs at the starting utilization.
set db [ord::get_db]
foreach lib [$db getLibs] {
    set row_site [$lib findSite $site]
    if {$row_site ne "NULL"} break
}
set site_width [microns [$row_site getWidth]]
set row_height [microns [$row_site getHeight]]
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
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]
set core_width [expr {ceil(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $aspect_ratio / $row_height) * $row_height}]
puts "outline: cells [format %.0f $cell_area] um2 with scan twins, macros [format %.0f $macro_area] um2, core [format %.1f $core_width] x [format %.1f $core_height] um"

set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# SRAM plan
# Ensemble halves stand in a north row (u_ens0 to u_ens3) and a south row (u_ens4 to u_ens7), with their port-0 pins facing the
# band between them. Pairs are mirrored so that their short-edge pins share one channel. The filtered SRAMs stand side by side in the band.
set ensemble {}
set filtered {}
foreach inst [sram_instances] {
    if {[regexp {u_ens(\d+)} [$inst getName] -> index]} {
        dict set ensemble $index $inst
    } elseif {[regexp {u_flt(\d+)} [$inst getName] -> index]} {
        dict set filtered $index $inst
    } else {
        error "floorplan: SRAM [$inst getName] belongs to neither buffer"
    }
}
if {[dict size $ensemble] != 8 || [dict size $filtered] != 2} {
    error "floorplan: expected 8 ensemble and 2 filtered SRAMs, found [dict size $ensemble] and [dict size $filtered]"
}
set sram [$db findMaster $sram_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]

# x of the four columns, west to east
set columns {}
set x [expr {$core_left + $west_margin}]
foreach step [list $pair_channel $pair_gap $pair_channel 0] {
    set x [expr {ceil(($x - $core_left) / $site_width) * $site_width + $core_left}]
    lappend columns $x
    set x [expr {$x + $sram_width + $step}]
}
set east_column [expr {[lindex $columns 3] + $sram_width}]
if {$core_right - $east_column < 100.0} {
    error "floorplan: the core leaves only [format %.1f [expr {$core_right - $east_column}]] um east of the SRAMs"
}

# y of a row: the top edge lies 0.8 um above a multiple of the pitch
proc sram_row_y {top_limit height pitch offset} {
    set top [expr {floor(($top_limit - $offset) / $pitch) * $pitch + $offset}]
    return [expr {$top - $height}]
}
set north_y [sram_row_y [expr {$core_top - $row_standoff}] $sram_height $macro_y_pitch $macro_y_offset]
set south_top [expr {ceil(($core_bottom + $row_standoff + $sram_height - $macro_y_offset) / $macro_y_pitch) * $macro_y_pitch + $macro_y_offset}]
set south_y [expr {$south_top - $sram_height}]
set band_bottom [expr {$south_y + $sram_height}]
set band_top $north_y
set filtered_y [sram_row_y [expr {($band_bottom + $band_top + $sram_height) / 2.0}] $sram_height $macro_y_pitch $macro_y_offset]
if {$filtered_y - $band_bottom < 150.0 || $band_top - $filtered_y - $sram_height < 150.0} {
    error "floorplan: the band between the ensemble rows is too low for the filtered SRAMs"
}

foreach index {0 1 2 3} {
    set column [lindex $columns $index]
    place_macro -macro_name [[dict get $ensemble $index] getName] -location [list $column $north_y] \
        -orientation [dict get $sram_orientations u_ens$index] -exact
    set south [expr {$index + 4}]
    place_macro -macro_name [[dict get $ensemble $south] getName] -location [list $column $south_y] \
        -orientation [dict get $sram_orientations u_ens$south] -exact
}
foreach index {0 1} {
    place_macro -macro_name [[dict get $filtered $index] getName] -location [list [lindex $columns [expr {$index + 2}]] $filtered_y] \
        -orientation [dict get $sram_orientations u_flt$index] -exact
}
foreach inst [sram_instances] {
    $inst setPlacementStatus FIRM
}

# Tie-offs
# Synthesis ties every constant pin to one cell, so each tied pin (most of them on the SRAMs' unused port) gets a tie cell
# of its own beside it.
repair_tie_fanout -separation 1.0 $tie_cell/LO
repair_tie_fanout -separation 1.0 $tie_cell/HI

# Pins
# Samples enter on the west edge level with the band, the coherence output leaves on the east edge level with the north row,
# and resets, the ring and scan sit on the south edge below the east column. The clocks enter from the south edge in the
# gap between the middle SRAMs of the south row.
proc place_edge_pins {ports edge from to layer} {
    set count [llength $ports]
    set step [expr {($to - $from) / $count}]
    set die [[block] getDieArea]
    set position [expr {$from + $step / 2.0}]
    foreach port $ports {
        switch $edge {
            west { set location [list [microns [$die xMin]] $position] }
            east { set location [list [microns [$die xMax]] $position] }
            south { set location [list $position [microns [$die yMin]]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}
proc ports {args} {
    set names {}
    foreach pattern $args {
        set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
        if {![llength $matched]} {
            error "floorplan: no port matches $pattern"
        }
        lappend names {*}$matched
    }
    return $names
}

set west_ports [ports {*}[dict get $pin_edges west]]
set west_span [expr {[llength $west_ports] * $pin_pitch}]
set band_middle [expr {($band_bottom + $band_top) / 2.0}]
place_edge_pins $west_ports west [expr {$band_middle - $west_span / 2}] [expr {$band_middle + $west_span / 2}] [dict get $pin_layers west]

set east_ports [ports {*}[dict get $pin_edges east]]
set east_span [expr {[llength $east_ports] * $pin_pitch}]
set north_middle [expr {$north_y + $sram_height / 2.0}]
place_edge_pins $east_ports east [expr {$north_middle - $east_span / 2}] [expr {$north_middle + $east_span / 2}] [dict get $pin_layers east]

set south_ports [ports {*}[dict get $pin_edges south]]
foreach pin $clock_pins {
    set south_ports [lsearch -all -inline -not -exact $south_ports $pin]
}
place_edge_pins $south_ports south [expr {$east_column + 20.0}] [expr {$core_right - 20.0}] [dict get $pin_layers south]

set gap_left [expr {[lindex $columns 1] + $sram_width}]
set gap_right [lindex $columns 2]
place_edge_pins $clock_pins south $gap_left $gap_right [dict get $pin_layers south]

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage floorplan
