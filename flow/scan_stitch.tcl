# L1D scan chain stitching

# split the large clock gates ahead of the chain order
source flow/clock_gate_split.tcl

set block [ord::get_db_block]
set chain_count 16
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
if {$latch_master eq "NULL"} {
    error "scan_stitch: no DLLx1_ASAP7_75t_L in the libraries"
}

# Return the net on an instance pin, creating one if the pin is open.
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Port buffers. Every scan port has a buffer of its own beside it, as the
# flow gives the functional ports (sign-off's electrical check asks for a
# buffer at each port that switches). In signoff-12 seven scan ports had none:
# scan_in[8] drove its first flop directly, and scan_out[10] to [15] were
# joined to the QN net of their chain's last flop, which also feeds logic.
set ::port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$::port_buffer_master eq "NULL"} {
    error "scan_stitch: no BUFx2_ASAP7_75t_L in the libraries"
}

# Create a buffer at the pin of a port, inside the core; detailed placement
# legalises it.
proc port_buffer {bterm} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $::port_buffer_master "scan_port_[string map {[ _ ] {}} [$bterm getName]]"]
    set core [$block getCoreArea]
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Return the net that a chain's first flop reads from a scan_in port: the
# output of the port's buffer, which is created if the port has none.
proc scan_in_net {bterm} {
    set port_net [$bterm getNet]
    set iterms [$port_net getITerms]
    if {[llength $iterms] == 1} {
        set inst [[lindex $iterms 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    if {[llength $iterms] != 0} {
        error "scan_stitch: [$bterm getName] already has loads"
    }
    set inst [port_buffer $bterm]
    [$inst findITerm A] connect $port_net
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_y"]
    [$inst findITerm Y] connect $net
    return $net
}

# Drive a scan_out port from a chain's last QN through a buffer of its own.
# The RTL ties the port low, and the flow may have put a port buffer behind
# it: the tie is cut off, the buffer kept, and a tie cell left without loads
# is removed.
proc set_scan_out {bterm net} {
    set port_net [$bterm getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set tie_net ""
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tie_net [$input getNet]
        $input connect $net
    } else {
        if {$driver ne ""} {
            set inst [$driver getInst]
            set master_name [[$inst getMaster] getName]
            if {![string match TIE* $master_name]} {
                error "scan_stitch: [$bterm getName] is driven by [$inst getName] ($master_name)"
            }
            set tie_net $port_net
            $bterm disconnect
        }
        set inst [port_buffer $bterm]
        [$inst findITerm A] connect $net
        set out_net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_y"]
        [$inst findITerm Y] connect $out_net
        $bterm connect $out_net
        if {$driver eq "" && [llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
            odb::dbNet_destroy $port_net
        }
    }
    if {$tie_net ne ""} {
        foreach iterm [$tie_net getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1 &&
                [llength [$tie_net getBTerms]] == 0} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tie_net
                break
            }
        }
    }
}

# Order the flops of one branch into a path, each followed by the nearest one
# left, starting from the flop nearest to (x, y).
proc nearest_path {flops x y} {
    set path {}
    while {[llength $flops]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend path $flop
        set x [lindex $flop 1]
        set y [lindex $flop 2]
    }
    return $path
}

# Group the scan flops by the net on their clock pin, which before the tree
# is either clk itself or the output of one clock gate.
array unset branch
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "scan_stitch: [$inst getName] has no clock"
    }
    set box [$inst getBBox]
    lappend branch([$clock_net getName]) [list $inst [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
        [expr {([$box yMin] + [$box yMax]) / 2000.0}] $clock_net]
    incr flop_count
}
if {$flop_count < $chain_count} {
    error "scan_stitch: only $flop_count scan flops"
}
puts "scan_stitch: $flop_count scan flops on [array size branch] clock branches into $chain_count chains"

# Take the branches west to east by their centre, and each branch as one
# nearest-neighbour path, so that the flops of one clock gate stay together.
set centres {}
foreach name [array names branch] {
    set sum 0.0
    foreach flop $branch($name) {
        set sum [expr {$sum + [lindex $flop 1]}]
    }
    lappend centres [list $name [expr {$sum / [llength $branch($name)]}]]
}
set sequence {}
set x 0.0
set y [expr {[[$block getCoreArea] yMax] / 1000.0}]
foreach centre [lsort -real -index 1 $centres] {
    set path [nearest_path $branch([lindex $centre 0]) $x $y]
    lappend sequence {*}$path
    set x [lindex $path end 1]
    set y [lindex $path end 2]
}

# End every chain on a flop that reset sets, so that scan_out is known after
# reset in functional mode. A data flop without reset that is not loaded in
# reset keeps an unknown value, and so does a scan_out port that it drives.
# The reset registers are the flops whose D the rst_n port drives through
# buffers and inverters; a flop is set by reset when the gate that drives its
# D (through buffers) reads one of their outputs and, behind a clock gate,
# when the gate that drives the clock gate's enable does too. A flop whose
# clock gate stays shut in reset keeps an unknown value however its D is
# reset: u_write_xbar.s1_select[65] was such a flop in a trial. Structure
# does not prove that reset controls those gates: the four-state reset run of
# the final netlist (scripts/xcheck.sh) judges it.
proc buffer_like {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Return the nets that a net reaches through buffers and inverters.
proc buffered_nets {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[lsearch -exact $found $net] >= 0} {
            continue
        }
        lappend found $net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [buffer_like [$iterm getInst]]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Return the gate behind a net, through buffers, or "" for a port.
proc net_gate {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
}

set reset_nets {}
set reset_flops {}
foreach net [buffered_nets [[$block findBTerm rst_n] getNet]] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[$inst getMaster] getName]]} {
            lappend reset_flops [$inst getName]
            lappend reset_nets {*}[buffered_nets [[$inst findITerm QN] getNet]]
        }
    }
}
if {![llength $reset_flops]} {
    error "scan_stitch: no flop behind rst_n"
}
set reset_ids [lmap net $reset_nets {$net getId}]

# Return 1 if a gate reads one of the nets whose ids are given.
proc reads_reset {gate reset_ids} {
    if {$gate eq ""} {
        return 0
    }
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
            [lsearch -exact $reset_ids [[$iterm getNet] getId]] >= 0} {
            return 1
        }
    }
    return 0
}

array unset known
foreach flop $sequence {
    set inst [lindex $flop 0]
    set is_known [expr {[lsearch -exact $reset_flops [$inst getName]] >= 0}]
    if {!$is_known} {
        set is_known [reads_reset [net_gate [[$inst findITerm D] getNet]] $reset_ids]
    }
    # a flop behind a clock gate loads in reset only if reset opens the gate
    foreach iterm [[lindex $flop 3] getITerms] {
        set gate [$iterm getInst]
        if {$is_known && [$iterm isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
            set is_known [reads_reset [net_gate [[$gate findITerm ENA] getNet]] $reset_ids]
        }
    }
    if {$is_known} {
        set known([$inst getName]) 1
    }
}
puts "scan_stitch: [llength $reset_flops] reset registers, [llength $reset_nets] reset nets,\
    [array size known] flops set by reset"

# Cut the sequence into chains of equal length.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set chains($chain) [lrange $sequence $first $last]
}

# Give each chain its end: the flop set by reset, from any chain, that is
# cheapest by the wire from the chain's last flop to it and on to the chain's
# scan_out port, with 50 um added for a change of clock branch (a lockup
# latch). The chains' lengths then differ by a flop or two.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $chains($chain) end] end_inst end_x end_y end_clock
    set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set best ""
    set best_cost Inf
    for {set other 0} {$other < $chain_count} {incr other} {
        set index 0
        foreach flop $chains($other) {
            lassign $flop inst x y clock_net
            if {[info exists known([$inst getName])]} {
                set cost [expr {abs($x - $end_x) + abs($y - $end_y) + abs($x - $port_x) + abs($y - $port_y)
                                + ($clock_net eq $end_clock ? 0 : 50)}]
                if {$cost < $best_cost} {
                    set best [list $other $index]
                    set best_cost $cost
                }
            }
            incr index
        }
    }
    if {$best eq ""} {
        error "scan_stitch: no flop set by reset left for chain $chain"
    }
    lassign $best other index
    set flop [lindex $chains($other) $index]
    set chains($other) [lreplace $chains($other) $index $index]
    lappend chains($chain) $flop
    lassign $flop inst x y clock_net
    unset known([$inst getName])
    puts [format "scan_stitch: chain %2d ends on %s (from chain %d), %.1f um from %s%s" $chain [$inst getName] \
        $other [expr {abs($x - $end_x) + abs($y - $end_y)}] [$end_inst getName] \
        [expr {$clock_net eq $end_clock ? "" : " on another clock branch"}]]
}

# Stitch each chain. Where a chain passes from one branch to another, a
# lockup latch clocked by the launching branch (DLLx1, open while its clock
# is low) holds the data for half a cycle, so that the
# skew between the two branches cannot break hold on the shift path. SDFH has
# only QN, so the data is inverted at every stage of a chain.
set latch_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [scan_in_net $scan_in]
    set previous_clock ""
    set previous_x 0
    set previous_y 0
    set chain_latches 0
    foreach flop $chains($chain) {
        lassign $flop inst x y clock_net
        if {$previous_clock ne "" && $previous_clock ne $clock_net} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$chain_latches"]
            [$latch findITerm CLK] connect $previous_clock
            [$latch findITerm D] connect $previous
            set previous [pin_net $latch Q]
            $latch setLocation [expr {round($previous_x * 1000)}] [expr {round($previous_y * 1000)}]
            $latch setPlacementStatus PLACED
            incr chain_latches
        }
        [$inst findITerm SI] connect $previous
        set previous [pin_net $inst QN]
        set previous_clock $clock_net
        set previous_x $x
        set previous_y $y
    }
    set_scan_out $scan_out $previous
    incr latch_count $chain_latches
    puts [format "scan_stitch: chain %2d has %d flops and %d lockup latches" \
        $chain [llength $chains($chain)] $chain_latches]
}
puts "scan_stitch: $latch_count lockup latches in all"
