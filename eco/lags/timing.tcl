# Worst paths into the pins that the release 1.1 edit changes, on a final layout and its parasitics: setup at the slow
# scenes and hold at the fast ones, in both modes. CHANGED_OUT names the table.
set previous final
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
add_shift_mode
read_corner_parasitics $previous
source eco/lags/settings.tcl

# Endpoints: the pins that the edit rewired and the scan pin after the new register, as its report names them, and on a
# changed layout also the new register's data and scan pins
set file [open $::env(CHANGED_REPORT)]
set report [split [read $file] \n]
close $file
set endpoints {}
foreach line $report {
    if {[regexp {^rewired: (\S+) from} $line -> pin]} {
        lappend endpoints $pin
    } elseif {[regexp { stitched between \S+ and (\S+)$} $line -> inst]} {
        lappend endpoints $inst/SCD
    }
}
foreach inst [[block] getInsts] {
    set key [lindex [split [string map {\\ {}} [$inst getName]] \$] 0]
    regsub {\[\d+\]$} $key {} key
    if {$key eq $new_register} {
        lappend endpoints [$inst getName]/D [$inst getName]/SCD
    }
}
set endpoints [lsort -unique $endpoints]
if {[llength $endpoints] < 7} {
    error "changed paths: only [llength $endpoints] endpoints found"
}

set out [open $::env(CHANGED_OUT) w]
puts $out [join {scene check endpoint slack_ns startpoint} \t]
foreach endpoint $endpoints {
    set pin [get_pins -quiet $endpoint]
    if {![llength $pin]} {
        error "changed paths: the timer has no pin $endpoint"
    }
    foreach scene [sta::scenes] {
        set delay [expr {[string match *fast [$scene name]] ? "min" : "max"}]
        set paths [find_timing_paths -to $pin -scenes [$scene name] -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            continue
        }
        set path [lindex $paths 0]
        puts $out [join [list [$scene name] [expr {$delay eq "max" ? "setup" : "hold"}] $endpoint \
            [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]]] \t]
    }
}
close $out
puts "changed paths: [llength $endpoints] endpoints timed"
