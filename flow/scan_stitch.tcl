# Scan chains by location, from a first global placement
# The clk flops are cut into vertical strips of equal count, one a chain, and each chain runs up the west half of its strip and
# down the east half, so that it starts and ends near the south edge where the scan pins are. The ring_clk flops form one chain.

proc flop_centre {name} {
    set box [[[block] findInst $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops in bands of the given height, alternating direction, upwards or downwards
proc snake_order {flops band upwards} {
    set keyed {}
    foreach flop $flops {
        lassign [flop_centre $flop] x y
        set row [expr {$y / $band}]
        if {!$upwards} {
            set row [expr {-$row}]
        }
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Removes the logic that drove a net which nothing reads any more, such as the tie-off of a scan output
proc remove_unread {net} {
    if {[llength [$net getBTerms]] || [llength [data_loads $net]]} {
        return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
            return
        }
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_unread $input
    }
}

proc port_net {name} {
    set port [[block] findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] [$inst getName]_scan]
        $q connect $net
    }
    return $net
}

# Joins the flops from scan_in[index] to scan_out[index]; falling-edge flops go first so that no bit is lost
proc stitch_chain {index flops falling} {
    set first {}
    set rest {}
    foreach flop $flops {
        if {$flop in $falling} {
            lappend first $flop
        } else {
            lappend rest $flop
        }
    }
    set order [concat $first $rest]
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && ![may_end_chain [lindex $order $last]]} {
        incr last -1
    }
    if {$last < 0} {
        error "scan: chain $index has no flop that may end it"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set net [port_net scan_in\[$index\]]
    foreach flop $order {
        set inst [[block] findInst $flop]
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }

    # scan_out was tied off until now
    set port [[block] findBTerm scan_out\[$index\]]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        remove_unread $old
    }
    $port connect $net
    return [llength $order]
}

# A strip in which no flop may end a chain takes the nearest flop that may from the strip beside it.
proc balance_enders {strips} {
    for {set index 0} {$index < [llength $strips]} {incr index} {
        set members [lindex $strips $index]
        if {[llength [lmap flop $members {if {[may_end_chain $flop]} {set flop} else continue}]]} {
            continue
        }
        set neighbour [expr {$index > 0 ? $index - 1 : $index + 1}]
        set edge [lindex [flop_centre [lindex $members [expr {$index > 0 ? 0 : "end"}]]] 0]
        set best ""
        foreach flop [lindex $strips $neighbour] {
            if {[may_end_chain $flop]} {
                set distance [expr {abs([lindex [flop_centre $flop] 0] - $edge)}]
                if {$best eq "" || $distance < $nearest} {
                    set best $flop
                    set nearest $distance
                }
            }
        }
        if {$best eq ""} {
            error "scan: neither strip $index nor strip $neighbour holds a flop that may end a chain"
        }
        puts "scan: strip $index takes $best from strip $neighbour to end its chain"
        lset strips $neighbour [lsearch -all -inline -not -exact [lindex $strips $neighbour] $best]
        lset strips $index [concat $members [list $best]]
    }
    return $strips
}

set band [dbu 40.0]
set chain 0
foreach clock {clk ring_clk} count [list $clk_chains $ring_chains] {
    set flops [scan_flops $clock]
    set falling [lmap cell [all_registers -fall_clock $clock -cells -edge_triggered] {get_full_name $cell}]
    set by_x [lsort -integer -index 0 [lmap flop $flops {list [lindex [flop_centre $flop] 0] $flop}]]
    set size [expr {int(ceil(double([llength $by_x]) / $count))}]
    set strips {}
    for {set strip 0} {$strip < $count} {incr strip} {
        lappend strips [lmap entry [lrange $by_x [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]] {lindex $entry 1}]
    }
    foreach members [balance_enders $strips] {
        set half [expr {[llength $members] / 2}]
        set west [lrange $members 0 [expr {$half - 1}]]
        set east [lrange $members $half end]
        set length [stitch_chain $chain [concat [snake_order $west $band 1] [snake_order $east $band 0]] $falling]
        puts "scan: chain $chain on $clock, $length flops"
        incr chain
    }
}
