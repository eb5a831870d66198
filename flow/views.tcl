# L1D hand-off views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set view $::env(L1D_VIEW)
set views $::env(L1D_VIEWS_DIR)

# Each timing corner is written in a session of its own. With several corners
# loaded, write_timing_model gives every view the slow corner's clock to
# output, which would hide hold misses at the level above.
set kit_corners {ss WC tt TC ff BC}
if {$view in {parasitics netlist abstract}} {
    set kit_corner WC
} elseif {$view in {func shift}} {
    set kit_corner ""
} elseif {[regexp {^(func|shift)_(ss|tt|ff)$} $view -> mode corner]} {
    set kit_corner [dict get $kit_corners $corner]
} else {
    error "views: unknown view '$view'"
}
puts "views $view: reading the libraries and [file tail $::env(L1D_FINAL_ODB)]"
if {$kit_corner eq ""} {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
} else {
    foreach lib [concat $::env(${kit_corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
        read_liberty $lib
    }
}
read_db $::env(L1D_FINAL_ODB)

# Require parasitics on every net with a load. The SPEF is read into a
# session that has no other parasitics, so that estimates can't hide a gap.
proc check_annotation {} {
    with_output_to_variable annotation {
        report_parasitic_annotation -report_unannotated
    }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "views: report_parasitic_annotation gave no counts"
    }

    # Drivers without a net or without a load (spare SRAM outputs, unused
    # inputs, the tree's dummy loads) need no parasitics.
    set listed 0
    set missing {}
    foreach line [split $annotation "\n"] {
        if {[string match "Found * partially*" $line]} {
            break
        }
        if {![string match " *" $line]} {
            continue
        }
        incr listed
        set name [string trim $line]
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            lappend missing $name
            continue
        }
        set net [$pin net]
        if {$net eq "NULL"} {
            continue
        }
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} {
            lappend missing $name
        }
    }
    if {$listed != $unannotated} {
        error "views: read $listed of $unannotated unannotated drivers"
    }
    if {[llength $missing] || $partial} {
        error "views: [llength $missing] loaded nets have no parasitics and $partial have some,\
            first [lrange $missing 0 4]"
    }
}

if {$view eq "parasitics"} {
    # count the signal nets without wires
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[$net getITermCount] + [$net getBTermCount] >= 2 && [$net getWire] eq "NULL"} {
            incr unrouted
        }
    }

    # Extract from the routed layout. A test of this script on an unrouted
    # database may ask for estimates instead, and make views never does.
    if {$unrouted == 0} {
        puts "views parasitics: extracting with [file tail $::env(RCX_RULES)]"
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $views/l1d_ss.spef
        set origin "extracted from the routed layout"
    } elseif {[env_var_equals L1D_VIEWS_ESTIMATE_UNROUTED 1]} {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement -spef_file $views/l1d_ss.spef
        set origin "TEST ONLY, $unrouted nets unrouted, estimated from the placement"
    } else {
        error "views: $unrouted signal nets have no wires, so the layout can't be extracted"
    }

    # Copy the slow corner's file to the others. The kit has one set of
    # extraction rules, which serves every corner.
    if {![file exists $views/l1d_ss.spef]} {
        error "views: no SPEF was written"
    }
    file copy -force $views/l1d_ss.spef $views/l1d_tt.spef
    file copy -force $views/l1d_ss.spef $views/l1d_ff.spef
    puts "views: l1d_ss.spef, l1d_tt.spef and l1d_ff.spef written, $origin"
} elseif {$view eq "netlist"} {
    set physical_masters [find_physical_only_masters]
    write_verilog -remove_cells $physical_masters $views/l1d.v
    set physical 0
    set instances [[ord::get_db_block] getInsts]
    foreach inst $instances {
        if {[[$inst getMaster] getName] in $physical_masters} {
            incr physical
        }
    }
    puts "views: l1d.v written with [expr {[llength $instances] - $physical}] instances,\
        leaving out $physical physical-only cells"
} elseif {$view eq "abstract"} {
    set raw_lef $::env(OBJECTS_DIR)/l1d_abstract.lef
    write_abstract_lef -bloat_occupied_layers $raw_lef

    # Keep the obstructions on M1 to M8. The writer also obstructs the
    # threshold-voltage layers and M9, where its obstruction covers the supply
    # pins. M8 stays obstructed, since the block's grid has straps there.
    set obstructed {M1 M2 M3 M4 M5 M6 M7 M8}
    set input [open $raw_lef r]
    set lines {}
    set in_obstruction 0
    set keep 1
    foreach line [split [read -nonewline $input] "\n"] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
            set keep 1
        } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set keep [expr {$layer in $obstructed}]
        }
        if {$keep} {
            lappend lines $line
        }
    }
    close $input
    set output [open $views/l1d.lef w]
    puts $output [join $lines "\n"]
    close $output

    # read the abstract back
    read_lef -library $views/l1d.lef
    set master [[ord::get_db] findMaster l1d]
    if {$master eq "NULL"} {
        error "views: l1d.lef holds no macro l1d"
    }
    set pin_layers [dict create SIGNAL {} POWER {} GROUND {}]
    foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type eq "CLOCK"} {
            set type SIGNAL
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict lappend pin_layers $type [[$box getTechLayer] getName]
            }
        }
    }
    set obstruction_layers {}
    foreach box [$master getObstructions] {
        lappend obstruction_layers [[$box getTechLayer] getName]
    }
    set found [list [lsort -unique [dict get $pin_layers SIGNAL]] \
        [lsort -unique [concat [dict get $pin_layers POWER] [dict get $pin_layers GROUND]]] \
        [lsort -unique $obstruction_layers]]
    if {$found ne [list {M5 M7} M9 $obstructed]} {
        error "views: l1d.lef has signal pins, supply pins and obstructions on $found"
    }
    set pins [llength [$master getMTerms]]
    set terminals [llength [[ord::get_db_block] getBTerms]]
    if {$pins != $terminals} {
        error "views: l1d.lef has $pins pins and the block $terminals"
    }
    puts "views: l1d.lef written, $pins pins, signals on M5 and M7, supply on M9, obstructions on M1 to M8"
} elseif {$view in {func shift}} {
    # Read the SPEF once for each corner. One read without -corner leaves
    # the fast corner some picoseconds off.
    foreach flow_corner $::env(CORNERS) {
        read_spef -corner $flow_corner $views/l1d_[dict get {slow ss fast ff} $flow_corner].spef
    }

    # mode constraints as numbers, port budgets from the final tree
    set ::clock_tree_built 1
    read_sdc constraints/l1d_$view.sdc
    write_sdc -no_timestamp -digits 4 $views/l1d_$view.sdc

    # Require the variation and the uncertainty in the written file, which
    # must read without any file of the project.
    set input [open $views/l1d_$view.sdc r]
    set constraints [read $input]
    close $input
    if {[regexp {(^|\n)\s*source\s} $constraints]} {
        error "views: l1d_$view.sdc sources another file"
    }
    foreach {pattern meaning} {
        {set_timing_derate[^\n]*-early[^\n]*0\.95} "early derate of 0.95"
        {set_timing_derate[^\n]*-late[^\n]*1\.05} "late derate of 1.05"
        {set_clock_uncertainty[^\n]*-setup} "setup uncertainty"
        {set_clock_uncertainty[^\n]*-hold} "hold uncertainty"
    } {
        if {![regexp $pattern $constraints]} {
            error "views: l1d_$view.sdc has no $meaning"
        }
    }
    puts "views: l1d_$view.sdc written, [llength [split $constraints \n]] lines with derates and uncertainty"
} else {
    read_spef $views/l1d_$corner.spef
    check_annotation
    set ::clock_tree_built 1
    set ::l1d_mode $mode
    read_sdc constraints/l1d_views.sdc
    set library l1d_${mode}_$corner
    write_timing_model -library_name $library -cell_name l1d $views/$library.lib
    set setup [worst_slack -max]
    set hold [worst_slack -min]

    # The model keeps only the latest path to each output and leaves out the
    # derates. Report how much sooner the earliest path arrives with them,
    # which a hold check above must allow for.
    set spread 0.0
    set spread_port none
    foreach port [get_ports -filter "direction == output" *] {
        set pin [sta::find_pin [get_full_name $port]]
        foreach edge {rise fall} {
            set late [get_property $pin arrival_max_$edge]
            set early [get_property $pin arrival_min_$edge]
            if {![string match -nocase "*inf*" "$late $early"] && $late - $early > $spread} {
                set spread [expr {$late - $early}]
                set spread_port [get_full_name $port]
            }
        }
    }

    # read the model back
    read_liberty $views/$library.lib
    if {[get_lib_cells -quiet $library/l1d] eq ""} {
        error "views: $library.lib holds no cell l1d"
    }
    puts [format "views: %s.lib written, slack %.1f ps setup, %.1f ps hold,\
        earliest output up to %.1f ps before the latest (%s)" \
        $library $setup $hold $spread $spread_port]
}
