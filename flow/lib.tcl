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
    # A chain ends on a flop with a reset, so that scan_out is known after reset in functional mode.
    set inst [[block] findInst $name]
    if {[$inst findITerm RESET_B] eq "NULL" && [$inst findITerm SET_B] eq "NULL"} {
        return 0
    }
    set net [[$inst findITerm Q] getNet]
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
    foreach scene [sta::scenes] {
        set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
        set total [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
        set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
        puts [format "slack %s: setup %.3f ns, TNS %.3f ns, hold %.3f ns" [$scene name] $setup $total $hold]
    }
}

# Scan shift beside the functional mode, at both corners, so that repair also sees hold on the scan paths
proc add_shift_mode {} {
    read_sdc -mode shift $::env(SDC_SHIFT)
    set_mode shift
    set_propagated_clock [all_clocks]
    define_scene shift_slow -mode shift -liberty [list $::env(LIB_SLOW) $::env(SRAM_LIB)]
    define_scene shift_fast -mode shift -liberty [list $::env(LIB_FAST) $::env(SRAM_LIB)]
    set_mode func
}

# Case analysis leaves the nets of the scan controls without slews, so their buffer trees would pass every limit check
# here and fail sign-off's. Repairs that must see them lift the case analysis first; the constraints are read again after.
proc free_scan_controls {} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
}

proc hold_scan_controls {} {
    read_sdc $::env(SDC_FUNC)
    uplevel #0 run_hook constraints
}

# Extracted parasitics for each scene: slow scenes with the maximum rules, fast ones with the minimum
proc extract_corners {} {
    set spef_dir $::env(FLOW_BUILD)/scratch
    file mkdir $spef_dir
    foreach {rules role} {max slow min fast} {
        extract_parasitics -ext_model_file $::env(RCX_RULES_DIR)/rules.openrcx.sky130A.$rules.calibre
        write_spef $spef_dir/$rules.spef
        foreach scene [sta::scenes] {
            if {[string match *$role [$scene name]]} {
                read_spef -corner [$scene name] $spef_dir/$rules.spef
            }
        }
    }
}

# Ports of a pin row, in order: each pattern's matches sorted by bit
proc pin_row_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
        if {![llength $matched]} {
            error "no port matches $pattern"
        }
        lappend names {*}$matched
    }
    return $names
}

# Parasitics of a routed stage, as extracted by flow/extract.tcl: slow scenes with the maximum rules, fast ones with the minimum
proc read_corner_parasitics {stage} {
    foreach {rules role} {max slow min fast} {
        set spef $::env(FLOW_BUILD)/spef/$stage.$rules.spef
        if {![file exists $spef]} {
            error "no parasitics $spef"
        }
        foreach scene [sta::scenes] {
            if {[string match *$role [$scene name]]} {
                read_spef -corner [$scene name] $spef
            }
        }
    }
}

# Port buffers and the SRAM interface cells, which the placement fixed in front of the macro pins. Power recovery leaves
# them alone: the port buffers carry the port budgets, and the interface cells the read and hold margins at the macros.
proc interface_cells {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[regexp {^(input|output)[0-9]+$} [$inst getName]] || [$inst getPlacementStatus] eq "FIRM"} {
            lappend found [$inst getName]
        }
    }
    return $found
}

# Nets of the reset trees: every net into an asynchronous set or reset pin, and every net of the buffers and inverters
# ahead of one
proc reset_tree_nets {} {
    set found [dict create]
    set frontier {}
    foreach inst [[block] getInsts] {
        foreach term [$inst getITerms] {
            if {[lsearch -exact {RESET_B SET_B} [[$term getMTerm] getName]] >= 0 && [$term getNet] ne "NULL"} {
                lappend frontier [$term getNet]
            }
        }
    }
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {[dict exists $found [$net getName]] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            dict set found [$net getName] $net
            foreach term [$net getITerms] {
                set master [[$term getInst] getMaster]
                if {[$term isOutputSignal] && [regexp {__(buf|inv|clkbuf|clkinv)_[0-9]+$} [$master getName]]} {
                    foreach input [[$term getInst] getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                            lappend next [$input getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return [dict values $found]
}

# Twice the layers' spacing on every net of the reset trees, so that no switching neighbour couples enough charge onto
# a reset to flip a register. Nets that already have the rule are left as they are.
proc protect_reset_nets {} {
    if {[[[block] getTech] findNonDefaultRule reset_spacing] eq "NULL" && [[block] findNonDefaultRule reset_spacing] eq "NULL"} {
        create_ndr -name reset_spacing -spacing *2
    }
    set count 0
    foreach net [reset_tree_nets] {
        if {[$net getNonDefaultRule] eq "NULL"} {
            assign_ndr -ndr reset_spacing -net [$net getName]
            incr count
        }
    }
    puts "protect: $count reset nets take twice the spacing"
}

# Drivers of long reset-tree nets at full strength
# A net's bump from coupling also grows with its driver's holding resistance, so the spacing rule alone left long
# single hops behind a clkbuf_4 or buf_6 over the bound.
proc strengthen_reset_drivers {} {
    set count 0
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
    foreach net [reset_tree_nets] {
        set box [$net getTermBBox]
        set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double([[block] getDbUnitsPerMicron])}]
        if {$span < 100} continue
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set inst [$term getInst]
                if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__buf_16"} {
                    $inst swapMaster $master
                    incr count
                }
            }
        }
    }
    puts "strengthen: $count reset drivers to buf_16"
}
