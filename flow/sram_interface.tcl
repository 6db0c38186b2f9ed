# SRAM interface cells, placed by hand before global placement
# Read data leaves each SRAM half a period before its capture register takes it, and a read pin drives 27.6 fF at most,
# so each register of a port-0 pin, with any gate between, stands in the rows in front of that pin and stays there.

# Free sites by row, with the taps already in them
set rows {}
foreach row [[block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] {}]
}
proc row_of {y x0 x1} {
    for {set index 0} {$index < [llength $::rows]} {incr index} {
        lassign [lindex $::rows $index] row_y low high
        if {$row_y == $y && $x0 >= $low && $x1 <= $high} {
            return $index
        }
    }
    return -1
}
proc take {index x0 x1} {
    set row [lindex $::rows $index]
    lset row 5 [concat [lindex $row 5] [list [list $x0 $x1]]]
    lset ::rows $index $row
}
foreach inst [[block] getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set index [row_of [$box yMin] [$box xMin] [$box xMax]]
        if {$index >= 0} {
            take $index [$box xMin] [$box xMax]
        }
    }
}

# Puts a cell on the free sites nearest to a point, within a few rows of it, and fixes it there
proc place_in_front {inst x y} {
    set width [[$inst getMaster] getWidth]
    # Tie cells keep a free site on each side, as in detailed placement
    set pad [expr {[[$inst getMaster] getName] eq $::tie_cell}]
    set best {}
    for {set index 0} {$index < [llength $::rows]} {incr index} {
        lassign [lindex $::rows $index] row_y low high site orient taken
        if {abs($row_y - $y) > [dbu 30.0] || $x < $low - [dbu 30.0] || $x > $high + [dbu 30.0]} {
            continue
        }
        set start [expr {$low + round(double($x - $width / 2 - $low) / $site) * $site}]
        set margin [expr {$pad * $site}]
        for {set step 0} {$step < 400} {incr step} {
            set candidate [expr {$start + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
            if {$candidate - $margin < $low || $candidate + $width + $margin > $high} {
                continue
            }
            set clear 1
            foreach span $taken {
                if {$candidate - $margin < [lindex $span 1] && $candidate + $width + $margin > [lindex $span 0]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                set cost [expr {abs($candidate + $width / 2 - $x) + abs($row_y - $y)}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $index $candidate $margin]
                }
                break
            }
        }
    }
    if {![llength $best]} {
        error "sram interface: no room near [$inst getName]"
    }
    lassign $best cost index left margin
    lassign [lindex $::rows $index] row_y low high site orient
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    take $index [expr {$left - $margin}] [expr {$left + $width + $margin}]
}

# A point just outside the keep-out in front of a pin, and a step further out
proc in_front {macro iterm depth} {
    set box [$macro getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set out [expr {[dbu $::macro_halo] + [dbu 2.0] + $depth}]
    set gaps [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
    switch [lindex [lsort -integer -stride 2 -index 0 $gaps] 1] {
        west { return [list [expr {[$box xMin] - $out}] $y] }
        east { return [list [expr {[$box xMax] + $out}] $y] }
        south { return [list $x [expr {[$box yMin] - $out}]] }
        north { return [list $x [expr {[$box yMax] + $out}]] }
    }
}

set placed 0
foreach macro [sram_instances] {
    set wrapper [string range [$macro getName] 0 [string last . [$macro getName]]]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![regexp {^(dout0|din0|addr0|csb0|web0)} [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        set step [dbu 6.0]
        set depth 0
        set frontier [list $net]
        while {[llength $frontier]} {
            set next {}
            foreach net $frontier {
                foreach other [$net getITerms] {
                    set inst [$other getInst]
                    if {$inst eq $macro || [$inst isFixed] || [string first $wrapper [$inst getName]] != 0} {
                        continue
                    }
                    # An input comes from its register alone; an output goes through the wrapper's gates to its register
                    if {[$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]} {
                        place_in_front $inst {*}[in_front $macro $iterm $depth]
                        incr placed
                        if {[$iterm isOutputSignal] && ![[$inst getMaster] isSequential]} {
                            foreach pin [$inst getITerms] {
                                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                                    lappend next [$pin getNet]
                                }
                            }
                        }
                    }
                }
            }
            set frontier $next
            incr depth $step
        }
    }
}
# Clock gates of each wrapper
# The gate of clk0 and the gate of the input registers stand side by side in front of clk0, so that the tree builder
# puts them on one leaf. The macro's clock and its input registers' clock then start together, which keeps the hold
# margin at the macro inputs.
set gates 0
foreach macro [sram_instances] {
    set wrapper [string range [$macro getName] 0 [string last . [$macro getName]]]
    lassign [in_front $macro [$macro findITerm clk0] 0] x y
    foreach inst [[block] getInsts] {
        if {[string first $wrapper [$inst getName]] == 0 && ![$inst isFixed]
            && [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
            place_in_front $inst $x $y
            incr gates
        }
    }
}
puts "placement: $placed SRAM interface cells and $gates SRAM clock gates fixed in front of their pins"
