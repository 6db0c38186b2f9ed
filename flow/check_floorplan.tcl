# Holds a saved step to the floorplan and scan targets of the settings: outline, utilization, SRAM places and keep-outs,
# pin places, the coherence region, scan chains and routing layers. CHECK_STAGE names the step; CHECK_CASE may name a script that alters the design first.
set previous $::env(CHECK_STAGE)
source flow/setup.tcl
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}
set failures {}
proc fail {check detail} {
    lappend ::failures $check
    puts "check: $check FAILED: $detail"
}

# Outline
set die [[block] getDieArea]
set core [[block] getCoreArea]
set outline [list [microns [$die dx]] [microns [$die dy]]]
set core_now [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
foreach {name now fixed} [list die $outline $die_size core $core_now $core_box] {
    foreach a $now b $fixed {
        if {abs($a - $b) > 0.005} {
            fail outline "$name is $now um, not $fixed"
            break
        }
    }
}

# Utilization: cells, taps and SRAMs over the core

set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set used_share [expr {$used / $core_area}]
puts "check: utilization [format %.1f [expr {100 * $used_share}]]%"
if {$used_share < $utilization - 0.01 || $used_share > $utilization + $utilization_growth} {
    fail utilization "[format %.3f $used_share] lies outside $utilization to [expr {$utilization + $utilization_growth}]"
}

# SRAMs: orientation, rows standing in from the core edge, and no cell inside the keep-out around each
set halo [dbu $macro_halo]
set keep_outs {}
foreach inst [sram_instances] {
    if {![regexp {(u_(?:ens|flt)\d+)} [$inst getName] -> short]} {
        fail orientation "[$inst getName] belongs to neither buffer"
        continue
    }
    lassign [dict get $sram_places $short] x y orientation
    if {[$inst getOrient] ne $orientation} {
        fail orientation "$short is [$inst getOrient], not $orientation"
    }
    set box [$inst getBBox]
    if {abs([microns [$box xMin]] - $x) > 0.005 || abs([microns [$box yMin]] - $y) > 0.005} {
        fail sram_place "$short stands at [microns [$box xMin]] [microns [$box yMin]], not $x $y"
    }
    set gap [microns [expr {min([$box yMin] - [$core yMin], [$core yMax] - [$box yMax])}]]
    if {[string match u_ens* $short] && ($gap < $row_standoff - $macro_y_pitch || $gap > $row_standoff + $macro_y_pitch)} {
        fail keep_out "$short stands [format %.1f $gap] um from the core edge, not about $row_standoff um"
    }
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
        lassign $keep_out x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
            if {$intruders <= 5} {
                fail keep_out "[$inst getName] lies within $macro_halo um of an SRAM"
            }
        }
    }
}

# Pins on their edges, at their places
foreach row $pin_rows {
    lassign $row edge layer position pitch patterns
    foreach name [pin_row_ports $patterns] {
        set bterm [[block] findBTerm $name]
        set pin [$bterm getBBox]
        set side [expr {[$pin xMin] <= [$die xMin] ? "west" : [$pin xMax] >= [$die xMax] ? "east" :
                        [$pin yMin] <= [$die yMin] ? "south" : [$pin yMax] >= [$die yMax] ? "north" : "inside"}]
        set along [expr {$side in {west east} ? [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]] :
                         [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]}]
        set layers {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        set layers [lsort -unique $layers]
        if {$side ne $edge} {
            fail pins "$name lies on the $side edge, not the $edge"
        } elseif {abs($along - $position) > 0.005} {
            fail pins "$name lies at $along um along the $edge edge, not $position"
        } elseif {$layers ne $layer} {
            fail pins "$name is on $layers, not $layer"
        }
        set position [expr {$position + $pitch}]
    }
}

# Coherence port registers inside their corner region
lassign $coherence_region x0 y0 x1 y1
set coherence_count 0
foreach inst [[block] getInsts] {
    if {![regexp $coherence_cells [$inst getName]]} {
        continue
    }
    incr coherence_count
    set box [$inst getBBox]
    if {[microns [$box xMin]] < $x0 - 0.005 || [microns [$box yMin]] < $y0 - 0.005 ||
        [microns [$box xMax]] > $x1 + 0.005 || [microns [$box yMax]] > $y1 + 0.005} {
        fail coherence "[$inst getName] lies outside the region ($x0, $y0) to ($x1, $y1)"
    }
}
if {$coherence_count == 0} {
    fail coherence "no cell matches $coherence_cells"
}

# Scan chains: each from scan_in to scan_out, on one clock, never ending on a flop that only feeds another flop.
# Repair may have put buffers or inverters into a chain, so the trace passes through them.
proc passes_through {inst} {
    set master [[$inst getMaster] getName]
    if {![info exists ::repeater($master)]} {
        set cell [lindex [get_lib_cells */$master] 0]
        set ::repeater($master) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    return $::repeater($master)
}
proc scan_successors {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} {
                lappend found port:[$port getName]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [$inst getName]
            } elseif {[$iterm isInputSignal] && [passes_through $inst]} {
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend nets [$pin getNet]
                    }
                }
            }
        }
    }
    return $found
}

set chained {}
set chains 0
foreach clock {clk ring_clk} count [list $clk_chains $ring_chains] {
    set members [scan_flops $clock]
    for {set index 0} {$index < $count} {incr index} {
        set chain [expr {$chains + $index}]
        set net [[[block] findBTerm scan_in\[$chain\]] getNet]
        set last ""
        set length 0
        set ended 0
        while {$net ne "NULL" && $length <= [llength $members]} {
            set next [scan_successors $net]
            if {"port:scan_out\[$chain\]" in $next} {
                set ended 1
                break
            }
            if {[llength $next] != 1} {
                fail chains "chain $chain forks or stops after [expr {$last eq "" ? "scan_in\[$chain\]" : $last}]: [lrange $next 0 3]"
                break
            }
            set last [lindex $next 0]
            if {$last ni $members} {
                fail chains "chain $chain on $clock holds $last, which is no scan flop of $clock"
            }
            lappend chained $last
            incr length
            set net [[[[block] findInst $last] findITerm Q] getNet]
        }
        if {!$ended} {
            fail chains "chain $chain does not reach scan_out\[$chain\]"
        } elseif {![may_end_chain $last]} {
            fail chains "chain $chain ends on $last, which only feeds another flop"
        }
        puts "check: chain $chain on $clock, $length flops"
    }
    incr chains $count
}
set all_flops [concat [scan_flops clk] [scan_flops ring_clk]]
if {[llength $chained] != [llength $all_flops] || [llength [lsort -unique $chained]] != [llength $chained]} {
    fail chains "[llength $chained] places in chains for [llength $all_flops] scan flops"
}
if {[[block] findBTerm scan_in\[$chains\]] ne "NULL"} {
    fail chains "the block has more scan inputs than the $chains chains of the settings"
}

# Routing layers: signals up to the top signal layer, supplies on met1, met4 and met5 with pins on met5
set top_signal [lindex [split $signal_layers -] 1]
set top_level [[[[ord::get_db] getTech] findLayer $top_signal] getRoutingLevel]
foreach port [[block] getBTerms] {
    foreach bpin [$port getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$port getSigType] in {POWER GROUND}} {
                if {[$layer getName] ne "met5"} {
                    fail layers "supply pin [$port getName] on [$layer getName]"
                }
            } elseif {[$layer getRoutingLevel] > $top_level} {
                fail layers "pin [$port getName] on [$layer getName], above $top_signal"
            }
        }
    }
}
foreach net [[block] getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getName] ni {met1 met4 met5}} {
                fail layers "[$net getName] has a wire on [$layer getName]"
                break
            }
        }
    }
}
if {$top_signal ne "met4"} {
    fail layers "the settings route signals up to $top_signal, not met4"
}

if {[llength $failures]} {
    puts "check: [llength $failures] failures in [lsort -unique $failures]"
    exit 1
}
puts "check: $previous holds to the floorplan and scan targets"
