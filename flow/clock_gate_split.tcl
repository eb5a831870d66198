# L1D clock gate split

# A gate that clocks the registers of a whole unit (up to 833 of them, spread
# over the banks) got a subtree of four levels under it, 180 ps from the gate
# to its registers against 80 ps under a small gate, and the tree builder
# balanced the two kinds only coarsely: after global routing, data between
# them missed hold by 61 ps. Each large gate is therefore cloned, one copy for
# every group of at most 64 nearby registers, so that every gated branch is
# short and local and the top tree does the distance. The copies share the
# enable, test enable and clock of the gate.
set block [ord::get_db_block]
set split_size 64

# Return the sinks cut into count groups of nearby ones, by halving the
# longer side each time.
proc split_sinks {sinks count} {
    if {$count <= 1} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set low_count [expr {$count / 2}]
    set cut [expr {round(double([llength $sinks]) * $low_count / $count)}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $low_count] \
        [split_sinks [lrange $sorted $cut end] [expr {$count - $low_count}]]]
}

proc centre {sinks} {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
    }
    return [list [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]]
}

# Collect the gates first, since cloning adds instances
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

set before [llength $gates]
set added 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend sinks [list $iterm $x $y]
        }
    }
    set count [expr {([llength $sinks] + $split_size - 1) / $split_size}]
    if {$count <= 1} {
        continue
    }

    # keep the first group on the gate, move the gate to its centre
    set groups [split_sinks $sinks $count]
    $gate setLocation {*}[centre [lindex $groups 0]]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set name "[$gate getName]_split_$index"
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated_net getName]_split_$index"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        $clone setLocation {*}[centre $group]
        $clone setPlacementStatus PLACED
        incr added
    }
}
puts "clock_gate_split: $before clock gates, $added copies added for groups of at most $split_size registers"
