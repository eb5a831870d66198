# L1D timing ECO on the routed database: threshold-voltage swaps only
#
# Every change is a swap of a cell for its twin of the other threshold
# voltage (LVT and SLVT), which has the same outline, pins and blockages, so
# that no cell moves and no wire changes: the base's routing stands as it
# is, and its extracted parasitics stay valid for every net. ECOs that
# inserted buffers and resized cells had to route again: eco-16 routed
# every net again and lost 45.5 ps of setup to the new routing, and eco-17,
# routing only the touched nets, stopped three times in the router with
# DRT-1231 on pins of flops that it had not touched.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(L1D_ECO_INPUT)
set block [ord::get_db_block]

# The flow SDC leaves scan_en free, so that shift and capture paths are
# timed together.
set ::clock_tree_built 1
read_sdc $::env(L1D_SDC)

# The parasitics that the final report extracted from this database with the
# kit's rules, read once for each corner: one read without -corner leaves a
# corner without wire parasitics. No wire changes here, so they hold to the
# end; they are read again after the swaps for setup and slew, in case a
# swap left a net of the swapped cell without them in this session.
proc read_parasitics {} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(L1D_ECO_SPEF)
    }
}
read_parasitics
puts "eco: parasitics read from $::env(L1D_ECO_SPEF)"

# The database's cell behind a timing pin or cell; a name that the database
# spells differently (it escapes brackets) must not drop a cell silently.
proc db_cell {sta_cell} {
    set inst [sta::sta_to_db_inst $sta_cell]
    if {$inst eq "NULL" || $inst eq ""} {
        error "eco: no database cell for [get_full_name $sta_cell]"
    }
    return $inst
}

# Targets: setup is repaired to a small margin above zero, since sign-off
# times each corner and mode on its own and its slack on the base came within
# 0.1 ps of this session's; hold must stay at or above zero at both corners,
# since sign-off judges hold at the slow corner too, where the tree's larger
# insertion delay can make a path fail that passes at the fast one; a pin's
# slew must stay within the libraries' 320 ps.
set setup_target 2.0
set hold_floor 0.0
set max_rounds 40

proc setup_wns {} { return [worst_slack -corner slow -max] }
proc hold_wns {} {
    return [expr {min([worst_slack -corner fast -min], [worst_slack -corner slow -min])}]
}
proc hold_tns {} {
    return [expr {[total_negative_slack -corner fast -min] + [total_negative_slack -corner slow -min]}]
}
proc hold_text {} {
    return [format "hold %.1f ps (fast), %.1f ps (slow)" \
        [worst_slack -corner fast -min] [worst_slack -corner slow -min]]
}
puts [format "eco: before, setup %.1f ps, total %.1f ps (slow), %s" \
    [setup_wns] [total_negative_slack -corner slow -max] [hold_text]]

# Record every cell and wire, to prove at the end that only masters changed.
source flow/eco_proof.tcl
set before [eco_record $block]

# A cell's twin of the other threshold voltage, or "" where there is none or
# where the cell is in the clock network (buffers, gates and anything that
# drives a clock net keep their delays, and with them the tree's balance) or
# has a clock pin. With edges set, registers and clock gates have twins too:
# they are the ends of a path, and the last step below swaps them one at a
# time; clock buffers and lockup latches never do.
proc twin {inst to {edges 0}} {
    set name [[$inst getMaster] getName]
    if {$to eq "SL"} {
        if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} other]} {
            return ""
        }
    } else {
        if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} other]} {
            return ""
        }
    }
    set gate [regexp {^ICG} $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"
            && !($edges && $gate)} {
            return ""
        }
    }
    if {[regexp {^DLL} $name] || ($gate && !$edges)} {
        return ""
    }
    # Registers stay too, unless edges is set: the twin's clock pin loads the
    # tree differently.
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" && !$edges} {
            return ""
        }
    }
    if {[[ord::get_db] findMaster $other] eq "NULL" || [get_lib_cells -quiet $other] eq ""} {
        return ""
    }
    return $other
}

# A swap only to a twin with the same outline, pins and blockages, so that
# no pin moves under the wires. The database swaps the master and the timing
# session follows it; the resizer's replace_cell would also drop the
# extracted parasitics of the cell's nets, so that the session would time
# them without wires until the SPEF is read again.
set ::same_shapes [dict create]
proc swap {inst other} {
    set from [$inst getMaster]
    set key "[$from getName] $other"
    if {![dict exists $::same_shapes $key]} {
        dict set ::same_shapes $key [eco_twins $from [[ord::get_db] findMaster $other]]
    }
    if {![dict get $::same_shapes $key]} {
        error "eco: $other is not the twin of [$from getName]"
    }
    $inst swapMaster [[ord::get_db] findMaster $other]
    if {[[$inst getMaster] getName] ne $other} {
        error "eco: [$inst getName] is still [[$inst getMaster] getName] after its swap to $other"
    }
}

# The cell of a path point's output pin, with the delay of its stage.
proc path_stages {path_end} {
    set stages {}
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
            lappend stages [list [db_cell [get_cells -of_objects $pin]] [expr {$arrival - $previous}]]
        }
        set previous $arrival
    }
    return $stages
}

# Every cell that a path passes through, the capturing register included,
# whose hold time the swap changes too.
proc path_cells {path_end} {
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        lappend cells [db_cell [get_cells -of_objects $pin]]
    }
    return $cells
}

# Setup: in each round, on every path to an endpoint below the target, the
# LVT cell with the slowest stage goes to SLVT. The parasitics are read again
# after the rounds and the rounds go on if setup then reads below the target.
set swapped [dict create]
proc repair_setup {pass} {
    global setup_target max_rounds swapped
    for {set round 1} {$round <= $max_rounds && [setup_wns] < $setup_target} {incr round} {
        set chosen [dict create]
        foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
                              -endpoint_path_count 1 -slack_max $setup_target -sort_by_slack] {
            set best ""
            set best_delay -1
            foreach stage [path_stages $path_end] {
                lassign $stage inst delay
                if {$delay > $best_delay && ![dict exists $chosen [$inst getName]]
                    && [twin $inst SL] ne ""} {
                    set best $inst
                    set best_delay $delay
                }
            }
            if {$best ne ""} {
                dict set chosen [$best getName] $best
            }
        }
        if {![dict size $chosen]} {
            puts "eco: setup pass $pass, round $round found no LVT cell left on the failing paths"
            break
        }
        dict for {name inst} $chosen {
            swap $inst [twin $inst SL]
            dict set swapped $name $inst
        }
        puts [format "eco: setup pass %d, round %d, %d cells to SLVT, setup %.1f ps (slow), %s" \
            $pass $round [dict size $chosen] [setup_wns] [hold_text]]
    }
}
for {set pass 1} {$pass <= 3} {incr pass} {
    repair_setup $pass
    read_parasitics
    puts [format "eco: setup pass %d, parasitics read again, setup %.1f ps (slow), %s" \
        $pass [setup_wns] [hold_text]]
    if {[setup_wns] >= $setup_target} {
        break
    }
}

# The ends of the paths still below the target: where no LVT cell is left
# between them, the launching register, then the capturing register or clock
# gate, goes to SLVT (a faster clock-to-output, a shorter setup time). Each
# such swap changes the load on its clock net and, for a clock gate, the
# arrival at every register behind it, which this session times with the
# propagated clock; so each is kept only if setup improves and hold at both
# corners stays at or above its floor (or where it was, if below), and is
# taken back otherwise. Each kept swap is named in the log.
set edge_kept 0
set edge_taken_back 0
set edge_tried [dict create]
proc edge_cells {path_end} {
    set cells {}
    set first [lindex [get_property $path_end points] 0]
    set pin [get_property $first pin]
    if {![get_property $pin is_port]} {
        lappend cells [db_cell [get_cells -of_objects $pin]]
    }
    set end [get_property $path_end endpoint]
    if {![get_property $end is_port]} {
        lappend cells [db_cell [get_cells -of_objects $end]]
    }
    return $cells
}
for {set round 1} {$round <= 5 && [setup_wns] < $setup_target} {incr round} {
    set tried 0
    # The cells are listed before any is swapped, since a swap leaves the
    # paths found before it stale (reading one then stops the tool).
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
                          -endpoint_path_count 1 -slack_max $setup_target -sort_by_slack] {
        foreach inst [edge_cells $path_end] {
            if {$inst ni $ends} {
                lappend ends $inst
            }
        }
    }
    foreach inst $ends {
        set other [twin $inst SL 1]
        if {$other eq "" || [dict exists $edge_tried [$inst getName]]} {
            continue
        }
        dict set edge_tried [$inst getName] 1
        incr tried
        set setup_before [setup_wns]
        set tns_before [total_negative_slack -corner slow -max]
        set hold_before [hold_wns]
        swap $inst $other
        if {[hold_wns] < min($hold_floor, $hold_before)
            || [setup_wns] < $setup_before
            || ([setup_wns] == $setup_before && [total_negative_slack -corner slow -max] <= $tns_before)} {
            swap $inst [twin $inst L 1]
            incr edge_taken_back
        } else {
            dict set swapped [$inst getName] $inst
            incr edge_kept
            puts [format "eco: path end %s to %s, setup %.1f ps (slow), %s" \
                [$inst getName] $other [setup_wns] [hold_text]]
        }
    }
    read_parasitics
    puts [format "eco: path ends, round %d, %d tried, %d kept in all, %d taken back in all, setup %.1f ps, total %.1f ps (slow), %s" \
        $round $tried $edge_kept $edge_taken_back [setup_wns] [total_negative_slack -corner slow -max] [hold_text]]
    if {!$tried} {
        break
    }
}

# Slew: the driver of each pin over the limit goes to SLVT, at either corner,
# and the parasitics are read again after each round.
proc slew_violators {corner} {
    sta::redirect_string_begin
    report_check_types -max_slew -corner $corner -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}
for {set round 1} {$round <= 3} {incr round} {
    set drivers [dict create]
    set pins [lsort -unique [concat [slew_violators slow] [slew_violators fast]]]
    foreach pin $pins {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $pin]] \
                            -filter "direction == output"] {
            set inst [db_cell [get_cells -of_objects $driver]]
            if {[twin $inst SL] ne ""} {
                dict set drivers [$inst getName] $inst
            }
        }
    }
    puts "eco: slew round $round, [llength $pins] pins over the limit, [dict size $drivers] LVT drivers"
    if {![dict size $drivers]} {
        break
    }
    dict for {name inst} $drivers {
        swap $inst [twin $inst SL]
        dict set swapped $name $inst
    }
    read_parasitics
}
puts [format "eco: after slew, setup %.1f ps (slow), %s" [setup_wns] [hold_text]]

# Hold: where a swap made a path too fast, the swapped cells on the failing
# hold paths of either corner go back to LVT, one at a time, each only if
# setup stays at or above zero. The cells are listed before any is changed,
# since a change leaves the paths found before it stale.
# The cells on the failing hold paths of both corners, in the order of their
# paths. Each corner's paths are read before the next search, which leaves
# the paths of the one before it stale.
proc hold_path_cells {} {
    global hold_floor
    set cells {}
    foreach corner {fast slow} {
        foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 500 \
                              -endpoint_path_count 1 -slack_max $hold_floor -sort_by_slack] {
            foreach inst [path_cells $path_end] {
                if {$inst ni $cells} {
                    lappend cells $inst
                }
            }
        }
    }
    return $cells
}
set reverted 0
for {set round 1} {$round <= 5 && [hold_wns] < $hold_floor} {incr round} {
    set candidates [dict create]
    foreach inst [hold_path_cells] {
        if {[dict exists $swapped [$inst getName]]} {
            dict set candidates [$inst getName] $inst
        }
    }
    set changed 0
    dict for {name inst} $candidates {
        set setup_before [setup_wns]
        swap $inst [twin $inst L 1]
        if {[setup_wns] < min(0.0, $setup_before)} {
            swap $inst [twin $inst SL 1]
        } else {
            dict unset swapped $name
            incr reverted
            incr changed
        }
    }
    puts [format "eco: hold round %d, %d of %d swapped cells on failing paths taken back, %s, setup %.1f ps (slow)" \
        $round $changed [dict size $candidates] [hold_text] [setup_wns]]
    if {!$changed} {
        break
    }
}
puts "eco: $reverted swaps taken back for hold"

# Hold misses that the base had before any swap: an SLVT cell on a failing
# hold path of either corner (a data cell or a register, never a clock
# buffer, clock gate or lockup latch) goes to its LVT twin, whose slower
# stage lengthens the path, one at a time. A swap is kept only if the worst
# hold slack of the two corners improves, or stays and their total improves,
# and setup stays at or above zero (or where it was, if below); it is taken
# back otherwise. After each round the parasitics are read again, and if
# setup or hold then reads worse than before the round, every swap of the
# round is taken back and the step ends.
set hold_kept 0
set hold_taken_back 0
set hold_tried [dict create]
for {set round 1} {$round <= 5 && [hold_wns] < $hold_floor} {incr round} {
    set candidates {}
    foreach inst [hold_path_cells] {
        if {![dict exists $hold_tried [$inst getName]]
            && ![regexp {^ICG} [[$inst getMaster] getName]]} {
            lappend candidates $inst
        }
    }
    set tried 0
    set round_kept {}
    set round_setup [setup_wns]
    set round_hold [hold_wns]
    foreach inst $candidates {
        set other [twin $inst L 1]
        dict set hold_tried [$inst getName] 1
        if {$other eq ""} {
            continue
        }
        incr tried
        set setup_before [setup_wns]
        set hold_before [hold_wns]
        set hold_tns_before [hold_tns]
        swap $inst $other
        if {[setup_wns] < min(0.0, $setup_before)
            || [hold_wns] < $hold_before
            || ([hold_wns] == $hold_before && [hold_tns] <= $hold_tns_before)} {
            swap $inst [twin $inst SL 1]
            incr hold_taken_back
        } else {
            dict unset swapped [$inst getName]
            lappend round_kept $inst
            incr hold_kept
            puts [format "eco: hold %s to %s, %s, setup %.1f ps (slow)" \
                [$inst getName] $other [hold_text] [setup_wns]]
        }
        if {[hold_wns] >= $hold_floor} {
            break
        }
    }
    read_parasitics
    puts [format "eco: hold misses of the base, round %d, %d tried, %d kept in all, %d taken back in all, %s, setup %.1f ps (slow)" \
        $round $tried $hold_kept $hold_taken_back [hold_text] [setup_wns]]
    if {[llength $round_kept]
        && ([setup_wns] < min(0.0, $round_setup) || [hold_wns] < $round_hold)} {
        foreach inst $round_kept {
            swap $inst [twin $inst SL 1]
        }
        incr hold_kept -[llength $round_kept]
        incr hold_taken_back [llength $round_kept]
        read_parasitics
        puts [format "eco: hold misses of the base, round %d read worse with its parasitics read again, its %d swaps taken back, %s, setup %.1f ps (slow)" \
            $round [llength $round_kept] [hold_text] [setup_wns]]
        break
    }
    if {!$tried} {
        break
    }
}
read_parasitics

# Hold misses with no SLVT cell left on the path: the capturing register's
# clock arrives earlier if a buffer of the clock path that leads to it goes
# to its SLVT twin. From the buffer that drives the register's clock pin
# upward, at most three buffers, none across a clock gate: each is swapped
# alone and kept only if the worst hold slack of the two corners improves
# (or stays and their total improves) and setup stays at or above a margin
# of 1 ps (or where it was, if below), since such a swap moves the clock of
# every register behind the buffer, both as launch and as capture. The
# swaps change no wire, and the tree's balance is judged by sign-off's clock
# checks like the rest.
proc capture_clock_buffers {inst} {
    set buffers {}
    set clock_net ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
            set clock_net [$iterm getNet]
        }
    }
    while {$clock_net ne "" && $clock_net ne "NULL" && [llength $buffers] < 3} {
        set driver [$clock_net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            break
        }
        set cell [$driver getInst]
        if {![regexp {^BUF[^_]*_ASAP7_75t_(L|SL)$} [[$cell getMaster] getName]]} {
            break
        }
        lappend buffers $cell
        set clock_net ""
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} {
                set clock_net [$iterm getNet]
            }
        }
    }
    return $buffers
}
proc clock_twin {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} other]} {
        return ""
    }
    if {[[ord::get_db] findMaster $other] eq "NULL" || [get_lib_cells -quiet $other] eq ""} {
        return ""
    }
    return $other
}
set clock_kept 0
set clock_taken_back 0
set clock_tried [dict create]
for {set round 1} {$round <= 3 && [hold_wns] < $hold_floor} {incr round} {
    # the capturing cells of the failing hold paths, listed before any swap
    set captures {}
    foreach corner {fast slow} {
        foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100 \
                              -endpoint_path_count 1 -slack_max $hold_floor -sort_by_slack] {
            set end [get_property $path_end endpoint]
            if {![get_property $end is_port]} {
                set inst [db_cell [get_cells -of_objects $end]]
                if {$inst ni $captures} {
                    lappend captures $inst
                }
            }
        }
    }
    set tried 0
    set round_kept {}
    set round_setup [setup_wns]
    set round_hold [hold_wns]
    foreach capture $captures {
        foreach buffer [capture_clock_buffers $capture] {
            set other [clock_twin $buffer]
            if {$other eq "" || [dict exists $clock_tried [$buffer getName]]} {
                continue
            }
            dict set clock_tried [$buffer getName] 1
            incr tried
            set setup_before [setup_wns]
            set hold_before [hold_wns]
            set hold_tns_before [hold_tns]
            swap $buffer $other
            if {[setup_wns] < min(1.0, $setup_before)
                || [hold_wns] < $hold_before
                || ([hold_wns] == $hold_before && [hold_tns] <= $hold_tns_before)} {
                swap $buffer [regsub {_SL$} $other {_L}]
                incr clock_taken_back
            } else {
                lappend round_kept $buffer
                incr clock_kept
                puts [format "eco: capture clock %s (clock of %s) to %s, %s, setup %.1f ps (slow)" \
                    [$buffer getName] [$capture getName] $other [hold_text] [setup_wns]]
                break
            }
        }
        if {[hold_wns] >= $hold_floor} {
            break
        }
    }
    read_parasitics
    puts [format "eco: capture clocks, round %d, %d tried, %d kept in all, %d taken back in all, %s, setup %.1f ps (slow)" \
        $round $tried $clock_kept $clock_taken_back [hold_text] [setup_wns]]
    if {[llength $round_kept]
        && ([setup_wns] < min(1.0, $round_setup) || [hold_wns] < $round_hold)} {
        foreach buffer $round_kept {
            swap $buffer [regsub {_SL$} [[$buffer getMaster] getName] {_L}]
        }
        incr clock_kept -[llength $round_kept]
        incr clock_taken_back [llength $round_kept]
        read_parasitics
        puts [format "eco: capture clocks, round %d read worse with its parasitics read again, its %d swaps taken back, %s, setup %.1f ps (slow)" \
            $round [llength $round_kept] [hold_text] [setup_wns]]
        break
    }
    if {!$tried} {
        break
    }
}

# Proof that only masters changed, each to its twin: the same cells in the
# same places and orientations, and the same wires, entry by entry.
set changed_masters [eco_prove $block $before]
puts "eco: no wire changed: $changed_masters cells swapped to their threshold-voltage twin, none moved, added or removed"
puts [format "eco: after, setup %.1f ps, total %.1f ps (slow), %s, slew %d pins over (slow), %d (fast)" \
    [setup_wns] [total_negative_slack -corner slow -max] [hold_text] \
    [llength [slew_violators slow]] [llength [slew_violators fast]]]

# Written where the final report of the eco variant reads it.
write_db $::env(L1D_ECO_OUTPUT_ODB)
write_sdc $::env(L1D_ECO_OUTPUT_SDC)
puts "eco: written to $::env(L1D_ECO_OUTPUT_ODB)"
