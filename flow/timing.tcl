# Timing of a routed stage of cfpd at one corner (TIMING_CORNER, slow or fast) on the parasitics of flow/extract.tcl:
# reports, and the worst slack at every endpoint. Each corner is timed in a session of its own, and the constraints are
# read again once the parasitics are in, as sign-off reads them: the port budgets count from the register whose clock
# arrival lies nearest the mean over the corners that the session holds, at the arrivals that it has when the
# constraints are read.
set previous $::env(TIMING_STAGE)
set corner $::env(TIMING_CORNER)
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

define_corners $corner
read_liberty -corner $corner $cell_lib
read_liberty -corner $corner $::env(SRAM_LIB)
read_db $build/$previous.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Both modes at this corner, then the corner's parasitics in every scene
set_mode func
read_sdc $::env(SDC_FUNC)
run_hook constraints
set_propagated_clock [all_clocks]
read_sdc -mode shift $::env(SDC_SHIFT)
set_mode shift
set_propagated_clock [all_clocks]
define_scene shift_$corner -mode shift -liberty [list $cell_lib $::env(SRAM_LIB)]
set spef $build/spef/$previous.$rules.spef
if {![file exists $spef]} {
    error "no parasitics $spef"
}
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
}

# The constraints again, now that the clock arrivals include the wires
set_mode func
read_sdc $::env(SDC_FUNC)
run_hook constraints
set_propagated_clock [all_clocks]
puts "timing: func at $corner, clk ports against [get_full_name [lindex $clk_ports 3]]"
set_mode shift
read_sdc -mode shift $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
puts "timing: shift at $corner, clk ports against [get_full_name [lindex $clk_ports 3]]"
set_mode func

# For the comparison with a sign-off run: the port delays of each mode taken from the constraints that sign-off
# applied at this corner. Dozens of registers lie within a few femtoseconds of the mean arrival, so the two tools may
# pick different ones as the reference, and the shared part of the clock tree, which pessimism removal credits, then
# differs by up to 0.1 ns on some port paths. With the same references the comparison judges the timer alone.
set tag $previous.$corner
if {[info exists ::env(TIMING_PORTS)] && $::env(TIMING_PORTS) ne ""} {
    foreach {mode sdc} $::env(TIMING_PORTS) {
        set_mode $mode
        set count 0
        set file [open $sdc]
        while {[gets $file line] >= 0} {
            if {[regexp {^set_(input|output)_delay .*-reference_pin} $line]} {
                regsub { -add_delay} $line {} line
                eval $line
                incr count
            }
        }
        close $file
        if {!$count} {
            error "no port delay with a reference pin in $sdc"
        }
        puts "timing: $mode at $corner, $count port delays from $sdc"
    }
    set_mode func
    set tag $previous.$corner.signoff_ports
}
report_stage $tag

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
