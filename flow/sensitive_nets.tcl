# Coupling, timing and protection of the nets into asynchronous set and reset pins and into the SRAMs of a final layout
set previous final
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
add_shift_mode
read_corner_parasitics $previous

set failures {}
proc fail {check detail} {
    lappend ::failures $check
    puts "check: $check FAILED: $detail"
}

# Sensitive pins by net
# Every sky130_fd_sc_hd flop with an asynchronous clear or preset has it on RESET_B or SET_B.
set flop_classes {RESET_B reset SET_B set}
set macro_classes {clk clock csb select web write addr address din data wmask mask}
set sensitive [dict create]
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set macro [$master isBlock]
    if {!$macro && ![$master isSequential]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set mterm [$iterm getMTerm]
        if {$net eq "NULL" || [$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set name [$mterm getName]
        if {$macro} {
            if {![regexp {^([a-z]+)([01])} $name -> base port] || ![dict exists $macro_classes $base]} {
                error "sensitive nets: no class for SRAM pin [$inst getName]/$name"
            }
            dict lappend sensitive [$net getName] [list $iterm [dict get $macro_classes $base] $port]
        } elseif {[dict exists $flop_classes $name]} {
            dict lappend sensitive [$net getName] [list $iterm [dict get $flop_classes $name] ""]
        }
    }
}

# A bump on a net of the buffer tree ahead of those pins is passed on, so the tree counts too, up to the first flop, port
# or cell with more than one input
set pending {}
dict for {name pins} $sensitive {
    if {[lindex $pins 0 1] in {reset set}} {
        lappend pending $name
    }
}
# In operation the reset pins stand released (high), and so does every net of their trees, but for one behind an odd
# number of inverters.
set held_high [dict create]
foreach name $pending {
    dict set held_high $name 1
}
while {[llength $pending]} {
    set pending [lassign $pending name]
    foreach driver [[[block] findNet $name] getITerms] {
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || [[$inst getMaster] isSequential]} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        set upstream [[lindex $inputs 0] getNet]
        if {[llength $inputs] != 1 || $upstream eq "NULL"} {
            continue
        }
        if {![dict exists $sensitive [$upstream getName]]} {
            lappend pending [$upstream getName]
        }
        dict lappend sensitive [$upstream getName] [list [lindex $inputs 0] tree ""]
        if {![dict exists $held_high [$upstream getName]]} {
            set inverting [regexp {__(clk)?inv_} [[$inst getMaster] getName]]
            dict set held_high [$upstream getName] [expr {[dict get $held_high $name] ^ $inverting}]
        }
    }
}

# Port 1 of an SRAM is off when csb1 is tied high and clk1 low; a glitch on any of its pins then does nothing.
proc tied_to {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        foreach mterm [[[$driver getInst] getMaster] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                return ""
            }
        }
        return [[$driver getMTerm] getName]
    }
    return ""
}

set port1_off [dict create]
foreach sram [sram_instances] {
    dict set port1_off [$sram getName] [expr {[tied_to [$sram findITerm csb1]] eq "HI" && [tied_to [$sram findITerm clk1]] eq "LO"}]
}

# Wire and coupling capacitance from the extraction with the maximum rules
# The file escapes the dots of a name and the database does not, so names are matched without escapes. Coupling to
# another net of the reset trees is counted apart: those nets hold still in operation, so they are no aggressors.
set wanted [dict create]
set quiet [dict create]
dict for {name pins} $sensitive {
    dict set wanted [string map {\\ {}} $name] $name
    if {[lindex $pins 0 1] in {reset set tree}} {
        dict set quiet $name 1
    }
}
set spef_file $::env(FLOW_BUILD)/spef/$previous.max.spef
set spef [open $spef_file]
set index [dict create]
set all_names [dict create]
set capacitance [dict create]
set aggressors [dict create]
set resistance [dict create]
set femto 1.0
set ohm 1.0
set current ""
set section ""
while {[gets $spef line] >= 0} {
    set words [split [string trim $line]]
    switch -glob -- [lindex $words 0] {
        {\*C_UNIT} {
            set femto [expr {[lindex $words 1] * ([lindex $words 2] eq "PF" ? 1000.0 : 1.0)}]
        }
        {\*R_UNIT} {
            set ohm [expr {[lindex $words 1] * ([lindex $words 2] eq "KOHM" ? 1000.0 : 1.0)}]
        }
        {\*D_NET} {
            set key [lindex $words 1]
            set current_key $key
            set section ""
            if {[dict exists $index $key]} {
                set current [dict get $index $key]
            } elseif {[dict exists $wanted [string map {\\ {}} $key]]} {
                set current [dict get $wanted [string map {\\ {}} $key]]
            } else {
                set current ""
                continue
            }
            dict set capacitance $current [list [expr {[lindex $words 2] * $femto}] 0.0 0.0]
            dict set aggressors $current [dict create]
            dict set resistance $current 0.0
        }
        {\*CAP} - {\*RES} - {\*CONN} {
            set section [lindex $words 0]
        }
        {\*END} {
            set current ""
        }
        {\*[0-9]*} {
            if {$current eq "" && [llength $words] == 2} {
                dict set all_names [lindex $words 0] [string map {\\ {}} [lindex $words 1]]
                if {[dict exists $wanted [string map {\\ {}} [lindex $words 1]]]} {
                    dict set index [lindex $words 0] [dict get $wanted [string map {\\ {}} [lindex $words 1]]]
                }
            }
        }
        {[0-9]*} {
            if {$current ne "" && $section eq "*CAP" && [llength $words] == 4} {
                lassign [dict get $capacitance $current] total coupling still
                set other [lindex [split [lindex $words 2] :] 0]
                if {$other eq $current_key} {
                    set other [lindex [split [lindex $words 1] :] 0]
                }
                set other [expr {[dict exists $index $other] ? [dict get $index $other] : $other}]
                set value [expr {[lindex $words 3] * $femto}]
                if {[dict exists $quiet $other]} {
                    set still [expr {$still + $value}]
                } else {
                    set coupling [expr {$coupling + $value}]
                    set aggressor [expr {[dict exists $all_names $other] ? [dict get $all_names $other] : $other}]
                    dict update aggressors $current victim {
                        if {![dict exists $victim $aggressor]} {
                            dict set victim $aggressor 0.0
                        }
                        dict set victim $aggressor [expr {[dict get $victim $aggressor] + $value}]
                    }
                }
                dict set capacitance $current [list $total $coupling $still]
            } elseif {$current ne "" && $section eq "*RES" && [llength $words] == 4} {
                dict set resistance $current [expr {[dict get $resistance $current] + [lindex $words 3] * $ohm}]
            }
        }
    }
}
close $spef

# Timing
proc sta_pin {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {![llength $pin]} {
        error "sensitive nets: the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $pin
}

# Worst of the slacks that the timer has; an untimed pin reads as infinite
proc worst {values} {
    set timed {}
    foreach value $values {
        if {[string is double -strict $value] && abs($value) < 1e6} {
            lappend timed $value
        }
    }
    return [expr {[llength $timed] ? [tcl::mathfunc::min {*}$timed] : ""}]
}

# Nets of the layout by their names without escapes, as the parasitics name the aggressors
set nets_by_name [dict create]
foreach net [[block] getNets] {
    dict set nets_by_name [string map {\\ {}} [$net getName]] $net
}

# Fastest 20-80% edge of a net's driver at any corner, in ns; 20 ps where the timer has none
set fastest_edge [dict create]
proc fastest_edge {name} {
    if {[dict exists $::fastest_edge $name]} {
        return [dict get $::fastest_edge $name]
    }
    set edge ""
    if {[dict exists $::nets_by_name $name]} {
        set net [dict get $::nets_by_name $name]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set edge [get_property [sta_pin $iterm] slew_min]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set edge [get_property [get_ports [$bterm getName]] slew_min]
            }
        }
    }
    if {![string is double -strict $edge] || $edge > 1e6 || $edge < 0.02} {
        set edge 0.02
    }
    dict set ::fastest_edge $name $edge
    return $edge
}

proc ns {value} {
    return [expr {$value eq "" ? "-" : [format %.3f $value]}]
}

# Nets
# The load sets about half the 20-80% slew of an edge (0.69 RC against 1.39 RC), and a neighbour that switches the other
# way with a faster edge adds up to twice the coupling (Miller factor 3). The crosstalk delay is taken as the coupling
# ratio times the slew at the pin.
# A bump must lift a net that stands low to the lowest switching threshold of its loads (0.42 VDD), or pull one that
# stands high down to the highest (0.48 VDD). Each limit keeps 0.7 of that distance.
set limit $::env(SENSITIVE_LIMIT)
set limit_high $::env(SENSITIVE_LIMIT_HIGH)
set ss_supply 1.60
set rows {}
set counts [dict create]
foreach name [lsort -dictionary [dict keys $sensitive]] {
    set net [[block] findNet $name]
    set pins [dict get $sensitive $name]
    set classes [lsort -unique [lmap pin $pins {lindex $pin 1}]]
    set kind [expr {[lindex $pins 0 1] in {reset set tree} ? "async" : "macro"}]
    dict incr counts $kind

    set fanout [llength [$net getBTerms]]
    set driver ""
    set driver_cell ""
    set pin_load 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            set driver_cell [[[$iterm getInst] getMaster] getName]
        } elseif {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            incr fanout
            set port [get_property [sta_pin $iterm] liberty_port]
            if {$port ne ""} {
                set pin_load [expr {$pin_load + [get_property $port capacitance] * 1000.0}]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver_cell "port [$bterm getName]"
        }
    }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]

    if {![dict exists $capacitance $name]} {
        fail parasitics "$name has no net in $spef_file"
        continue
    }
    # The coupling charges the wire and the gates of the loads together; the driver's hold is not counted.
    lassign [dict get $capacitance $name] wire_load coupling still
    set wire_ratio [expr {$wire_load > 0 ? $coupling / $wire_load : 0.0}]
    set ratio [expr {$coupling / ($wire_load + $pin_load)}]

    # Peak noise on a driven net
    # The driver holds the net, so an aggressor edge of T (0-100%, the 20-80% slew over 0.6) lifts it by at most
    # R * Cc * VDD / T, and never by more than the charge-sharing share. R is the driver's holding resistance at the slow
    # corner, from its own 20-80% slew (1.39 R C), plus the whole resistance of the wire.
    set driver_slew ""
    if {$driver ne ""} {
        set driver_slew [get_property [sta_pin $driver] slew_max]
    } else {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver_slew [get_property [get_ports [$bterm getName]] slew_max]
            }
        }
    }
    set noise $ratio
    set holding ""
    if {[string is double -strict $driver_slew] && $driver_slew > 0 && $driver_slew < 1e6} {
        set holding [expr {$driver_slew * 1e-9 / (1.386 * ($wire_load + $pin_load) * 1e-15) + [dict get $resistance $name]}]
        set driven 0.0
        dict for {aggressor value} [dict get $aggressors $name] {
            set driven [expr {$driven + $holding * $value * 1e-15 / ([fastest_edge $aggressor] * 1e-9 / 0.6)}]
        }
        set noise [expr {min($ratio, $driven)}]
    }

    # Timing of the sensitive pins; a clock pin answers for every timed pin of its SRAM
    set tied [expr {$driver ne "" && [tied_to $driver] ne ""}]
    set loads [lmap pin $pins {lindex $pin 0}]
    set checked $loads
    if {"clock" in $classes && !$tied} {
        set checked {}
        foreach pin $pins {
            foreach iterm [[[lindex $pin 0] getInst] getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                    lappend checked $iterm
                }
            }
        }
    }
    set setup [worst [lmap iterm $checked {get_property [sta_pin $iterm] slack_max}]]
    set hold [worst [lmap iterm $checked {get_property [sta_pin $iterm] slack_min}]]
    set slews [dict create]
    foreach minmax {max min} {
        dict set slews $minmax [tcl::mathfunc::max 0.0 {*}[lmap iterm $loads {
            set slew [get_property [sta_pin $iterm] slew_$minmax]
            expr {[string is double -strict $slew] && $slew < 1e6 ? $slew : 0.0}
        }]]
    }
    set delay_setup [expr {$ratio * [dict get $slews max]}]
    set delay_hold [expr {$ratio * [dict get $slews min]}]

    # Protection
    # Nets that must hold still (resets, presets, ties) and SRAM clocks, where a bump makes a false edge, are held to the
    # charge-sharing bump. Every timed pin is also held to its slack less the crosstalk delay.
    set ports [lsort -unique [lmap pin $pins {lindex $pin 2}]]
    set held_off [expr {$tied && $ports eq "1"}]
    foreach pin $pins {
        if {$held_off && ![dict get $port1_off [[[lindex $pin 0] getInst] getName]]} {
            set held_off 0
        }
    }
    set net_limit $limit
    set ndr [$net getNonDefaultRule]
    set reasons {}
    set over 0
    if {$ndr ne "NULL"} {
        lappend reasons "non-default rule [$ndr getName]"
    }
    if {$held_off} {
        lappend reasons "port 1 held off"
    } elseif {$kind eq "async" || $tied || "clock" in $classes} {
        set net_limit [expr {[dict exists $held_high $name] && [dict get $held_high $name] ? $limit_high : $limit}]
        if {$noise > $net_limit} {
            set over 1
            lappend reasons [format "bump %.3f VDD over %.2f, needs a non-default rule" $noise $net_limit]
        } else {
            lappend reasons [format "bump %.3f VDD under %.2f" $noise $net_limit]
        }
    }
    foreach side {setup hold} {
        set slack [set $side]
        set extra [set delay_$side]
        if {$slack eq "" || $extra eq "" || $held_off} {
            continue
        }
        if {$extra > $slack} {
            set over 1
            lappend reasons [format "%s slack %.3f ns under crosstalk %.3f ns" $side $slack $extra]
        } else {
            lappend reasons [format "%s slack %.3f ns covers crosstalk %.3f ns" $side $slack $extra]
        }
    }
    if {![llength $reasons]} {
        fail protection "$name has neither a timed pin nor a rule"
        continue
    }
    if {$over} {
        fail limit "$name ([join $classes ,]): [join $reasons {; }]"
    }

    lappend rows [list $noise [join [list $name $kind [join $classes ,] [llength $pins] $fanout [format %.1f $length] \
        $driver_cell [format %.2f $wire_load] [format %.2f $coupling] [format %.3f $wire_ratio] [format %.2f $pin_load] \
        [format %.3f $ratio] [format %.3f [expr {$ss_supply * $noise}]] \
        [ns [dict get $slews max]] [ns $delay_setup] [ns $setup] \
        [ns [dict get $slews min]] [ns $delay_hold] [ns $hold] \
        [expr {$over ? "over" : "ok"}] [join $reasons {; }] [format %.2f $still] \
        [expr {$holding eq "" ? "-" : [format %.0f $holding]}] [format %.3f $noise] $net_limit] \t]]
}

# Table, worst coupling first
set out [open $::env(SENSITIVE_OUT) w]
puts $out [join {net kind class pins fanout wire_um driver c_wire_ff c_coupling_ff wire_ratio c_pins_ff ratio bump_v_ss slew_max_ns \
    crosstalk_max_ns setup_slack_ns slew_min_ns crosstalk_min_ns hold_slack_ns verdict protection c_still_ff r_hold_ohm noise limit} \t]
foreach row [lsort -real -decreasing -index 0 $rows] {
    puts $out [lindex $row 1]
}
close $out

foreach kind {async macro} {
    if {![dict exists $counts $kind]} {
        fail found "no $kind nets on $previous"
    } else {
        puts "check: [dict get $counts $kind] $kind nets"
    }
}
if {[llength $rows]} {
    lassign [lindex [lsort -real -decreasing -index 0 $rows] 0] ratio row
    puts "check: worst bump [format %.3f $ratio] VDD on [lindex [split $row \t] 0], limits $limit and $limit_high (standing high)"
}
if {[llength $failures]} {
    puts "check: [llength $failures] failures in [lsort -unique $failures]"
    exit 1
}
puts "check: every sensitive net of $previous is protected"
