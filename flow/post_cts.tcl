# L1D timing after the clock tree

# ORFS sources this file inside a procedure, so the names that the
# procedures below share are declared global.
global l1d_sram_clock_pins l1d_clock_network

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/4_clock_latency.rpt w]

# Lockup latches where the tree builder split a scan chain's clock branch.
# The tree builder copies a clock gate whose registers stand in clusters far
# apart, and moves some of its registers to the copy: after the chains were
# stitched by clock branch, that left a chain step between two branches
# without a lockup latch (u_pipe.u_cg_fill_way.u_icg in signoff-30). Each
# such step gets a latch in front of the capturing flop, clocked like the
# launching flop (DLLx1, open while its clock is low), as the stitching gives
# every other change of branch.

# Return the clock gate, or the clock port's net, that clocks an instance
# through tree buffers and inverters, or "" where the clock comes otherwise.
proc clock_branch_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [$net getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set clones 0
set cts_latches 0
foreach inst [$block getInsts] {
    if {[string match clone_* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        incr clones
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    # the scan data's source, back through buffers and inverters
    set si_net [[$inst findITerm SI] getNet]
    set net $si_net
    set source ""
    while {$net ne "NULL" && $source eq ""} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            set source $driver
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$source eq "" || ![string match SDFH* [[$source getMaster] getName]]} {
        continue
    }
    if {[clock_branch_of $source] eq [clock_branch_of $inst]} {
        continue
    }
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_cts_$cts_latches"]
    [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
    [$latch findITerm D] connect $si_net
    set q_net [odb::dbNet_create $block "scan_lockup_cts_${cts_latches}_q"]
    [$latch findITerm Q] connect $q_net
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $q_net
    set box [$source getBBox]
    $latch setLocation [$box xMin] [$box yMin]
    $latch setPlacementStatus PLACED
    puts "post_cts: lockup latch [$latch getName] between [$source getName] and [$inst getName]"
    incr cts_latches
}
puts "post_cts: $clones clock gate copies made by the tree builder, $cts_latches lockup latches added"

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(L1D_SDC)

# keep every leaf net on one side of the macros, and cut the leaves whose
# register pins are over 55 ps at the slow corner
source flow/clock_leaf_split.tcl
source flow/clock_leaf_slew.tcl
estimate_parasitics -placement

# Return the clock arrival (ps) at a pin at one corner, midway between the
# early and the late rising edge.
proc clock_arrival {pin corner} {
    # Bring the arrivals up to date; this costs nothing when they are.
    worst_slack -max
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[lsearch -exact [split [$path tag]] $corner] >= 0} {
                lappend times [expr {[$path arrival] * 1e12}]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        error "post_cts: no clock arrival at $pin ($corner)"
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Return the register clock pins below a net, through the tree's buffers.
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
                lappend sinks "[$inst getName]/CLK"
            }
        }
    }
    return $sinks
}

# Collect the ungated part of the tree: every buffer that clk reaches without
# passing a clock gate, with its place and arrival.
set l1d_clock_network {}
set nets [list [$block findNet clk]]
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        lappend nets $output
        set box [$inst getBBox]
        lappend l1d_clock_network [list $output [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
            [expr {([$box yMin] + [$box yMax]) / 2000.0}] [clock_arrival "[$inst getName]/Y" slow]]
    }
}
puts "post_cts: [llength $l1d_clock_network] buffers on the ungated tree"

# Hang each SRAM on the tree. Its target is the mean of two arrivals, at the
# registers that feed its inputs and at those that capture its read data, so
# that neither the write nor the read side takes the skew. The pin is driven
# from a nearby tree buffer that is early enough, through BUFx4 stages added
# until it is within 10 ps of the target at the slow corner. Every edit of
# the tree makes the next arrival a full timing update, so all SRAMs are
# measured first and edited together.
set stage_cell BUFx4_ASAP7_75t_L
set stage_master [[ord::get_db] findMaster $stage_cell]
set sram_target [dict create]
set sram_tap [dict create]
foreach iterm $l1d_sram_clock_pins {
    set inst [$iterm getInst]
    set name [$inst getName]

    set feeding {}
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    foreach pin [get_pins [get_fanin -to $inputs -startpoints_only -flat]] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(SDFH|DLL)} [get_property $cell ref_name]]} {
            lappend feeding [clock_arrival "[get_full_name $cell]/CLK" slow]
        }
    }
    set reading {}
    foreach pin [get_pins [get_fanout -from [get_pins $name/rd_out*] -endpoints_only -flat]] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(SDFH|DLL)} [get_property $cell ref_name]]} {
            lappend reading [clock_arrival "[get_full_name $cell]/CLK" slow]
        }
    }
    if {![llength $feeding] || ![llength $reading]} {
        error "post_cts: $name has no registers on its inputs or outputs"
    }
    set target [expr {([mean $feeding] + [mean $reading]) / 2}]
    dict set sram_target $name $target

    # Place the stages 2 um out from the pin edge, in the pin channel.
    set macro_box [$inst getBBox]
    set pin_box [$iterm getBBox]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
        set x [expr {[$macro_box xMin] - 2000}]
    } else {
        set x [expr {[$macro_box xMax] + 2000}]
    }
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # The first stage and its wire take about 70 ps, and more from a far tap.
    # Weigh the delay still to be added against the wire, at 1 ps for 1 um.
    # At 1 ps for 2 um, bank 13 took a tap 91 um of trunk away whose wire
    # the placement parasitics underrated: in signoff-15 the macro was
    # clocked 97 ps after the mean of its registers (487.5 against 390.6 ps
    # at SS), and its write data missed hold by 17.6 ps at FF.
    set best ""
    set best_cost Inf
    foreach tap $l1d_clock_network {
        lassign $tap net tap_x tap_y arrival
        set distance [expr {abs($tap_x - $x / 1000.0) + abs($tap_y - $y / 1000.0)}]
        set cost [expr {$target - $arrival + $distance}]
        if {$arrival <= $target - 70 - $distance / 10 && $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "post_cts: no tree buffer early enough for $name (target [format %.1f $target] ps)"
    }
    dict set sram_tap $name [list $best $x $y]
}

set sram_stages [dict create]
foreach iterm $l1d_sram_clock_pins {
    set name [[$iterm getInst] getName]
    lassign [dict get $sram_tap $name] tap x y
    set stage [odb::dbInst_create $block $stage_master "sram_clock_${name}_0"]
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    [$stage findITerm A] connect $tap
    set stage_net [odb::dbNet_create $block "sram_clock_$name"]
    $stage_net setSigType CLOCK
    [$stage findITerm Y] connect $stage_net
    $iterm connect $stage_net
    dict set sram_stages $name 1
}
estimate_parasitics -placement

for {set pass 1} {$pass <= 6} {incr pass} {
    # Add a stage for every 20 ps still missing, about one stage's delay.
    set early {}
    foreach iterm $l1d_sram_clock_pins {
        set name [[$iterm getInst] getName]
        set missing [expr {[dict get $sram_target $name] - [clock_arrival $name/clk slow]}]
        if {$missing > 10} {
            lappend early $name [expr {max(1, int($missing / 20))}]
        }
    }
    if {![llength $early]} {
        break
    }
    foreach {name stages} $early {
        set box [[$block findInst "sram_clock_${name}_0"] getBBox]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set count [dict get $sram_stages $name]
            insert_buffer -buffer_cell $stage_cell -load_pins [get_pins $name/clk] \
                -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
                -buffer_name "sram_clock_${name}_$count" -net_name "sram_clock_${name}_$count"
            dict set sram_stages $name [expr {$count + 1}]
        }
    }
    estimate_parasitics -placement
}

# SRAM clock report
puts $report "SRAM clock arrival against its registers (ps)"
puts $report [format "%-22s %8s %8s %8s %8s %7s" macro target slow difference fast stages]
foreach iterm $l1d_sram_clock_pins {
    set name [[$iterm getInst] getName]
    set target [dict get $sram_target $name]
    set arrival [clock_arrival $name/clk slow]
    puts $report [format "%-22s %8.1f %8.1f %+8.1f %8.1f %7d" $name $target $arrival \
        [expr {$arrival - $target}] [clock_arrival $name/clk fast] [dict get $sram_stages $name]]
}

# Port registers against the mean clock arrival. Sign-off holds every
# register on a path from or to a port (clk and the scan ports aside) within
# 46.9 ps of the mean arrival of all registers. The tree builder balances
# each level only coarsely: in signoff-30 three port registers under one
# leaf buffer, 126 um from its level-2 parent, were clocked 59.5 ps after the
# mean at SS, and the placement estimates of this stage gave them 67 ps at
# the slow corner on the same kind of tree (probe port31). A leaf buffer whose
# port registers are over 25 ps late at either corner is fed from another
# buffer of the ungated tree instead: of the five taps whose arrival plus
# 0.5 ps/um of wire comes nearest to what the leaf needs, each is tried and
# measured, and the one that takes the leaf's port registers nearest the mean
# is kept if it gains over 1 ps and leaves no port register further from the
# mean than the worst before. Where the leaf is then early by over 15 ps,
# BUFx4 stages go in front of it, one at a time while each brings it nearer
# the mean, four at most. Twelve leaves at most, the latest first.
set port_inputs {}
foreach port [all_inputs] {
    if {![regexp {^(clk|scan_)} [get_full_name $port]]} {
        lappend port_inputs $port
    }
}
set port_outputs {}
foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
        lappend port_outputs $port
    }
}
set port_registers [dict create]
foreach pin [concat [get_pins [get_fanout -from $port_inputs -endpoints_only -flat]] \
                 [get_pins [get_fanin -to $port_outputs -startpoints_only -flat]]] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(SDFH|DLL)} [get_property $cell ref_name]]} {
        dict set port_registers [get_full_name $cell] 1
    }
}

# Return {worst leaves}: the worst distance (ps) of a port register from the
# mean at either corner, and for each clock net of port registers the signed
# distance of its register furthest from the mean.
proc port_skew {port_registers} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure clk] name pins means
    set worst 0
    set leaves [dict create]
    dict for {pin corners} $pins {
        set inst [get_full_name [$pin instance]]
        if {![dict exists $port_registers $inst]} {
            continue
        }
        dict for {corner time} $corners {
            set off [expr {($time - [dict get $means $corner]) * 1e12}]
            set worst [expr {max($worst, abs($off))}]
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {![dict exists $leaves $net] || abs([dict get $leaves $net]) < abs($off)} {
                dict set leaves $net $off
            }
        }
    }
    return [list $worst $leaves]
}

# Feed a buffer's input from a net.
proc feed {inst net} {
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $net
}

lassign [port_skew $port_registers] worst leaves
puts $report ""
puts $report [format "Port registers: %d, worst %.1f ps from the mean arrival before rebalancing" \
    [dict size $port_registers] $worst]
set retapped 0
set tried 0
set staged 0
foreach {net late} [lsort -stride 2 -index 1 -real -decreasing $leaves] {
    if {$late <= 25 || $tried >= 12} {
        break
    }
    incr tried
    set leaf ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf [$iterm getInst]
        }
    }
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
        puts $report [format "%s: %.1f ps late, not driven by a tree buffer" [$net getName] $late]
        continue
    }
    set parent [[$leaf findITerm A] getNet]
    set box [$leaf getBBox]
    set leaf_x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set leaf_y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set wanted [expr {[clock_arrival "[$leaf getName]/A" slow] - $late}]
    set ranked {}
    foreach tap $l1d_clock_network {
        lassign $tap tap_net tap_x tap_y arrival
        if {$tap_net eq $parent || $tap_net eq $net} {
            continue
        }
        set distance [expr {abs($tap_x - $leaf_x) + abs($tap_y - $leaf_y)}]
        lappend ranked [list [expr {abs($arrival + 0.5 * $distance - $wanted)}] $tap_net]
    }
    set best_net $parent
    set best_off $late
    set best_worst $worst
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 4] {
        set tap_net [lindex $candidate 1]
        feed $leaf $tap_net
        lassign [port_skew $port_registers] trial trial_leaves
        set trial_off [dict get $trial_leaves $net]
        puts $report [format "  %s from %s: its registers %+.1f ps, worst %.1f ps" [$leaf getName] \
            [$tap_net getName] $trial_off $trial]
        if {abs($trial_off) < abs($best_off) - 1 && $trial <= $worst + 0.5} {
            set best_net $tap_net
            set best_off $trial_off
            set best_worst $trial
        }
    }
    feed $leaf $best_net
    if {$best_net eq $parent} {
        puts $report [format "%s: %.1f ps late, no tap brings it nearer" [$leaf getName] $late]
        continue
    }
    incr retapped
    set worst $best_worst
    puts $report [format "%s (%.1f ps late) fed from %s instead of %s: %+.1f ps" [$leaf getName] $late \
        [$best_net getName] [$parent getName] $best_off]

    # delay stages in front of an early leaf
    for {set stage 0} {$stage < 4 && $best_off < -15} {incr stage} {
        set name "clock_port_stage_${retapped}_$stage"
        estimate_parasitics -placement
        insert_buffer -buffer_cell $stage_cell -load_pins [get_pins "[$leaf getName]/A"] \
            -location [list $leaf_x $leaf_y] -buffer_name $name -net_name $name
        lassign [port_skew $port_registers] trial trial_leaves
        set trial_off [dict get $trial_leaves $net]
        puts $report [format "  %s with %d stages: its registers %+.1f ps, worst %.1f ps" [$leaf getName] \
            [expr {$stage + 1}] $trial_off $trial]
        if {abs($trial_off) >= abs($best_off) || $trial > $worst + 0.5} {
            # take the stage out again
            set buffer [$block findInst $name]
            set input [[$buffer findITerm A] getNet]
            set output [[$buffer findITerm Y] getNet]
            feed $leaf $input
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            break
        }
        set best_off $trial_off
        set worst $trial
        incr staged
    }
}
lassign [port_skew $port_registers] worst leaves
puts $report [format "Port registers: worst %.1f ps from the mean arrival after %d leaves were fed anew, %d stages" \
    $worst $retapped $staged]
puts "post_cts: port registers worst [format %.1f $worst] ps from the mean arrival,\
    $retapped leaves fed anew, $staged stages"

# The SRAMs are no sinks of the mean arrival, but read the SDC again all the
# same, so that the port budgets see the final tree.
read_sdc $::env(L1D_SDC)

# Report how much earlier each clock gate is clocked than its own registers.
# The enable path loses that much of the cycle.
set gaps {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks]} {
        continue
    }
    set gate [clock_arrival "[$inst getName]/CLK" slow]
    set flops [mean [lmap sink $sinks {clock_arrival $sink slow}]]
    lappend gaps [list [$inst getName] [expr {$flops - $gate}] [llength $sinks]]
}
set gaps [lsort -real -decreasing -index 1 $gaps]
set gap_values [lmap gap $gaps {lindex $gap 1}]
puts $report ""
puts $report [format "Clock gate to its registers at the slow corner: mean %.1f ps, %.1f to %.1f ps over %d gates" \
    [mean $gap_values] [tcl::mathfunc::min {*}$gap_values] [tcl::mathfunc::max {*}$gap_values] [llength $gaps]]
puts $report [format "%-50s %8s %6s" gate gap flops]
foreach gap $gaps {
    puts $report [format "%-50s %8.1f %6d" {*}$gap]
}
close $report
puts "post_cts: clock latencies in 4_clock_latency.rpt"

# repair setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Give the trunk, the nets that drive other tree buffers, double spacing.
# This comes after repair, which can stop on a net with a rule (ODB-0445).
create_ndr -name clock_trunk -spacing *2
set trunk 0
foreach tap $l1d_clock_network {
    set net [lindex $tap 0]
    set drives_buffers 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set drives_buffers 0
        }
    }
    if {$drives_buffers} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk
    }
}
set root [$block findNet clk]
assign_ndr -ndr clock_trunk -net [$root getName]
puts "post_cts: double spacing on [expr {$trunk + 1}] trunk nets"

# supply connections of the clock and repair buffers
global_connect
