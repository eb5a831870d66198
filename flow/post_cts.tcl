# L1D timing after the clock tree

# ORFS sources this file inside a procedure, so the names that the
# procedures below share are declared global.
global l1d_sram_clock_pins l1d_clock_network

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/4_clock_latency.rpt w]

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
