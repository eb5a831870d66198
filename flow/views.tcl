# L1D hand-off views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set view $::env(L1D_VIEW)
set views $::env(L1D_VIEWS_DIR)

# Each timing corner is written in a session of its own. With several corners
# loaded, write_timing_model gives every view the slow corner's clock to
# output, which would hide hold misses at the level above.
switch $view {
    parasitics - netlist - slow { set kit_corner WC }
    typical { set kit_corner TC }
    fast { set kit_corner BC }
    func - shift { set kit_corner "" }
    default { error "views: unknown view '$view'" }
}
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
        # The kit has one set of extraction rules, so every corner reads
        # this one SPEF and differs only in its libraries.
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $views/l1d.spef
    } elseif {[env_var_equals L1D_VIEWS_ESTIMATE_UNROUTED 1]} {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement -spef_file $views/l1d.spef
        puts "views: TEST ONLY, $unrouted nets unrouted, parasitics estimated from the placement"
    } else {
        error "views: $unrouted signal nets have no wires, so the layout can't be extracted"
    }
    puts "views: l1d.spef written"
} elseif {$view eq "netlist"} {
    write_verilog -remove_cells [find_physical_only_masters] $views/l1d.v
    write_abstract_lef -bloat_occupied_layers $views/l1d.lef
    puts "views: l1d.v and l1d.lef written"
} elseif {$view in {func shift}} {
    # Read the SPEF once for each corner. One read without -corner leaves
    # the fast corner some picoseconds off.
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $views/l1d.spef
    }

    # mode constraints as numbers, port budgets from the final tree
    set ::clock_tree_built 1
    read_sdc constraints/l1d_$view.sdc
    write_sdc -no_timestamp -digits 4 $views/l1d_$view.sdc
    puts "views: l1d_$view.sdc written"
} else {
    read_spef $views/l1d.spef
    check_annotation
    set ::clock_tree_built 1
    read_sdc constraints/l1d_views.sdc
    write_timing_model -library_name l1d_$view -cell_name l1d $views/l1d_$view.lib
    puts [format "views: l1d_%s.lib written, slack at this corner %.1f ps setup, %.1f ps hold" \
        $view [worst_slack -max] [worst_slack -min]]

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
    puts [format "views: earliest output arrival up to %.1f ps before the latest (%s)" $spread $spread_port]
}
