# Holds the revision's coherence pins to the north order of its settings and every other pin to the base's place.
# CHECK_STAGE names the revision's step; CHECK_CASE may name a script that alters it first.
source flow/cells.tcl
source flow/lib.tcl
source eco/settings.tcl
set build $::env(FLOW_BUILD)
read_db $build/$::env(CHECK_STAGE).odb
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}
set failures {}
proc fail {check detail} {
    lappend ::failures $check
    puts "check: $check FAILED: $detail"
}

# Shapes of a pin as rows of layer, box and status, in the form of the base's table
proc shapes {port} {
    set rows {}
    foreach bpin [$port getBPins] {
        foreach box [$bpin getBoxes] {
            lappend rows [list [[$box getTechLayer] getName] {*}[lmap edge {xMin yMin xMax yMax} {format %.3f [microns [$box $edge]]}] \
                [$bpin getPlacementStatus]]
        }
    }
    return [lsort $rows]
}

set base_table $build/reports/base.pins.tsv
if {![file exists $base_table]} {
    error "check_pins: no table of the base's pins at $base_table"
}
set table [open $base_table]
foreach line [split [string trim [read $table]] \n] {
    set fields [split $line \t]
    dict lappend base_pins [lindex $fields 0] [lrange $fields 1 end]
}
close $table

# Coherence pins: north edge, written place and layer
set die [[block] getDieArea]
set moved {}
set west_to_east {}
foreach {name position x layer} $north_pins {
    dict set moved $name $position
    set port [[block] findBTerm $name]
    if {$port eq "NULL"} {
        fail north "$name is missing"
        continue
    }
    set rows [shapes $port]
    if {[llength $rows] != 1} {
        fail north "$name has [llength $rows] shapes, not one"
        continue
    }
    lassign [lindex $rows 0] shape_layer x0 y0 x1 y1
    set centre [expr {($x0 + $x1) / 2.0}]
    if {$shape_layer ne $layer} {
        fail north "$name lies on $shape_layer, not $layer"
    }
    if {abs($centre - $x) > 0.0025} {
        fail north "$name stands at x $centre, not $x"
    }
    if {[dbu $y1] != [$die yMax]} {
        fail north "$name does not reach the north edge of the die (its top is at $y1 um)"
    }
    lappend west_to_east [list $centre $position $name]
}

# Order from west to east
set expected [lmap {name position x layer} $north_pins {list $position $name}]
set expected [lmap entry [lsort -integer -index 0 $expected] {lindex $entry 1}]
set found [lmap entry [lsort -real -index 0 $west_to_east] {lindex $entry 2}]
if {[llength $found] == [llength $expected]} {
    foreach want $expected have $found {
        if {$want ne $have} {
            fail order "$have stands where the settings put $want"
        }
    }
}
puts "check: [llength $found] coherence pins on the north edge, west to east [lindex $found 0] to [lindex $found end]"

# Every other pin as in the base
set kept 0
foreach port [[block] getBTerms] {
    set name [$port getName]
    if {[dict exists $moved $name]} {
        continue
    }
    if {![dict exists $base_pins $name]} {
        fail kept "$name is not a pin of the base"
        continue
    }
    set base_rows [lsort [dict get $base_pins $name]]
    set rows [shapes $port]
    if {$rows ne $base_rows} {
        fail kept "$name differs from the base: [lindex $rows 0] against [lindex $base_rows 0]"
    }
    incr kept
}
dict for {name rows} $base_pins {
    if {[[block] findBTerm $name] eq "NULL"} {
        fail kept "$name of the base is missing"
    }
}
puts "check: $kept other pins compared with the base"

if {[llength $failures]} {
    puts "check: [llength $failures] failures in [lsort -unique $failures]"
    exit 1
}
puts "check: $::env(CHECK_STAGE) holds the coherence pins to the north order and every other pin to the base"
