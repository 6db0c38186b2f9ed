# Holds every pin of a release 1.1 layout to its place in the 1.0 layout that the edit started from.
# CHECK_STAGE names the step; CHECK_CASE may name a script that alters it first.
source flow/cells.tcl
source flow/lib.tcl
set build $::env(FLOW_BUILD)
read_db $build/$::env(CHECK_STAGE).odb
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}
set failures 0
proc fail {detail} {
    incr ::failures
    puts "check: pins FAILED: $detail"
}

set start_table $build/reports/base.pins.tsv
if {![file exists $start_table]} {
    error "check_pins: no table of the start's pins at $start_table"
}
set table [open $start_table]
foreach line [split [string trim [read $table]] \n] {
    set fields [split $line \t]
    dict lappend start_pins [lindex $fields 0] [lrange $fields 1 end]
}
close $table

set compared 0
foreach port [[block] getBTerms] {
    set name [$port getName]
    if {![dict exists $start_pins $name]} {
        fail "$name is not a pin of the start"
        continue
    }
    set rows {}
    foreach bpin [$port getBPins] {
        foreach box [$bpin getBoxes] {
            lappend rows [list [[$box getTechLayer] getName] \
                {*}[lmap edge {xMin yMin xMax yMax} {format %.3f [microns [$box $edge]]}] [$bpin getPlacementStatus]]
        }
    }
    set rows [lsort $rows]
    set start_rows [lsort [dict get $start_pins $name]]
    if {$rows ne $start_rows} {
        fail "$name differs from the start: [lindex $rows 0] against [lindex $start_rows 0]"
    }
    incr compared
}
dict for {name rows} $start_pins {
    if {[[block] findBTerm $name] eq "NULL"} {
        fail "$name of the start is missing"
    }
}
puts "check: $compared pins compared with the start"
if {$failures} {
    puts "check: $failures pins differ"
    exit 1
}
puts "check: every pin of $::env(CHECK_STAGE) stands as in the start"
