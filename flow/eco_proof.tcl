# L1D ECO: threshold-voltage twins, and the proof that an ECO changed only
# the masters of cells, each to its twin
#
# Read by flow/eco.tcl, and by tests/cases/eco_proof/check.tcl, which makes
# each kind of change that the proof must refuse (make check-eco-proof).

# A master's outline, pin shapes and blockages on routing and cut layers.
# Twins of the other threshold voltage differ only in their implant layers,
# which the blockages name too.
proc eco_shapes {master} {
    set out [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend out [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {[$layer getType] in {ROUTING CUT}} {
            lappend out [list obs [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $out]
}

# 1 where the two masters are twins: the same cell of the kit in LVT and
# SLVT (names ending _L and _SL), with the same outline, pins and blockages.
proc eco_twins {from to} {
    set base_from [regsub {_ASAP7_75t_(L|SL)$} [$from getName] {}]
    set base_to [regsub {_ASAP7_75t_(L|SL)$} [$to getName] {}]
    if {$base_from eq [$from getName] || $base_to eq [$to getName] || $base_from ne $base_to} {
        return 0
    }
    return [expr {[eco_shapes $from] eq [eco_shapes $to]}]
}

# Every wire's path, entry by entry.
proc eco_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set out {}
    set n [$wire length]
    for {set i 0} {$i < $n} {incr i} {
        lappend out [$wire getOpcode $i] [$wire getData $i]
    }
    return $out
}

# The state that an ECO must keep: every cell's master, place, orientation
# and status, and every net's wire.
proc eco_record {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    set wires [dict create]
    foreach net [$block getNets] {
        dict set wires [$net getName] [eco_wire $net]
    }
    return [list $cells $wires]
}

# Raise an error at the first change other than a master swapped for its
# twin; return the number of cells swapped.
proc eco_prove {block before} {
    lassign $before cells wires
    set db [ord::get_db]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} {
            error "eco: cell $name was added"
        }
        lassign [dict get $cells $name] master location orient status
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient
            || [$inst getPlacementStatus] ne $status} {
            error "eco: cell $name moved"
        }
        set now [[$inst getMaster] getName]
        if {$now ne $master} {
            if {![eco_twins [$db findMaster $master] [$inst getMaster]]} {
                error "eco: cell $name went from $master to $now, which is not its twin"
            }
            incr swapped
        }
    }
    if {[llength [$block getInsts]] != [dict size $cells]} {
        error "eco: [expr {[dict size $cells] - [llength [$block getInsts]]}] cells were removed"
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $wires $name]} {
            error "eco: net $name was added"
        }
        if {[eco_wire $net] ne [dict get $wires $name]} {
            error "eco: the wire of net $name changed"
        }
    }
    if {[llength [$block getNets]] != [dict size $wires]} {
        error "eco: [expr {[dict size $wires] - [llength [$block getNets]]}] nets were removed"
    }
    return $swapped
}
