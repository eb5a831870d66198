# L1D flat timing of the hand-off views

set views $::env(L1D_VIEWS_DIR)
set mode $::env(L1D_HANDOFF_MODE)
set corner $::env(L1D_HANDOFF_CORNER)
set label "handoff-flat $mode $corner"

# read one corner's libraries and the views
set kit_corner [dict get {ss WC tt TC ff BC} $corner]
set libraries [concat $::env(${kit_corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
puts "$label: reading [llength $libraries] libraries of the kit's $kit_corner corner and the SRAMs"
foreach library $libraries {
    read_liberty $library
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
    error "$label: the libraries' time unit is not 1 ps"
}

# Read the kit's and the SRAMs' LEF only because OpenROAD builds its netlist
# on them. Nothing is placed, so timing sees the SPEF alone.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
puts "$label: reading l1d.v, l1d_$mode.sdc and l1d_$corner.spef"
read_verilog $views/l1d.v
link_design l1d
read_sdc $views/l1d_$mode.sdc
read_spef $views/l1d_$corner.spef

# Refuse an ideal clock. The SDC must propagate every clock itself, as
# sign-off does; the check does not add it.
set ideal {}
foreach clock [all_clocks] {
    if {![$clock is_virtual] && ![$clock is_propagated]} {
        lappend ideal [get_name $clock]
    }
}
if {[llength $ideal]} {
    error "$label: l1d_$mode.sdc leaves the clocks $ideal ideal"
}
puts "$label: clocks [lmap clock [all_clocks] {get_name $clock}] propagated"

# count the unannotated drivers
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "$label: report_parasitic_annotation gave no counts"
}

# Drivers whose net has no load (spare SRAM outputs, unused inputs) need no
# parasitics, so only loaded nets count against the SPEF.
set listed 0
set loaded 0
foreach line [split $annotation "\n"] {
    if {[string match "Found * partially*" $line]} {
        break
    }
    if {![string match " *" $line]} {
        continue
    }
    incr listed
    set pin [sta::find_pin [string trim $line]]
    if {$pin eq "NULL"} {
        error "$label: report_parasitic_annotation names an unknown driver [string trim $line]"
    }
    set net [$pin net]
    if {$net eq "NULL"} {
        continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
        incr loaded
    }
}
if {$listed != $unannotated} {
    error "$label: read $listed of $unannotated unannotated drivers"
}

# count the unconstrained endpoints
with_output_to_variable setup_check {
    check_setup -unconstrained_endpoints
}
set unconstrained 0
if {![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup_check -> unconstrained]
    && [string trim $setup_check] ne ""} {
    error "$label: check_setup printed no count: [string trim $setup_check]"
}
puts "$label: $unannotated unannotated drivers, $loaded of them loaded, $partial partially annotated,\
    $unconstrained unconstrained endpoints"

# report the worst paths, then the figures
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
set setup [worst_slack -max]
set hold [worst_slack -min]
if {abs($setup) > 1e20 || abs($hold) > 1e20} {
    error "$label: no constrained path, worst slack $setup setup and $hold hold"
}
puts [format "handoff-flat: mode=%s corner=%s setup_wns_ps=%.3f setup_tns_ps=%.3f hold_wns_ps=%.3f\
    hold_tns_ps=%.3f unconstrained=%d unannotated=%d unannotated_loaded=%d partially_annotated=%d" \
    $mode $corner $setup [total_negative_slack -max] $hold \
    [total_negative_slack -min] $unconstrained $unannotated $loaded $partial]
if {$loaded || $partial} {
    error "$label: $loaded loaded nets have no parasitics and $partial have some"
}
