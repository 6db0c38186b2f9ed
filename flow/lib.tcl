# Procedures shared by the layout steps

proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} {
        return
    }
    set hook $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

proc block {} {
    return [[[ord::get_db] getChip] getBlock]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc sram_instances {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $::sram_master} {
            lappend found $inst
        }
    }
    return $found
}

# Input pins on a net, other than the scan pins
proc data_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD SCE}} {
            lappend loads $iterm
        }
    }
    return $loads
}

# A chain must not end on a synchronizer's flop, nor on any flop whose output only feeds another flop
proc may_end_chain {name} {
    if {[regexp $::synchronizer_flops $name]} {
        return 0
    }
    set net [[[[block] findInst $name] findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 1
    }
    set loads [data_loads $net]
    if {[llength $loads] != 1} {
        return 1
    }
    set load [lindex $loads 0]
    return [expr {![[[$load getInst] getMaster] isSequential] || [[$load getMTerm] getName] ne "D"}]
}

# Registers of a clock that have a scan input; the SRAMs count as registers too
proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [[block] findInst [get_full_name $cell]]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops [$inst getName]
        }
    }
    return [lsort $flops]
}

# Writes the step's DEF and database; the database comes last, as make goes by it
proc save_stage {name} {
    set build $::env(FLOW_BUILD)
    write_def $build/$name.def
    write_db $build/$name.odb.new
    file rename -force $build/$name.odb.new $build/$name.odb
}

# Timing and limits of the design as it stands, into the report folder
proc report_stage {name} {
    set reports $::env(FLOW_BUILD)/reports
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $reports/$name.setup.txt
    report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/$name.hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.limits.txt
    report_design_area
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
}
