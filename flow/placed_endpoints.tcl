# Setup slack of every endpoint of a placed stage at the slow corner in functional mode, with the parasitics of the
# placement, for the register-group counts of the speed-grade trial
set previous $::env(ENDPOINT_STAGE)
source flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set out [open $::env(ENDPOINT_OUT) w]
set ends [find_timing_paths -path_delay max -scene slow -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::env(ENDPOINT_SLACK_MAX) -sort_by_slack]
foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    set start [get_full_name [get_property $end startpoint]]
    puts $out [join [list $pin [format %.3f [get_property $end slack]] $start] \t]
}
close $out
puts "placed_endpoints: [llength $ends] endpoints below $::env(ENDPOINT_SLACK_MAX) ns"
