# L1D clock leaves cut where their slew is high
#
# Sourced from flow/post_cts.tcl once the tree is built and its leaves are
# kept clear of the macros. In signoff-15, 10 register clock pins had 71 ps
# of slew at TT against the limit of 60 (24 over 60 ps at SS on its own
# parasitics, worst 78.6 ps at u_downgrade.g_slot[3].first_q[44]), all on
# leaf nets whose own load and wire set the slew: the leaf buffers' output
# slew on those nets was about 30 ps at their pins. A leaf whose worst
# register pin is over 55 ps at the slow corner (placement parasitics) is
# cut in two along the longer side of its sinks: at the widest gap between
# neighbouring sinks where that gap is over 20 um, else at the median. The
# buffer keeps one part and a buffer of the same cell, fed from the same net,
# takes the other. A cut at the median alone can leave a far sink with the
# buffer: in signoff-30 a leaf with two registers on one side of a bank and
# four 80 um away was cut 3 to 3, and the third register of the first part
# stood 121 um from its buffer (74.7 ps of clock slew at TT). The tree keeps
# its depth, so the skew moves only by the lighter load. Three passes at most.
global l1d_leaf_cuts

proc leaf_pin_slew {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "clock_leaf_slew: no pin $name"
    }
    return [get_property $pin slew_max]
}

set block [ord::get_db_block]
set l1d_leaf_cuts 0
for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set cuts {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set sinks {}
        set worst 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isOutputSignal]} {
                if {[string match BUF* $master]} {
                    set driver $inst
                }
            } elseif {[regexp {^(SDFH|DFF|DLL)} $master]} {
                lappend sinks [list $iterm [inst_centre $inst]]
                set worst [expr {max($worst, [leaf_pin_slew $iterm])}]
            }
        }
        if {$driver ne "" && [llength $sinks] >= 4 && $worst > 55} {
            lappend cuts [list $net $driver $sinks $worst]
        }
    }
    puts "clock_leaf_slew: pass $pass, [llength $cuts] leaf nets over 55 ps at the slow corner"
    if {![llength $cuts]} {
        break
    }
    foreach cut $cuts {
        lassign $cut net driver sinks worst
        set xs [lmap sink $sinks {lindex $sink 1 0}]
        set ys [lmap sink $sinks {lindex $sink 1 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sinks [lsort -command [list apply {{axis a b} {
            expr {[lindex $a 1 $axis] - [lindex $b 1 $axis]}}} $axis] $sinks]
        set half [expr {[llength $sinks] / 2}]
        set widest 20000
        for {set index 1} {$index < [llength $sinks]} {incr index} {
            set gap [expr {[lindex $sinks $index 1 $axis] - [lindex $sinks [expr {$index - 1}] 1 $axis]}]
            if {$gap > $widest} {
                set widest $gap
                set half $index
            }
        }
        set kept [lrange $sinks 0 [expr {$half - 1}]]
        set moved [lrange $sinks $half end]
        set name "clock_leaf_cut_$l1d_leaf_cuts"
        set buffer [odb::dbInst_create $block [$driver getMaster] $name]
        set cut_net [odb::dbNet_create $block "clknet_leaf_cut_$l1d_leaf_cuts"]
        $cut_net setSigType CLOCK
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        [$buffer findITerm Y] connect $cut_net
        foreach member $moved {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $cut_net
        }
        place_driver_at $driver [group_spot [lmap member $kept {lindex $member 1}]]
        place_at $buffer [group_spot [lmap member $moved {lindex $member 1}]]
        incr l1d_leaf_cuts
    }
}
puts "clock_leaf_slew: $l1d_leaf_cuts leaf buffers added"
