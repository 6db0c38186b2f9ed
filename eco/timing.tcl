# Timing of the moved interface of a saved step at the revision's budgets; ECO_STAGE names the step
set previous $::env(ECO_STAGE)
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
add_shift_mode

read_corner_parasitics $previous

set reports $build/reports
set out [open $reports/$previous.interface.txt w]
foreach scene [sta::scenes] {
    puts $out [format "slack %s: setup %.3f ns, TNS %.3f ns, hold %.3f ns" [$scene name] \
        [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}

# Worst slack of each interface, by scene
set interfaces [list \
    coherence_outputs -to [get_ports {coh_valid coh_value* coh_pixel*}] \
    sample_inputs -from [get_ports {smp_valid smp_data* smp_frame_start smp_tile_start}] \
    coh_ready -from [get_ports coh_ready]]
foreach {name side ports} $interfaces {
    foreach scene [sta::scenes] {
        set worst {}
        foreach delay {max min} {
            set path [lindex [find_timing_paths -scenes [$scene name] -path_delay $delay $side $ports -group_path_count 1] 0]
            if {$path eq ""} {
                lappend worst none
            } else {
                lappend worst [format %.3f [get_property $path slack]] \
                    [get_full_name [get_property $path [expr {$side eq "-to" ? "endpoint" : "startpoint"}]]]
            }
        }
        puts $out "interface $name [$scene name]: setup [lrange $worst 0 1], hold [lrange $worst 2 3]"
    }
}

# Port delays as resolved, for the ports of each budget
foreach mode {func shift} {
    write_sdc -mode $mode $reports/$previous.$mode.sdc
    set sdc [open $reports/$previous.$mode.sdc]
    foreach line [split [read $sdc] \n] {
        if {[regexp {^set_(input|output)_delay .*\{?(smp_valid|coh_valid|coh_ready|coh_pixel\[15\]|smp_data\[0\])\}?\s*\]?$} $line]} {
            puts $out "constraint $mode: $line"
        }
    }
    close $sdc
}
close $out

report_checks -path_delay max -to [get_ports {coh_valid coh_value* coh_pixel*}] -scenes slow -group_path_count 3 \
    -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 3 > $reports/$previous.coherence.txt
report_checks -path_delay max -from [get_ports {smp_valid smp_data* smp_frame_start smp_tile_start}] -scenes slow \
    -group_path_count 3 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 3 > $reports/$previous.samples.txt
report_checks -path_delay max -from [get_ports coh_ready] -scenes slow -group_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $reports/$previous.coh_ready.txt
report_checks -path_delay min -through [get_ports {coh_* smp_*}] -scenes fast -group_path_count 3 -digits 3 \
    > $reports/$previous.interface_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$previous.limits.txt
