# Procedures shared by the revision's steps

# Names of the cells in the design, as an array name -> 1 in the caller
proc cell_names {var} {
    upvar 1 $var names
    foreach inst [[block] getInsts] {
        set names([$inst getName]) 1
    }
}

# Cells that are not in the given array of names
proc cells_since {var} {
    upvar 1 $var names
    set found {}
    foreach inst [[block] getInsts] {
        if {![info exists names([$inst getName])]} {
            lappend found $inst
        }
    }
    return $found
}

# Nets of the coherence ports and every signal net on a pin of the given cells
proc touched_nets {cells} {
    set nets {}
    foreach {port position x layer} $::north_pins {
        lappend nets [[[block] findBTerm $port] getNet]
    }
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend nets $net
            }
        }
    }
    return [lsort -unique $nets]
}

# Legal places for the given cells alone: every other cell is locked while the placer runs, then gets its status back
proc place_alone {cells} {
    foreach inst $cells {
        set free($inst) 1
    }
    set held {}
    foreach inst [[block] getInsts] {
        if {![info exists free($inst)]} {
            lappend held $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
}

# The router rewires these nets from their new pins
proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
