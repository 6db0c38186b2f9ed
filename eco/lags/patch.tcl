# Release 1.1 edit of a routed 1.0 layout: the LAGS register and the patch logic, placed beside the cells that they
# read, repaired and globally routed. Every cell of the 1.0 layout keeps its place and size.
set previous base
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
add_shift_mode
set_routing_layers -signal $signal_layers -clock $clock_layers
source eco/lib.tcl
source eco/lags/settings.tcl

set report [open $build/reports/patch.txt w]
proc note {text} {
    puts "lags: $text"
    puts $::report $text
}

cell_names base_cells
remove_fillers
global_route -start_incremental

# Registers of the layout by their RTL names
# Synthesis names a flip-flop after its register with a suffix from the first dollar sign.
foreach inst [[block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set key [lindex [split $name \$] 0]
    lappend found_cells($key) $inst
}

proc layout_cell {name} {
    if {![info exists ::found_cells($name)]} {
        error "lags: no cell $name in the layout"
    }
    if {[llength $::found_cells($name)] != 1} {
        error "lags: [llength $::found_cells($name)] cells are named $name"
    }
    return [lindex $::found_cells($name) 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "lags: [$inst getName] has no net on $pin"
    }
    return [$iterm getNet]
}

# A port bit of the patch names the bit of a register: held_address[3] reads u_registers.held_address[3].
proc register_bit {register port} {
    if {[regexp {\[(\d+)\]$} $port -> bit]} {
        return "$register\[$bit\]"
    }
    return $register
}

# Patch netlist
set file [open $::env(LAGS_PATCH_NETLIST)]
set text [read $file]
close $file
if {[regexp {\massign\M} $text]} {
    error "lags: the patch netlist joins nets by assign, which this script does not take"
}
set patch_cells {}
foreach {match master name body} [regexp -all -inline {(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set pins {}
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $body] {
        if {[string match *'* $net]} {
            error "lags: patch cell $name ties $pin to a constant"
        }
        lappend pins $pin $net
    }
    lappend patch_cells $master [string trim $name _] $pins
}
if {![llength $patch_cells]} {
    error "lags: no cells in $::env(LAGS_PATCH_NETLIST)"
}

# Nets of the patch ports
# Inputs read registers of the layout, or the nets that the rewired pins leave. New nets carry the outputs and the
# patch's inner signals.
foreach {port register} $patch_registers {
    set register_of($port) $register
}
foreach {old new register pin} $patch_rewired {
    set rewired_old($old) [list $register $pin]
    set rewired_new($new) [list $register $pin]
}

# Names of register bits keep their brackets escaped, as the 1.0 netlist writes them, so that no bus is formed
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc new_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
    }
    return $net
}

# Rewired pins of a port bit, and the register cell or gate that holds them
proc rewired_cell {entry port} {
    lassign $entry register pin
    if {[regexp {\[(\d+)\]$} $port -> bit]} {
        return [list [layout_cell "$register\[$bit\]"] $pin]
    }
    return [list [layout_cell $register] $pin]
}

proc patch_net {port} {
    set base [lindex [split $port \[] 0]
    if {[info exists ::register_of($base)]} {
        return [pin_net [layout_cell [register_bit $::register_of($base) $port]] Q]
    }
    if {[info exists ::rewired_old($base)]} {
        lassign [rewired_cell $::rewired_old($base) $port] inst pin
        return [pin_net $inst $pin]
    }
    if {[info exists ::rewired_new($base)]} {
        lassign [rewired_cell $::rewired_new($base) $port] inst pin
        return [new_net "lags_[string map {[ _ ] {}} $port]"]
    }
    if {$base eq "largest_lag"} {
        return [new_net [escaped [register_bit $::new_register $port]]]
    }
    if {$base eq "largest_lag_next"} {
        return [new_net "lags_[string map {[ _ ] {}} $port]"]
    }
    if {[regexp {^_\d+_$} $port]} {
        return [new_net "lags_patch[string trimright $port _]"]
    }
    error "lags: patch port $port is not in the settings"
}

# The nets of the rewired pins are taken before any pin moves.
set rewired_pins {}
foreach {master name pins} $patch_cells {
    foreach {pin port} $pins {
        set net_of($port) [patch_net $port]
        set base [lindex [split $port \[] 0]
        if {[info exists rewired_new($base)]} {
            lappend rewired_pins $port
        }
    }
}
foreach port [lsort -unique $rewired_pins] {
    lassign [rewired_cell $rewired_new([lindex [split $port \[] 0]) $port] inst pin
    set iterm [$inst findITerm $pin]
    note "rewired: [$inst getName]/$pin from [[$iterm getNet] getName] to [$net_of($port) getName]"
    $iterm disconnect
    $iterm connect $net_of($port)
}

# Patch cells
set new_cells {}
foreach {master name pins} $patch_cells {
    set master_object [[ord::get_db] findMaster $master]
    if {$master_object eq "NULL"} {
        error "lags: no cell $master in the library"
    }
    set inst [odb::dbInst_create [block] $master_object lags_patch_$name]
    foreach {pin port} $pins {
        [$inst findITerm $pin] connect $net_of($port)
    }
    lappend new_cells $inst
}
note "patch: [llength $new_cells] logic cells"

# The new register
# Each bit takes the reset and scan enable of the register named in the settings, whose reset is the synchronized
# main reset.
set like_reset [pin_net [layout_cell "$new_register_like\[1\]"] RESET_B]
set like_scan_enable [pin_net [layout_cell "$new_register_like\[1\]"] SCE]
set like_place [[layout_cell "$new_register_like\[1\]"] getLocation]
set register_cells {}
for {set bit 0} {$bit < $new_register_width} {incr bit} {
    set one [expr {($new_register_reset >> $bit) & 1}]
    set master [[ord::get_db] findMaster [dict get $new_register_cells $one]]
    set suffix [expr {$one ? {$_DFFE_PN1P_} : {$_DFFE_PN0P_}}]
    set inst [odb::dbInst_create [block] $master "[escaped [register_bit $new_register "x\[$bit\]"]]$suffix"]
    [$inst findITerm [expr {$one ? "SET_B" : "RESET_B"}]] connect $like_reset
    [$inst findITerm SCE] connect $like_scan_enable
    [$inst findITerm D] connect [new_net "lags_largest_lag_next_$bit"]
    [$inst findITerm Q] connect [new_net [escaped "$new_register\[$bit\]"]]
    $inst setLocation {*}$like_place
    $inst setPlacementStatus PLACED
    lappend register_cells $inst
}
lappend new_cells {*}$register_cells

# Starting places: each new cell at the centre of the 1.0 cells that it joins, repeated so that cells which join only
# new cells move between their neighbours. Nets of many pins (resets, scan enables) do not pull.
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}

set core [[block] getCoreArea]
foreach inst $new_cells {
    set x($inst) [expr {([$core xMin] + [$core xMax]) / 2}]
    set y($inst) [expr {([$core yMin] + [$core yMax]) / 2}]
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach other [neighbours $inst] {
            if {[info exists x($other)]} {
                set other_x $x($other)
                set other_y $y($other)
            } else {
                lassign [$other getLocation] other_x other_y
            }
            set sum_x [expr {$sum_x + $other_x}]
            set sum_y [expr {$sum_y + $other_y}]
            incr count
        }
        if {$count} {
            set x($inst) [expr {$sum_x / $count}]
            set y($inst) [expr {$sum_y / $count}]
        }
    }
}
foreach inst $new_cells {
    $inst setLocation [expr {round($x($inst))}] [expr {round($y($inst))}]
    $inst setPlacementStatus PLACED
}

# Clock leaves
# A leaf is a buffer of the clk tree that drives register clock pins with no clock gate above it, so that the new
# register sees every edge of clk.
set clk_net [[[block] findBTerm clk] getNet]
proc clock_source {net gates_pass} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq $::clk_net} {
            return [expr {$inverted ? "inverted clk" : "clk"}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return none
        }
        set kind [[[$driver getInst] getMaster] getName]
        if {[regexp {__(clk)?buf_\d+$} $kind]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {[regexp {__(clk)?inv_\d+$} $kind]} {
            set inverted [expr {!$inverted}]
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {$gates_pass && [regexp {__sdlclkp|__dlclkp} $kind]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } else {
            return $kind
        }
        if {$net eq "NULL"} {
            return none
        }
    }
    return none
}

set leaves {}
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__(clk)?buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set drives_registers 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
            set drives_registers 1
            break
        }
    }
    if {$drives_registers && [clock_source $net 0] eq "clk"} {
        lappend leaves [$driver getInst] $net
    }
}
if {![llength $leaves]} {
    error "lags: no leaf buffer of the clk tree without a clock gate"
}
note "clock: [expr {[llength $leaves] / 2}] leaf buffers of clk have no clock gate above them"

proc distance {inst other} {
    lassign [$inst getLocation] x y
    lassign [$other getLocation] other_x other_y
    return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

foreach inst $register_cells {
    set best ""
    foreach {buffer net} $leaves {
        set length [distance $inst $buffer]
        if {$best eq "" || $length < $best_length} {
            set best $buffer
            set best_net $net
            set best_length $length
        }
    }
    [$inst findITerm CLK] connect $best_net
    note "clock: [$inst getName] on [$best getName] ([$best_net getName]), [format %.1f [microns $best_length]] um away"
}

# Scan
# The register goes into the nearest clk chain, ahead of a flip-flop whose scan input comes straight from another
# clk flip-flop, so that shift sees one clock on both sides.
set candidates {}
foreach inst [[block] getInsts] {
    if {[info exists base_cells([$inst getName])] && [$inst findITerm SCD] ne "NULL"
        && ![regexp $synchronizer_flops [$inst getName]]} {
        set scan_net [[$inst findITerm SCD] getNet]
        set clock_net [[$inst findITerm CLK] getNet]
        if {$scan_net eq "NULL" || $clock_net eq "NULL"} {
            continue
        }
        set driver [$scan_net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
            continue
        }
        set previous_clock [[[$driver getInst] findITerm CLK] getNet]
        if {$previous_clock eq "NULL" || [clock_source $clock_net 1] ne "clk" || [clock_source $previous_clock 1] ne "clk"} {
            continue
        }
        lappend candidates $inst
    }
}
set first [lindex $register_cells 0]
set next ""
foreach inst $candidates {
    set length [distance $first $inst]
    if {$next eq "" || $length < $next_length} {
        set next $inst
        set next_length $length
    }
}
if {$next eq ""} {
    error "lags: no clk scan flop to stitch the new register ahead of"
}
set scan_iterm [$next findITerm SCD]
set scan_net [$scan_iterm getNet]
set previous_cell [[$scan_net getFirstOutput] getInst]
$scan_iterm disconnect
foreach inst $register_cells {
    [$inst findITerm SCD] connect $scan_net
    set scan_net [[$inst findITerm Q] getNet]
}
$scan_iterm connect $scan_net
note "scan: [join [lmap inst $register_cells {$inst getName}] { -> }] stitched between [$previous_cell getName] and\
    [$next getName]"

global_connect

# Legal places for the new cells alone, then repair of the changed nets
# Every other net and cell is dont_touch while repair runs, so that nothing else of the routed block changes.
proc changed_nets {cells} {
    set nets {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
                lappend nets $net
            }
        }
    }
    return [lsort -unique $nets]
}

place_alone [cells_since base_cells]
destroy_wires [changed_nets [cells_since base_cells]]
global_route -end_incremental
estimate_parasitics -global_routing
report_stage patched

# The clock leaves stay as built: only their wires to the new registers are new.
foreach net [changed_nets [cells_since base_cells]] {
    set free($net) 1
}
foreach {buffer net} $leaves {
    unset -nocomplain free($net)
}
set fence {}
foreach net [[block] getNets] {
    if {![info exists free($net)] && ![$net isDoNotTouch]} {
        lappend fence $net
    }
}
foreach inst [[block] getInsts] {
    if {[info exists base_cells([$inst getName])] && ![$inst isDoNotTouch]} {
        lappend fence $inst
    }
}
foreach object $fence {
    $object setDoNotTouch 1
}
global_route -start_incremental
repair_design {*}$repair_design_options -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05
foreach object $fence {
    $object setDoNotTouch 0
}
place_alone [cells_since base_cells]
destroy_wires [changed_nets [cells_since base_cells]]
global_route -end_incremental

# Nets that coupling could flip
# The check of sensitive nets lists, on the 1.0 layout, the reset nets whose coupled charge comes near a switching
# threshold. Each gets the wider and further spaced wire of the settings and is routed again. Nets somewhat under the
# limit are taken too, because the new routes of their neighbours can push them over.
set file [open $::env(LAGS_SENSITIVE_NETS)]
set lines [lrange [split [string trim [read $file]] \n] 1 end]
close $file
create_ndr -name sensitive_spacing {*}$sensitive_rule
set protected {}
foreach line $lines {
    set fields [split $line \t]
    if {[lindex $fields 1] ne "async" || [lindex $fields 23] <= $sensitive_share * [lindex $fields 24]} {
        continue
    }
    set net [[block] findNet [lindex $fields 0]]
    if {$net eq "NULL"} {
        error "lags: sensitive net [lindex $fields 0] is not in the layout"
    }
    assign_ndr -ndr sensitive_spacing -net [$net getName]
    lappend protected $net
    note "protected: [$net getName] ([lindex $fields 2], bump [lindex $fields 23] VDD against [lindex $fields 24] on the 1.0 layout)"
}
global_route -start_incremental
destroy_wires $protected
global_route -end_incremental

# Cells by kind
set kinds {}
foreach inst [cells_since base_cells] {
    dict incr kinds [[$inst getMaster] getName]
}
note "cells: [llength [cells_since base_cells]] added"
dict for {kind count} $kinds {
    note "cells: $count $kind"
}
close $report

estimate_parasitics -global_routing
report_stage global_route
save_stage global_route
