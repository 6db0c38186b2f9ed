# Timing of a routed stage of cfpd in one mode (TIMING_MODE, func or shift) at one corner (TIMING_CORNER, slow or fast)
# on the parasitics of flow/extract.tcl: reports, and the worst slack at every endpoint. Each mode and corner is timed
# in a session of its own, as sign-off times them, and the constraints are read again once the parasitics are in: the
# port budgets count from the mean clock arrival that the session sees when it reads them.
set previous $::env(TIMING_STAGE)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set ::clock_tree_built 1
source flow/cells.tcl
source flow/settings.tcl
source flow/lib.tcl
set build $::env(FLOW_BUILD)
switch $corner {
    slow { set cell_lib $::env(LIB_SLOW); set rules max }
    fast { set cell_lib $::env(LIB_FAST); set rules min }
    default { error "TIMING_CORNER must be slow or fast, not '$corner'" }
}
switch $mode {
    func { set sdc $::env(SDC_FUNC); set scene $corner }
    shift { set sdc $::env(SDC_SHIFT); set scene shift_$corner }
    default { error "TIMING_MODE must be func or shift, not '$mode'" }
}

define_corners $corner
read_liberty -corner $corner $cell_lib
read_liberty -corner $corner $::env(SRAM_LIB)
read_db $build/$previous.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_mode func

proc read_constraints {sdc} {
    read_sdc $sdc
    uplevel #0 run_hook constraints
    set_propagated_clock [all_clocks]
}
read_constraints $sdc
set spef $build/spef/$previous.$rules.spef
if {![file exists $spef]} {
    error "no parasitics $spef"
}
read_spef -corner $corner $spef

# The constraints again, now that the clock arrivals include the wires
read_constraints $sdc
puts "timing: $mode at $corner, clk ports [expr {$clk_mean != 0.0 ? "against a mean arrival of $clk_mean ns" : "against [get_full_name [lindex $clk_ports 3]]"}]"

# For a diagnosis against a sign-off run: the port delays that sign-off applied in this mode at this corner
# (TIMING_PORTS lists a file for each mode), which leaves the timers' own differences.
set tag $previous.$scene
if {[info exists ::env(TIMING_PORTS)] && $::env(TIMING_PORTS) ne ""} {
    set file [open [dict get $::env(TIMING_PORTS) $mode]]
    set count 0
    while {[gets $file line] >= 0} {
        if {[regexp {^set_(input|output)_delay } $line]} {
            regsub { -add_delay} $line {} line
            eval $line
            incr count
        }
    }
    close $file
    if {!$count} {
        error "no port delay in [dict get $::env(TIMING_PORTS) $mode]"
    }
    puts "timing: $mode at $corner, $count port delays from [dict get $::env(TIMING_PORTS) $mode]"
    set tag $previous.$scene.signoff_ports
}
report_stage $tag

set out [open $::env(TIMING_OUT) w]
foreach {delay kind} {max setup min hold} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        set pin [get_full_name [get_property $end endpoint]]
        set start [get_full_name [get_property $end startpoint]]
        puts $out [join [list $scene $kind $pin [get_property $end slack] $start] \t]
    }
}
close $out
