# Timing of a routed stage of cfpd on the parasitics of flow/extract.tcl: reports, and the worst slack at every endpoint
set previous $::env(TIMING_STAGE)
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
add_shift_mode
read_corner_parasitics $previous
report_stage $previous

set out [open $::env(TIMING_OUT) w]
foreach scene [sta::scenes] {
    foreach {delay kind} {max setup min hold} {
        set ends [find_timing_paths -scenes [$scene name] -path_delay $delay -group_path_count 100000 \
            -endpoint_path_count 1 -sort_by_slack]
        foreach end $ends {
            set pin [get_full_name [get_property $end endpoint]]
            set start [get_full_name [get_property $end startpoint]]
            puts $out [join [list [$scene name] $kind $pin [get_property $end slack] $start] \t]
        }
    }
}
close $out
