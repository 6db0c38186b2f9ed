# Checks of a saved step for CI: every endpoint constrained, no constraint that matches nothing, legal SRAMs, supplies joined.
# CHECK_STAGE names the step and CHECK_SDC the constraints of one mode.
source flow/cells.tcl
source flow/settings.tcl
source flow/lib.tcl
set failures {}
proc fail {check detail} {
    lappend ::failures $check
    puts "check: $check FAILED: $detail"
}

# Each pattern of a query that finds nothing is recorded while the constraints are read
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query checked_$query
    proc $query {args} [format {
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects -hsc}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-quiet" ni $options} {
            foreach pattern $patterns {
                if {![llength [uplevel 1 [list checked_%1$s {*}$options $pattern]]]} {
                    lappend ::empty_queries "%1$s $pattern"
                }
            }
        }
        set found [uplevel 1 [list checked_%1$s {*}$args]]
        if {![llength $found] && ![llength $patterns]} {
            lappend ::empty_queries "%1$s $args"
        }
        return $found
    } $query]
}

set previous $::env(CHECK_STAGE)
set ::env(SDC_FUNC) $::env(CHECK_SDC)
source flow/setup.tcl
foreach query $empty_queries {
    fail constraints "[file tail $::env(CHECK_SDC)] matches nothing in '$query'"
}

# Endpoints
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
if {[string trim $unconstrained] ne ""} {
    fail endpoints [string trim $unconstrained]
}

# SRAMs: placed and fixed, inside the core, on the grid, apart
set core [[block] getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [sram_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail macros "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macros "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail macros "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail macros "$name overlaps $other"
        }
    }
    lappend boxes $name $box
}
if {[llength $boxes] != 20} {
    fail macros "found [expr {[llength $boxes] / 2}] SRAMs, not 10"
}

# Supplies: every supply pin on its net, and the grid in one piece
set unjoined 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            incr unjoined
            if {$unjoined <= 10} {
                fail supplies "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail supplies "$net grid: $message"
    }
}

if {[llength $failures]} {
    puts "check: [llength $failures] failures in [lsort -unique $failures]"
    exit 1
}
puts "check: $previous with [file tail $::env(CHECK_SDC)] passed"
