# L1D clock swaps of the ECO

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set step $::env(L1D_CLOCK_SWAPS_STEP)
set out $::env(L1D_CLOCK_SWAPS_DIR)
file mkdir $out

proc input_file {path} {
    if {$path eq "" || ![file isfile $path]} {
        error "clock-swaps: missing input '$path'"
    }
    return $path
}

# Read one corner's libraries, then the database, its parasitics and the
# constraints. Each run loads one corner only, as flow/views.tcl does, since
# runs with several corners loaded misbehaved on this block.
proc open_design {corner database spef} {
    set kit_corner [dict get {ss WC tt TC ff BC} $corner]
    foreach lib [concat $::env(${kit_corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
        read_liberty $lib
    }
    read_db $database
    if {$spef ne ""} {
        read_spef $spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(L1D_CLOCK_SWAPS_SDC)
}

# classify cells by master
set master_kinds [dict create]
proc cell_kind {inst} {
    global master_kinds
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $master_kinds $name]} {
        return [dict get $master_kinds $name]
    }
    set clocked 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
            set clocked 1
        }
    }
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set kind other
    if {[$master isBlock]} {
        set kind macro
    } elseif {[regexp {^ICG} $name]} {
        set kind gate
    } elseif {$clocked} {
        set kind register
    } elseif {$cell ne "" && [$cell is_buffer]} {
        set kind buffer
    } elseif {$cell ne "" && [$cell is_inverter]} {
        set kind inverter
    }
    dict set master_kinds $name $kind
    return $kind
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# find the clock entry nets, with each clock's falling edge (ps)
proc clock_roots {} {
    set roots {}
    foreach clock [all_clocks] {
        set fall [sta::time_sta_ui [lindex [$clock waveform] 1]]
        foreach source [get_property $clock sources] {
            set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "clock-swaps: clock [get_name $clock] has a source\
                    [get_full_name $source] that is no connected port"
            }
            lappend roots [list [$bterm getNet] $fall]
        }
    }
    return $roots
}

# Walk the clock down through buffers, inverters and clock gates. Each load
# is {pin kind depth offset above}: depth counts the cells over its net,
# offset is the clock edge to take off its rising arrival (the fall, behind
# an odd number of inverters), and above lists the marked cells over it up
# to the nearest clock gate, each with the depth of its output net. A buffer
# or inverter that drives nothing (a dummy load of the tree) is a load too.
proc clock_walk {roots marked} {
    set work {}
    foreach root $roots {
        lassign $root net fall
        lappend work [list $net 0 $fall 0 {}]
    }
    set loads {}
    set cells [dict create]
    set seen [dict create]
    for {set next 0} {$next < [llength $work]} {incr next} {
        lassign [lindex $work $next] net depth fall inverted above
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set offset [expr {$inverted ? $fall : 0.0}]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads [list [$bterm getName] other $depth $offset $above]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            set pin "$name/[[$iterm getMTerm] getName]"
            set kind [cell_kind $inst]
            if {$kind in {gate register} && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                set kind other
            }
            set below ""
            if {$kind in {buffer inverter gate}} {
                dict set cells $name $kind
                set below [output_net $inst]
            }

            # follow buffers and inverters
            if {$kind in {buffer inverter} && $below ne ""} {
                set below_above $above
                if {[dict exists $marked $name]} {
                    lappend below_above [list $name [expr {$depth + 1}]]
                }
                lappend work [list $below [expr {$depth + 1}] $fall \
                    [expr {$inverted ^ ($kind eq "inverter")}] $below_above]
                continue
            }
            if {$kind in {buffer inverter}} {
                set kind other
            }
            lappend loads [list $pin $kind $depth $offset $above]

            # continue below a clock gate
            if {$kind eq "gate" && $below ne ""} {
                set below_above {}
                if {[dict exists $marked $name]} {
                    set below_above [list [list $name [expr {$depth + 1}]]]
                }
                lappend work [list $below [expr {$depth + 1}] $fall $inverted $below_above]
            }
        }
    }
    return [list $loads $cells]
}

if {$step eq "compare"} {
    set base_path [input_file $::env(L1D_CLOCK_SWAPS_BASE)]
    set eco_path [input_file $::env(L1D_CLOCK_SWAPS_ECO)]
    set log_path [input_file $::env(L1D_CLOCK_SWAPS_LOG)]
    input_file $::env(L1D_CLOCK_SWAPS_SDC)
    puts "clock-swaps: reading $base_path with the SS libraries"
    open_design ss $base_path ""
    set base_block [ord::get_db_block]
    puts "clock-swaps: reading $eco_path"
    set eco_db [odb::dbDatabase_create]
    odb::read_db $eco_db $eco_path
    set eco_block [[$eco_db getChip] getBlock]

    # prove places and wires unchanged
    source flow/eco_proof.tcl
    if {[catch {eco_prove $eco_block [eco_record $base_block]} message]} {
        error "clock-swaps: the eco database differs from the base in more than masters: $message"
    }

    # compare connections, list masters
    set swapped [dict create]
    foreach inst [$base_block getInsts] {
        set name [$inst getName]
        set other [$eco_block findInst $name]
        set connections {}
        foreach cell [list $inst $other] {
            set pins {}
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                lappend pins [list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]]
            }
            lappend connections [lsort $pins]
        }
        if {[lindex $connections 0] ne [lindex $connections 1]} {
            error "clock-swaps: the pins of $name connect differently in the eco database"
        }
        set from [[$inst getMaster] getName]
        set to [[$other getMaster] getName]
        if {$from ne $to} {
            dict set swapped $name [list $from $to]
        }
    }
    foreach bterm [$base_block getBTerms] {
        set other [$eco_block findBTerm [$bterm getName]]
        if {$other eq "NULL" || [[$bterm getNet] getName] ne [[$other getNet] getName]} {
            error "clock-swaps: port [$bterm getName] connects differently in the eco database"
        }
    }
    if {[llength [$base_block getBTerms]] != [llength [$eco_block getBTerms]]} {
        error "clock-swaps: the eco database has other ports than the base"
    }
    puts "clock-swaps: same cells, places, wires and connections, [dict size $swapped] masters swapped"

    # find the clock network
    lassign [clock_walk [clock_roots] [dict create]] loads clock_cells
    foreach net [$base_block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && ![dict exists $clock_cells [$inst getName]]} {
                dict set clock_cells [$inst getName] [cell_kind $inst]
            }
        }
    }

    # count registers off the clock
    set reached [dict create]
    foreach load $loads {
        if {[lindex $load 1] eq "register"} {
            dict set reached [lindex $load 0] 1
        }
    }
    set unreached {}
    foreach inst [$base_block getInsts] {
        if {[cell_kind $inst] ne "register"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]
                && ![dict exists $reached $pin]} {
                lappend unreached $pin
            }
        }
    }
    puts "clock-swaps: clock network of [dict size $clock_cells] buffers, inverters and gates,\
        [dict size $reached] register clock pins on it, [llength $unreached] off it"

    # Refuse registers off the walk, which the arrival spread would leave out.
    if {[llength $unreached]} {
        error "clock-swaps: the walk through buffers, inverters and clock gates misses\
            [llength $unreached] register clock pins, first [lrange $unreached 0 4]"
    }

    # list the swapped clock cells
    set clock_swaps [dict create]
    dict for {name masters} $swapped {
        if {[dict exists $clock_cells $name]} {
            dict set clock_swaps $name [concat $masters [dict get $clock_cells $name]]
        }
    }
    set swaps_file [open $out/swaps.txt w]
    dict for {name swap} $clock_swaps {
        lassign $swap from to kind
        puts $swaps_file [list $name $from $to $kind]
        puts "clock-swaps: $kind $name $from->$to"
    }
    close $swaps_file

    # Read the kept capture clock swaps from the log. A round that reads
    # worse once the parasitics are read again takes back all the swaps that
    # it logged before its summary line.
    set log [open $log_path r]
    set log_text [read $log]
    close $log
    if {![regexp -line {^eco: written to } $log_text]} {
        error "clock-swaps: $log_path is no complete ECO log (no 'eco: written to' line)"
    }
    set logged [dict create]
    set other_swaps [dict create]
    set round_swaps {}
    set last_round {}
    set unread {}
    foreach line [split $log_text "\n"] {
        if {[regexp {^eco: capture clock (\S+) \(clock of \S+\) to (\S+),} $line -> buffer master]} {
            dict set logged $buffer $master
            lappend round_swaps $buffer
        } elseif {[regexp {^eco: capture clocks, round \d+ read worse.*, its (\d+) swaps taken back} $line -> count]} {
            if {$count != [llength $last_round]} {
                error "clock-swaps: the log takes back $count capture clock swaps of a round that kept\
                    [llength $last_round]"
            }
            foreach buffer $last_round {
                dict unset logged $buffer
            }
        } elseif {[regexp {^eco: capture clocks, round \d+,} $line]} {
            set last_round $round_swaps
            set round_swaps {}
        } elseif {[regexp {^eco: (?:path end|hold) (\S+) to (\S+),} $line -> cell master]} {
            dict set other_swaps $cell $master
        } elseif {[regexp {^eco: capture clock} $line]} {
            lappend unread $line
        }
    }
    if {[llength $unread]} {
        error "clock-swaps: [llength $unread] capture clock lines of [file tail $log_path] not read,\
            first: [lindex $unread 0]"
    }
    puts "clock-swaps: capture clock swaps kept in the log: [dict size $logged]"

    # cross-check databases and log
    set disagreements {}
    dict for {name swap} $clock_swaps {
        lassign $swap from to kind
        if {$kind in {buffer inverter}} {
            if {![dict exists $logged $name]} {
                set elsewhere ""
                if {[dict exists $other_swaps $name]} {
                    set elsewhere ", only a path end or hold swap to [dict get $other_swaps $name]"
                }
                lappend disagreements "$name is swapped to $to but the log keeps no capture clock swap of it$elsewhere"
            } elseif {[dict get $logged $name] ne $to} {
                lappend disagreements "$name is $to but the log swapped it to [dict get $logged $name]"
            }
        } elseif {![dict exists $other_swaps $name] || [dict get $other_swaps $name] ne $to} {
            lappend disagreements "clock $kind $name is swapped to $to but the log names no swap of it to $to"
        }
    }
    dict for {name master} $logged {
        if {![dict exists $clock_swaps $name]} {
            lappend disagreements "the log keeps a capture clock swap of $name to $master,\
                but the databases show no swapped clock cell $name"
        }
    }
    foreach disagreement $disagreements {
        puts "clock-swaps: disagreement: $disagreement"
    }
    if {[llength $disagreements]} {
        error "clock-swaps: the databases and [file tail $log_path] disagree, as listed above"
    }
    puts "clock-swaps: [dict size $clock_swaps] clock cells swapped, the log agrees"
} elseif {[regexp {^(base|eco)_(ss|tt|ff)$} $step -> variant corner]} {
    set database [input_file $::env(L1D_CLOCK_SWAPS_[string toupper $variant])]
    set spef [input_file $::env(L1D_CLOCK_SWAPS_SPEF)]
    set swaps_path [input_file $out/swaps.txt]
    input_file $::env(L1D_CLOCK_SWAPS_SDC)
    puts "clock-swaps: $step, reading $database and [file tail $spef] at [string toupper $corner]"
    open_design $corner $database $spef

    # Update the timing before the first pin's arrival is read: a read
    # before the timing graph exists stops OpenROAD with a segmentation fault.
    set setup [worst_slack -max]
    puts [format "clock-swaps: %s, setup %.1f ps" $step $setup]

    # walk below the swaps
    set marked [dict create]
    set swaps_file [open $swaps_path r]
    foreach line [split [read -nonewline $swaps_file] "\n"] {
        dict set marked [lindex $line 0] [lindex $line 3]
    }
    close $swaps_file
    lassign [clock_walk [clock_roots] $marked] loads cells

    # find the port reference of the SDC
    if {![array exists ::clock_arrival::chosen] || [array size ::clock_arrival::chosen] != 1} {
        error "clock-swaps: $step: [file tail $::env(L1D_CLOCK_SWAPS_SDC)] chose no single port reference pin"
    }
    set reference_pin [lindex [array get ::clock_arrival::chosen] 1]
    set reference [get_full_name $reference_pin]
    set value [get_property $reference_pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        error "clock-swaps: $step: the port reference pin $reference has no clock arrival"
    }
    set reference_arrival [format %.3f $value]

    # measure every load
    set rows [list [list reference $reference $reference_arrival]]
    set times {}
    set untimed {}
    foreach load $loads {
        lassign $load pin kind depth offset above
        set time -
        set sta_pin [sta::find_pin $pin]
        if {$sta_pin ne "NULL" && $sta_pin ne ""} {
            set value [get_property $sta_pin arrival_max_rise]
            if {[string is double -strict $value] && abs($value) < 1e20} {
                set time [format %.3f [expr {$value - $offset}]]
            }
        }
        if {$kind eq "register" && $time eq "-"} {
            lappend untimed $pin
        } elseif {$kind eq "register"} {
            lappend times $time
        }
        foreach cell $above {
            lassign $cell name cell_depth
            lappend rows [list sink $name $kind [expr {$depth - $cell_depth + 1}] $time $pin]
        }
    }

    # Refuse a register without arrival: the mean and spread would leave it out.
    if {[llength $untimed]} {
        error "clock-swaps: $step: [llength $untimed] register clock pins on the tree have no clock arrival,\
            first [lrange $untimed 0 4]"
    }
    if {![llength $times]} {
        error "clock-swaps: $step has no register with a clock arrival"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    lappend rows [list registers [llength $times] $mean $early $late]
    set result [open $out/arrivals_$step.txt w]
    puts $result [join $rows "\n"]
    close $result
    puts [format "clock-swaps: %s, %d register clock pins, mean %.1f ps, spread %.1f ps (%.1f to %.1f),\
        port reference %s" \
        $step [llength $times] $mean [expr {$late - $early}] $early $late $reference]
} elseif {$step eq "report"} {
    set swaps_file [open [input_file $out/swaps.txt] r]
    set swaps [split [read -nonewline $swaps_file] "\n"]
    close $swaps_file

    # read the six measurements
    set measured [dict create]
    foreach corner {ss tt ff} {
        foreach variant {base eco} {
            set arrivals [open [input_file $out/arrivals_${variant}_$corner.txt] r]
            foreach line [split [read -nonewline $arrivals] "\n"] {
                switch [lindex $line 0] {
                    reference {
                        dict set measured $corner $variant reference [lrange $line 1 2]
                    }
                    registers {
                        dict set measured $corner $variant registers [lrange $line 1 end]
                    }
                    sink {
                        lassign $line - name kind level time pin
                        dict set measured $corner $variant sinks $name $pin [list $kind $level $time]
                    }
                    default {
                        error "clock-swaps: arrivals_${variant}_$corner.txt has an unread line: $line"
                    }
                }
            }
            close $arrivals
            foreach key {reference registers} {
                if {![dict exists $measured $corner $variant $key]} {
                    error "clock-swaps: arrivals_${variant}_$corner.txt has no $key line"
                }
            }
        }
    }

    # print picoseconds, never -0.0
    proc ps {value} {
        set text [format %.1f $value]
        return [expr {$text eq "-0.0" ? "0.0" : $text}]
    }

    # write the table heading
    set width [string length cell]
    foreach swap $swaps {
        set width [expr {max($width, [string length [lindex $swap 0]])}]
    }
    set summary [open $out/summary.txt w]
    puts $summary "Clock cells that the ECO swapped, with the sinks below each down to the next"
    puts $summary "register, macro or clock gate, and the shift of the clock arrival (max, rise)"
    puts $summary "at those sinks from base to eco (ps), as it is and against the port reference"
    puts $summary "pin of the SDC (ref)\n"
    set row_format "%-6s %-${width}s %-22s %-22s %-6s %9s %6s %5s %5s %7s %7s %7s %8s %8s %8s"
    puts $summary [format $row_format corner cell from to levels registers macros gates other \
        min mean max "ref min" "ref mean" "ref max"]

    # write a row per cell and corner
    set lines {}
    set untimed_swaps {}
    set behind [dict create register {} macro {} gate {} other {}]
    set reference_shifts [dict create]
    foreach corner {ss tt ff} {
        set base_reference [lindex [dict get $measured $corner base reference] 1]
        set eco_reference [lindex [dict get $measured $corner eco reference] 1]
        set reference_shift [expr {$eco_reference - $base_reference}]
        dict set reference_shifts $corner $reference_shift
        foreach swap $swaps {
            lassign $swap name from to kind
            set base_sinks {}
            set eco_sinks {}
            if {[dict exists $measured $corner base sinks $name]} {
                set base_sinks [dict get $measured $corner base sinks $name]
            }
            if {[dict exists $measured $corner eco sinks $name]} {
                set eco_sinks [dict get $measured $corner eco sinks $name]
            }
            if {[lsort [dict keys $base_sinks]] ne [lsort [dict keys $eco_sinks]]} {
                error "clock-swaps: the sinks below $name differ between base and eco at [string toupper $corner]"
            }

            # count sinks, measure shifts
            set counts [dict create register 0 macro 0 gate 0 other 0]
            set levels {}
            set shifts {}
            dict for {pin sink} $base_sinks {
                lassign $sink sink_kind level base_time
                set eco_time [lindex [dict get $eco_sinks $pin] 2]
                dict incr counts $sink_kind
                dict set behind $sink_kind $pin 1
                if {$sink_kind ne "other"} {
                    lappend levels $level
                }
                if {$base_time ne "-" && $eco_time ne "-"} {
                    lappend shifts [expr {$eco_time - $base_time}]
                }
            }
            set level_text -
            if {[llength $levels]} {
                set level_text [tcl::mathfunc::min {*}$levels]
                if {[tcl::mathfunc::max {*}$levels] != $level_text} {
                    append level_text -[tcl::mathfunc::max {*}$levels]
                }
            }
            set row {- - - - - -}
            set shift_text "shift UNTIMED"
            if {![llength $shifts]} {
                lappend untimed_swaps "$corner $name"
            }
            if {[llength $shifts]} {
                set figures [list [tcl::mathfunc::min {*}$shifts] \
                    [expr {[tcl::mathop::+ {*}$shifts] / [llength $shifts]}] [tcl::mathfunc::max {*}$shifts]]
                set row {}
                foreach value [concat $figures [lmap value $figures {expr {$value - $reference_shift}}]] {
                    lappend row [ps $value]
                }
                set shift_text [format "shift min %s mean %s max %s ps,\
                    against the port reference min %s mean %s max %s ps" {*}$row]
            }
            set count_values [dict values $counts]
            lappend lines [format "clock-swaps: %s %s %s->%s, %s, levels %s,\
                %d registers %d macros %d gates %d other, %s" \
                $corner $name $from $to $kind $level_text {*}$count_values $shift_text]
            puts $summary [format $row_format $corner $name $from $to $level_text {*}$count_values {*}$row]
        }
    }
    if {![llength $swaps]} {
        puts $summary "(no clock cell swapped)"
    }
    foreach line $lines {
        puts $line
    }

    # compare register balance per corner
    puts $summary "\nClock arrival over every register clock pin of the block, and the port"
    puts $summary "reference pin that the SDC chose near the mean (ps)\n"
    puts $summary [format "%-6s %9s %10s %11s %10s %11s %10s  %s" \
        corner registers "base mean" "base spread" "eco mean" "eco spread" "ref shift" "reference base / eco"]
    set spreads {}
    foreach corner {ss tt ff} {
        set figures {}
        foreach variant {base eco} {
            lassign [dict get $measured $corner $variant registers] count mean early late
            lappend figures [ps $mean] [ps [expr {$late - $early}]]
        }
        lassign $figures base_mean base_spread eco_mean eco_spread
        set base_reference [lindex [dict get $measured $corner base reference] 0]
        set eco_reference [lindex [dict get $measured $corner eco reference] 0]
        set reference_shift [ps [dict get $reference_shifts $corner]]
        puts "clock-swaps: $corner registers $count, base mean $base_mean spread $base_spread ps,\
            eco mean $eco_mean spread $eco_spread ps, port reference $base_reference -> $eco_reference\
            shift $reference_shift ps"
        puts $summary [format "%-6s %9d %10s %11s %10s %11s %10s  %s / %s" $corner $count \
            $base_mean $base_spread $eco_mean $eco_spread $reference_shift $base_reference $eco_reference]
        lappend spreads "$corner $base_spread->$eco_spread"
    }
    close $summary
    puts [format "clock-swaps: %d clock cells swapped, the log agrees; behind them %d registers %d macros\
        %d gates %d other; register spread %s ps; table in %s" \
        [llength $swaps] [dict size [dict get $behind register]] [dict size [dict get $behind macro]] \
        [dict size [dict get $behind gate]] [dict size [dict get $behind other]] [join $spreads ", "] \
        $out/summary.txt]
    if {[llength $untimed_swaps]} {
        error "clock-swaps: no sink below [join $untimed_swaps {, }] has a clock arrival in both databases"
    }
} else {
    error "clock-swaps: unknown step '$step'"
}
