# Cells that the revision added, moved, resized or removed against the base; COUNT_STAGE names the revision's step
source flow/lib.tcl
set build $::env(FLOW_BUILD)
set stage $::env(COUNT_STAGE)
read_db $build/$stage.odb

set base_table $build/reports/base.cells.tsv
if {![file exists $base_table]} {
    error "count: no table of the base's cells at $base_table"
}
set table [open $base_table]
foreach line [split [string trim [read $table]] \n] {
    lassign [split $line \t] name master x y orient
    set base($name) [list $master $x $y $orient]
}
close $table

proc filler {master} {
    return [[[ord::get_db] findMaster $master] isFiller]
}

set kinds {added moved resized removed}
foreach kind $kinds {
    set found($kind) {}
}
# Both layouts fill every free site, so fillers are counted apart.
set fillers(base) 0
set fillers(revision) 0
set fillers(kept) 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set place [list [format %.3f [microns $x]] [format %.3f [microns $y]] [$inst getOrient]]
    if {[[$inst getMaster] isFiller]} {
        incr fillers(revision)
        if {[info exists base($name)] && [lrange $base($name) 1 end] eq $place} {
            incr fillers(kept)
        }
        continue
    }
    if {![info exists base($name)]} {
        lappend found(added) "$name $master $place"
        continue
    }
    lassign $base($name) base_master base_x base_y base_orient
    if {$master ne $base_master} {
        lappend found(resized) "$name $base_master -> $master"
    }
    if {$place ne [list $base_x $base_y $base_orient]} {
        lappend found(moved) "$name $master [list $base_x $base_y $base_orient] -> $place"
    }
}
foreach name [array names base] {
    if {[filler [lindex $base($name) 0]]} {
        incr fillers(base)
    } elseif {[[block] findInst $name] eq "NULL"} {
        lappend found(removed) "$name [lindex $base($name) 0]"
    }
}

set out [open $build/reports/count.txt w]
set total 0
foreach kind $kinds {
    incr total [llength $found($kind)]
}
set summary "count: added [llength $found(added)], moved [llength $found(moved)], resized [llength $found(resized)],\
    removed [llength $found(removed)], [expr {$total}] cells in all"
puts $summary
puts $out $summary
puts "count: fillers $fillers(base) in the base, $fillers(revision) in the revision, $fillers(kept) of them in the same place"
puts $out "count: fillers $fillers(base) in the base, $fillers(revision) in the revision, $fillers(kept) of them in the same place"
foreach kind $kinds {
    foreach entry [lsort $found($kind)] {
        puts $out "$kind $entry"
    }
}
close $out
