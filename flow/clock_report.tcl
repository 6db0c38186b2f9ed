# Clock trees of a saved stage as built, by clock and corner
set stage final
if {[info exists ::env(CLOCK_STAGE)]} {
    set stage $::env(CLOCK_STAGE)
}
set previous $stage
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

# Parasitics
# The layout is rebuilt in place, so parasitics older than its database belong to another layout. Each figure below comes
# from a report that names its scene, because the pins' timing properties take the extremes over all scenes.
set database $build/$stage.odb
foreach rules {max min} {
    set spef $build/spef/$stage.$rules.spef
    if {[file exists $spef] && [file mtime $spef] < [file mtime $database]} {
        error "clock_report: $spef is older than $database"
    }
}
read_corner_parasitics $stage
set scenes {}
foreach scene [sta::scenes] {
    if {[string match *slow [$scene name]] || [string match *fast [$scene name]]} {
        lappend scenes [$scene name]
    }
}
set database_time [clock format [file mtime $database] -format "%Y-%m-%d %H:%M" -gmt 1]

# Tree walk from a driver through buffers, inverters and clock gates, the gates being sinks as well
proc walk_tree {clock driver depth} {
    global tree_cells tree_pins sinks
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
        return
    }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            dict incr tree_cells($clock) [get_property $cell ref_name]
            lappend tree_pins($clock) $load {*}$outputs
            walk_tree $clock $outputs [expr {$depth + 1}]
        } elseif {[get_property $cell is_clock_gate]} {
            lappend sinks($clock) [list $load gate $depth]
            lappend tree_pins($clock) $load {*}$outputs
            walk_tree $clock $outputs [expr {$depth + 1}]
        } elseif {[get_property $cell is_memory]} {
            lappend sinks($clock) [list $load sram $depth]
        } elseif {[get_property $load is_register_clock]} {
            lappend sinks($clock) [list $load register $depth]
        } elseif {[llength $outputs]} {
            error "clock_report: [get_full_name $load] of clock $clock is neither a tree cell nor a sink"
        }
    }
}

set clocks [lmap clock [all_clocks] {get_full_name $clock}]
set sink_clock {}
foreach clock $clocks {
    set tree_cells($clock) {}
    set sinks($clock) {}
    set port [get_property [get_clocks $clock] sources]
    set tree_pins($clock) [list $port]
    walk_tree $clock $port 0
    if {![llength $sinks($clock)]} {
        error "clock_report: clock $clock reaches no sink"
    }
    foreach sink $sinks($clock) {
        dict set sink_clock [get_full_name [lindex $sink 0]] $clock
    }
}

# Port registers
# These are the registers and clock gates that the sample, coherence and ring ports reach, or are driven by, through logic
# alone. The clock ports stay out, since they reach every register of their clock.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set port_registers {}
foreach port [get_ports {smp_* coh_* ring_*}] {
    if {[get_full_name $port] in $clock_ports} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
        set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
        dict set port_registers [get_full_name $cell] 1
    }
}

# Arrival of a clock's rising and falling edge at a pin, as early and late readings of one scene
proc edge_arrivals {scene clock pin} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 5 $pin
    }
    set arrivals {}
    foreach edge {rise fall} mark {{\^} v} {
        set line ""
        regexp -line "^\\($clock $mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text line rise_early rise_late fall_early fall_late
        if {$line eq ""} {
            error "clock_report: no arrival of $clock $edge at [get_full_name $pin] in scene $scene"
        }
        if {$rise_early ne "---"} {
            lappend arrivals $rise_early $rise_late
        } else {
            lappend arrivals $fall_early $fall_late
        }
    }
    return $arrivals
}

proc largest_slew {scene pin} {
    with_output_to_variable text {
        report_slews -scenes $scene -digits 5 $pin
    }
    set slews [lmap {match value} [regexp -all -inline {:(\d+\.\d+)} $text] {set value}]
    return [tcl::mathfunc::max {*}$slews]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Pulse widths with the constraints' derates, as the timing checks read them
set width_count {}
set worst_width {}
set largest_limit {}
foreach scene $scenes {
    with_output_to_variable text {
        report_check_types -min_pulse_width -scenes $scene -max_count 1000000 -digits 4
    }
    foreach {match pin phase required actual slack} [regexp -all -inline -line \
            {^(\S+) \((high|low)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)} $text] {
        if {![dict exists $sink_clock $pin]} {
            continue
        }
        set key [list $scene [dict get $sink_clock $pin] $phase]
        dict incr width_count $key
        if {![dict exists $worst_width $key] || $slack < [lindex [dict get $worst_width $key] 3]} {
            dict set worst_width $key [list $pin $required $actual $slack]
        }
        if {![dict exists $largest_limit $key] || $required > [dict get $largest_limit $key]} {
            dict set largest_limit $key $required
        }
    }
}
foreach scene $scenes {
    foreach clock $clocks {
        foreach phase {high low} {
            if {![dict exists $width_count [list $scene $clock $phase]]} {
                error "clock_report: no $phase pulse-width check on clock $clock in scene $scene"
            }
        }
    }
}

# Derated latency range at the registers and SRAMs
set derated_range {}
foreach scene $scenes {
    foreach clock $clocks {
        set early {}
        set late {}
        foreach sink $sinks($clock) {
            if {[lindex $sink 1] ne "gate"} {
                lassign [edge_arrivals $scene $clock [lindex $sink 0]] rise_early rise_late
                lappend early $rise_early
                lappend late $rise_late
            }
        }
        dict set derated_range $scene $clock [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
}

# Tree figures without derates
# The derates widen every reading by 5% each way, which would hide the tree's own skew and duty cycle, so they are lifted
# for the rest of the session. Insertion delay and skew count at the registers and SRAMs alone, because the builder
# clocks the gates early on purpose, ahead of their own subtrees.
unset_timing_derate

proc measure_tree {scene clock} {
    global sinks tree_pins port_registers
    set tree [dict create leaf {} gate {} port {} high {}]
    set period [get_property [get_clocks $clock] period]
    foreach sink $sinks($clock) {
        lassign $sink pin kind
        lassign [edge_arrivals $scene $clock $pin] rise_early rise fall_early fall
        dict lappend tree [expr {$kind eq "gate" ? "gate" : "leaf"}] $rise
        if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
            dict lappend tree port $rise
        }
        set high [expr {$fall - $rise}]
        dict lappend tree high $high
        if {![dict exists $tree high_pin] || $high < [dict get $tree high_min]} {
            dict set tree high_min $high
            dict set tree high_pin [get_full_name $pin]
        }
        if {![dict exists $tree low_pin] || $period - $high < [dict get $tree low_min]} {
            dict set tree low_min [expr {$period - $high}]
            dict set tree low_pin [get_full_name $pin]
        }
    }
    dict set tree slew 0.0
    foreach pin $tree_pins($clock) {
        set slew [largest_slew $scene $pin]
        if {$slew > [dict get $tree slew]} {
            dict set tree slew $slew
            dict set tree slew_pin [get_full_name $pin]
        }
    }
    return $tree
}

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

set rows {}
foreach scene $scenes {
    foreach clock $clocks {
        set tree [measure_tree $scene $clock]
        set period [get_property [get_clocks $clock] period]
        set leaf [dict get $tree leaf]
        set gates [dict get $tree gate]
        set port_rises [dict get $tree port]
        if {![llength $port_rises]} {
            error "clock_report: clock $clock has no port register"
        }
        set port_mean [mean $port_rises]
        foreach kind {register gate sram} {
            set count($kind) [llength [lsearch -all -index 1 $sinks($clock) $kind]]
        }
        set leaf_depths {}
        foreach sink $sinks($clock) {
            if {[lindex $sink 1] ne "gate"} {
                lappend leaf_depths [lindex $sink 2]
            }
        }
        set cells_total [tcl::mathop::+ 0 {*}[dict values $tree_cells($clock)]]
        lassign [dict get $derated_range $scene $clock] derated_min derated_max

        set figures [list \
            period_ns $period \
            sinks [llength $sinks($clock)] \
            sinks_register $count(register) \
            sinks_gate $count(gate) \
            sinks_sram $count(sram) \
            levels_max [tcl::mathfunc::max {*}$leaf_depths] \
            levels_min [tcl::mathfunc::min {*}$leaf_depths] \
            tree_cells $cells_total \
            insertion_min_ns [tcl::mathfunc::min {*}$leaf] \
            insertion_mean_ns [mean $leaf] \
            insertion_max_ns [tcl::mathfunc::max {*}$leaf] \
            skew_ns [spread $leaf] \
            gate_arrival_min_ns [expr {[llength $gates] ? [tcl::mathfunc::min {*}$gates] : 0}] \
            gate_arrival_max_ns [expr {[llength $gates] ? [tcl::mathfunc::max {*}$gates] : 0}] \
            port_registers [llength $port_rises] \
            port_mean_ns $port_mean \
            port_skew_ns [spread $port_rises] \
            port_offset_from_mean_ns [tcl::mathfunc::max {*}[lmap value $port_rises {expr {abs($value - $port_mean)}}]] \
            derated_latency_min_ns $derated_min \
            derated_latency_max_ns $derated_max \
            slew_max_ns [dict get $tree slew] \
            high_phase_min_ns [dict get $tree high_min] \
            low_phase_min_ns [dict get $tree low_min] \
            duty_cycle_min_percent [expr {100.0 * [tcl::mathfunc::min {*}[dict get $tree high]] / $period}] \
            duty_cycle_max_percent [expr {100.0 * [tcl::mathfunc::max {*}[dict get $tree high]] / $period}]]
        foreach phase {high low} {
            set key [list $scene $clock $phase]
            lassign [dict get $worst_width $key] pin required actual slack
            lappend figures \
                pulse_${phase}_checked_pins [dict get $width_count $key] \
                pulse_${phase}_largest_limit_ns [dict get $largest_limit $key] \
                pulse_${phase}_worst_width_ns $actual \
                pulse_${phase}_worst_limit_ns $required \
                pulse_${phase}_worst_slack_ns $slack
            set width_pin($phase) $pin
        }
        foreach {master number} [lsort -stride 2 -index 0 $tree_cells($clock)] {
            lappend figures cell_$master $number
        }
        foreach {figure value} $figures {
            lappend rows [list $stage $scene $clock $figure $value]
        }

        # Table
        set f [dict create {*}$figures]
        puts ""
        puts "Clock tree of $clock at $scene ($database of $database_time UTC, period [format %.3f $period] ns)"
        puts [format "  %-30s %d (registers %d, clock gates %d, SRAM clock pins %d)" sinks \
            [dict get $f sinks] $count(register) $count(gate) $count(sram)]
        puts [format "  %-30s %d (fewest %d)" "levels to a register or SRAM" [dict get $f levels_max] [dict get $f levels_min]]
        puts [format "  %-30s %d" "buffers and inverters" $cells_total]
        foreach {master number} [lsort -stride 2 -index 0 $tree_cells($clock)] {
            puts [format "  %-30s %d" "  $master" $number]
        }
        puts [format "  %-30s %.3f / %.3f / %.3f ns (min / mean / max)" "insertion delay" \
            [dict get $f insertion_min_ns] [dict get $f insertion_mean_ns] [dict get $f insertion_max_ns]]
        puts [format "  %-30s %.3f ns" skew [dict get $f skew_ns]]
        puts [format "  %-30s %.3f to %.3f ns" "arrival at the clock gates" \
            [dict get $f gate_arrival_min_ns] [dict get $f gate_arrival_max_ns]]
        puts [format "  %-30s %d, mean %.3f ns, skew %.3f ns, at most %.3f ns from the mean" "port registers" \
            [dict get $f port_registers] $port_mean [dict get $f port_skew_ns] [dict get $f port_offset_from_mean_ns]]
        puts [format "  %-30s %.3f to %.3f ns (early min to late max)" "latency with derates" $derated_min $derated_max]
        puts [format "  %-30s %.3f ns at %s" "largest slew" [dict get $f slew_max_ns] [dict get $tree slew_pin]]
        puts [format "  %-30s %.2f to %.2f %%" "duty cycle at the sinks" \
            [dict get $f duty_cycle_min_percent] [dict get $f duty_cycle_max_percent]]
        puts [format "  %-30s %.3f ns at %s" "narrowest high phase" [dict get $f high_phase_min_ns] [dict get $tree high_pin]]
        puts [format "  %-30s %.3f ns at %s" "narrowest low phase" [dict get $f low_phase_min_ns] [dict get $tree low_pin]]
        foreach phase {high low} {
            puts [format "  %-30s %.3f ns against %.3f ns, slack %.3f ns at %s (%d pins, largest limit %.3f ns)" \
                "$phase pulse with derates" [dict get $f pulse_${phase}_worst_width_ns] \
                [dict get $f pulse_${phase}_worst_limit_ns] [dict get $f pulse_${phase}_worst_slack_ns] \
                $width_pin($phase) [dict get $f pulse_${phase}_checked_pins] [dict get $f pulse_${phase}_largest_limit_ns]]
        }
    }
}

# Same tree with clkbuf and clkinv cells
# Each buffer and inverter takes the clock cell of nearest drive resistance in the slow library, on the same wires, to
# show what the clock cells would cost at the loads of this tree. The database is not written.
foreach library [get_libs *] {
    if {[get_property $library filename] eq $::env(LIB_SLOW)} {
        set slow_library [get_full_name $library]
    }
}

proc drive_resistance {library master} {
    set cell [get_lib_cells $library/$master]
    return [get_property [lindex [get_lib_pins -of_objects $cell -filter "direction == output"] 0] drive_resistance]
}

set swaps {}
foreach clock $clocks {
    foreach {master number} $tree_cells($clock) {
        if {[dict exists $swaps $master]} {
            continue
        }
        if {![regexp {^sky130_fd_sc_hd__(inv|buf)_\d+$} $master match family]} {
            continue
        }
        set own [drive_resistance $slow_library $master]
        set best ""
        foreach drive {1 2 4 8 16} {
            set candidate sky130_fd_sc_hd__clk${family}_$drive
            set distance [expr {abs([drive_resistance $slow_library $candidate] - $own)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        dict set swaps $master $best
    }
}
puts ""
foreach {master candidate} [lsort -stride 2 -index 0 $swaps] {
    puts "$master becomes $candidate"
}
foreach clock $clocks {
    foreach pin $tree_pins($clock) {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [dict exists $swaps [get_property $cell ref_name]]} {
            replace_cell [get_full_name $cell] [dict get $swaps [get_property $cell ref_name]]
        }
    }
}
foreach scene $scenes {
    foreach clock $clocks {
        set tree [measure_tree $scene $clock]
        set leaf [dict get $tree leaf]
        set figures [list \
            clock_cells_insertion_mean_ns [mean $leaf] \
            clock_cells_insertion_max_ns [tcl::mathfunc::max {*}$leaf] \
            clock_cells_skew_ns [spread $leaf] \
            clock_cells_slew_max_ns [dict get $tree slew]]
        foreach {figure value} $figures {
            lappend rows [list $stage $scene $clock $figure $value]
        }
        set f [dict create {*}$figures]
        puts ""
        puts [format "Clock $clock at $scene with clkbuf and clkinv cells: insertion delay %.3f mean, %.3f max, skew %.3f,\
            largest slew %.3f ns" [dict get $f clock_cells_insertion_mean_ns] [dict get $f clock_cells_insertion_max_ns] \
            [dict get $f clock_cells_skew_ns] [dict get $f clock_cells_slew_max_ns]]
    }
}

# Figures file
set table $build/reports/clock_tree.tsv
if {[info exists ::env(CLOCK_TSV)]} {
    set table $::env(CLOCK_TSV)
}
file mkdir [file dirname $table]
set out [open $table.new w]
puts $out [join {stage scene clock figure value} \t]
foreach row $rows {
    puts $out [join $row \t]
}
close $out
file rename -force $table.new $table
puts "clock tree figures in $table"
