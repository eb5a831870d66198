# L1D clock leaves kept clear of the macros

# The tree builder puts each leaf buffer at the centre of its sinks. Where
# the sinks stand on both sides of a bank column, or the centre falls on a
# macro and legalisation takes the buffer to the far side, the leaf net runs
# round the column through full channels: in signoff-14 a slot gate's leaf
# (BUFx24 east of the column of banks 15 and 7, 9 of its 13 registers west
# of it) reached 338 ps of slew against the limit of 60 ps. Each leaf's sinks
# are grouped so that no group has a macro between its members, the buffer
# goes to its largest group, and every other group gets a buffer of the same
# cell, fed from the same net.
global l1d_macro_boxes

set block [ord::get_db_block]

# list the macro outlines
set l1d_macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend l1d_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Return 1 if an axis-parallel wire from (x0, y0) to (x1, y1) runs over a macro.
proc wire_over_macro {x0 y0 x1 y1} {
    global l1d_macro_boxes
    set left [expr {min($x0, $x1)}]
    set right [expr {max($x0, $x1)}]
    set bottom [expr {min($y0, $y1)}]
    set top [expr {max($y0, $y1)}]
    foreach macro $l1d_macro_boxes {
        lassign $macro xmin ymin xmax ymax
        if {$left < $xmax && $right > $xmin && $bottom < $ymax && $top > $ymin} {
            return 1
        }
    }
    return 0
}

# Return 1 if both L-shaped routes between two points run over a macro.
proc macro_between {a b} {
    lassign $a xa ya
    lassign $b xb yb
    set first [expr {[wire_over_macro $xa $ya $xb $ya] || [wire_over_macro $xb $ya $xb $yb]}]
    set second [expr {[wire_over_macro $xa $ya $xa $yb] || [wire_over_macro $xa $yb $xb $yb]}]
    return [expr {$first && $second}]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the point of a group nearest to the group's centre.
proc group_spot {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    set best ""
    set best_distance Inf
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

proc place_at {inst point} {
    set box [$inst getBBox]
    set x [expr {[lindex $point 0] - ([$box xMax] - [$box xMin]) / 2}]
    set y [expr {[lindex $point 1] - ([$box yMax] - [$box yMin]) / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Move a tree buffer, together with the dummy loads that the tree builder
# hung on its output beside it to balance the tree (cells whose outputs are
# open). Left behind, a dummy load stretches the moved buffer's net: in
# signoff-30 one stood 98 um from its buffer.
proc place_driver_at {inst point} {
    place_at $inst $point
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || $load eq $inst} {
            continue
        }
        set open 1
        foreach pin [$load getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                set open 0
            }
        }
        if {$open} {
            place_at $load $point
        }
    }
}

# collect the leaf nets, driven by a tree buffer with at least one sink
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {![string match BUF* [[$inst getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && [llength $sinks]} {
        lappend leaves [list $net $driver $sinks]
    }
}

set moved 0
set added 0
foreach leaf $leaves {
    lassign $leaf net driver sinks

    # group the sinks, no macro between a group's first sink and the others
    set groups {}
    foreach iterm $sinks {
        set point [inst_centre [$iterm getInst]]
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            set group [lindex $groups $index]
            if {![macro_between [lindex $group 0 1] $point]} {
                lset groups $index [linsert $group end [list $iterm $point]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list [list $iterm $point]]
        }
    }
    set groups [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]

    # take the buffer to its largest group
    set main [lindex $groups 0]
    set spot [group_spot [lmap member $main {lindex $member 1}]]
    if {[macro_between [inst_centre $driver] $spot]} {
        place_driver_at $driver $spot
        incr moved
    }

    # give every other group a buffer of its own
    set input [[$driver findITerm A] getNet]
    foreach group [lrange $groups 1 end] {
        set name "clock_leaf_split_$added"
        set buffer [odb::dbInst_create $block [$driver getMaster] $name]
        set group_net [odb::dbNet_create $block "clknet_leaf_split_$added"]
        $group_net setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $group_net
        foreach member $group {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $group_net
        }
        place_at $buffer [group_spot [lmap member $group {lindex $member 1}]]
        incr added
    }
}
puts "clock_leaf_split: [llength $leaves] leaf nets, $moved buffers moved to their sinks, $added buffers added"
