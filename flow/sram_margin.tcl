# SRAM paths of a routed stage at ss and ff, as constrained and with the SRAM derated from the kit's flip-flops.
# SRAM_MARGIN_STAGE names the step; SRAM_MARGIN_CASE may name a script that alters the timing first.
set previous $::env(SRAM_MARGIN_STAGE)
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
read_corner_parasitics $previous
source $::env(SRAM_DERATES)
if {[info exists ::env(SRAM_MARGIN_CASE)] && $::env(SRAM_MARGIN_CASE) ne ""} {
    source $::env(SRAM_MARGIN_CASE)
}

set macros [get_cells -hierarchical -filter "ref_name == $sram_master"]
if {[llength $macros] != 10} {
    error "sram_margin: [llength $macros] SRAMs found, 10 expected"
}
set sram_cell [get_lib_cells */$sram_master]

# Constraints of each pass: the functional mode as written, then the SRAM derates of one corner
proc constrain {derates} {
    read_sdc $::env(SDC_FUNC)
    run_hook constraints
    set_propagated_clock [all_clocks]
    foreach {kind value} $derates {
        set_timing_derate $kind -cell_delay $value $::sram_cell
    }
}

# Worst slack and its pin in one scene, or nothing when no path is constrained
proc worst {scene delay side pins} {
    set paths [find_timing_paths -scenes $scene -path_delay $delay $side $pins -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    set pin [get_property $path [expr {$side eq "-to" ? "endpoint" : "startpoint"}]]
    return [list [get_property $path slack] [get_full_name $pin]]
}

# Port-0 pins into the macros, by kind, and the clock pins that launch read data
set groups {}
foreach {name pattern} {address addr0* data din0* write_enable web0 chip_select csb0 mask wmask0*} {
    lappend groups into_macros/$name -to [get_pins -of_objects $macros -filter "name =~ $pattern"]
}
lappend groups into_macros -to [get_pins -of_objects $macros -filter "direction == input && name !~ clk*"]
set clock_pins [get_pins -of_objects $macros -filter "name == clk0"]
lappend groups out_of_macros -from $clock_pins

# A kind of pin with no timed path passes only if a tie cell drives every one of its pins.
proc tied {pins} {
    foreach pin $pins {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] != 1 || [get_property [get_cells -of_objects $drivers] ref_name] ne $::tie_cell} {
            return 0
        }
    }
    return [llength $pins]
}

# Passes: as constrained, then ss with the late SRAM derate, then ff with the early one
set passes [list \
    constrained {slow fast} {} \
    derived slow [list -late $sram_late_slow] \
    derived fast [list -early $sram_early_fast]]
foreach {pass scenes derates} $passes {
    constrain $derates
    foreach scene $scenes {
        foreach {delay check} {max setup min hold} {
            foreach {group side pins} $groups {
                set slack($pass,$group,$scene,$check) [worst $scene $delay $side $pins]
            }
        }
    }
    if {$pass eq "derived"} {
        report_checks -scenes $scenes -path_delay [expr {$scenes eq "slow" ? "max" : "min"}] -from $clock_pins -digits 3
    }
}

# The SRAM's own setup and hold times are not scaled by a derate, so the derived slack into the macros also takes off
# the growth of its setup time at ss and of its hold time at ff.
set check_margin(slow,setup) $sram_setup_margin
set check_margin(slow,hold) 0.0
set check_margin(fast,setup) 0.0
set check_margin(fast,hold) $sram_hold_margin

set out [open $::env(SRAM_MARGIN_OUT) w]
puts $out [join {group corner check constrained derived pin} \t]
set failed {}
foreach {group side pins} $groups {
    foreach scene {slow fast} {
        foreach check {setup hold} {
            set before $slack(constrained,$group,$scene,$check)
            set after $slack(derived,$group,$scene,$check)
            if {![llength $before] || ![llength $after]} {
                if {[string match into_macros/* $group] && [tied $pins]} {
                    puts $out [join [list $group $scene $check tied tied -] \t]
                } else {
                    lappend failed "no timed path in $group $scene $check"
                }
                continue
            }
            set margin [expr {$side eq "-to" ? $check_margin($scene,$check) : 0.0}]
            puts $out [join [list $group $scene $check [format %.3f [lindex $before 0]] \
                [format %.3f [expr {[lindex $after 0] - $margin}]] [lindex $after 1]] \t]
        }
    }
}
close $out

# Clock of each macro against its input registers
# The worst hold path into a macro's port-0 pins starts at an input register's clock pin and ends at clk0, so its two
# clock network delays give the input registers' clock and the macro's clock, as constrained.
constrain {}
set clocks [open [file rootname [file rootname $::env(SRAM_MARGIN_OUT)]].clocks.tsv.new w]
puts $clocks [join {macro corner input_registers_ns clk0_ns clk0_later_ns} \t]
foreach macro $macros {
    set pins [get_pins -of_objects $macro -filter "direction == input && name !~ clk* && name !~ wmask*"]
    foreach scene {slow fast} {
        with_output_to_variable text { report_checks -scenes $scene -path_delay min -to $pins -digits 3 }
        set latencies {}
        foreach line [split $text \n] {
            if {[string match "*clock network delay*" $line]} {
                lappend latencies [lindex $line 1]
            }
        }
        if {[llength $latencies] != 2} {
            lappend failed "[get_full_name $macro] $scene clock of the input registers"
            continue
        }
        lassign $latencies launch capture
        puts $clocks [join [list [get_full_name $macro] $scene $launch $capture [format %.3f [expr {$capture - $launch}]]] \t]
    }
}
close $clocks

# Hold into the macros at ff with the derived derates must keep this much
set hold_bar 0.05
set derived_hold [lindex $slack(derived,into_macros,fast,hold) 0]
if {[llength $derived_hold] && $derived_hold - $check_margin(fast,hold) < $hold_bar} {
    lappend failed [format "hold into the macros at ff of %.3f ns with the derived derates, under %.2f ns" \
        [expr {$derived_hold - $check_margin(fast,hold)}] $hold_bar]
}

if {[llength $failed]} {
    error "sram_margin: [join $failed {, }]"
}
puts "sram_margin: hold into the macros at ff [format %.3f [expr {$derived_hold - $check_margin(fast,hold)}]] ns with the derived derates, at least $hold_bar"
puts "sram_margin: late derate at ss $sram_late_slow, early derate at ff $sram_early_fast,\
    SRAM setup margin $sram_setup_margin ns at ss, hold margin $sram_hold_margin ns at ff"
