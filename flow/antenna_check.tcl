# Antenna check of a routed stage of cfpd by OpenROAD's rules, as sign-off reads them: one line for each violated pin
set stage $::env(ANTENNA_STAGE)
set build $::env(FLOW_BUILD)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $build/$stage.def

set report $build/reports/$stage.antenna.rpt
set count [check_antennas -report_file $report]

set found {}
set net ""
set pin ""
set lines [split [read [set file [open $report]]] \n]
close $file
foreach line $lines {
    if {[regexp {^Net: (\S+)$} $line -> net]} {
        set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) \(} $line -> inst term]} {
        set pin [list $inst $term]
    } elseif {[string match *VIOLATED* $line]} {
        if {$net eq "" || $pin eq ""} {
            error "antenna check: a violation in $report names no net or pin"
        }
        lappend found [join [list $net {*}$pin] \t]
    } elseif {[regexp {^\s*(Layer:|Partial|Required|Cumulative|$)} $line] == 0} {
        error "antenna check: unparsed line in $report: $line"
    }
}
set found [lsort -unique $found]
set out [open $build/reports/$stage.antenna.tsv w]
foreach entry $found {
    puts $out $entry
}
close $out
puts "antenna: $stage has [llength $found] violated pins on $count nets"
