# L1D timing ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(L1D_ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/final_rc.tcl
set block [ord::get_db_block]

# The flow SDC leaves scan_en free, so that the shift paths are repaired too.
set ::clock_tree_built 1
read_sdc $::env(L1D_SDC)

# Extract the routed layout with the kit's rules, as sign-off does. The
# nets that the repair adds or changes are estimated.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "eco: parasitics extracted with $::env(RCX_RULES)"
report_worst_slack -max
report_worst_slack -min
puts [format "eco: before, setup %.1f ps (slow), hold %.1f ps (fast)" \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min]]

# Note every net's pins and their places, to find the nets that the repair
# touches.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set before [$net getName] [net_signature $net]
    }
}

# Repair with the cells in place held fixed, so that only new and resized
# cells move in the detailed placement that follows.
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
repair_timing_helper
detailed_placement
puts [format "eco: after repair, setup %.1f ps (slow), hold %.1f ps (fast), before routing" \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
foreach inst $held {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Take the wires off every touched net, then route them again.
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
puts "eco: $touched nets touched by the repair"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# Write the ECO database where the final report of the eco variant reads it.
write_db $::env(L1D_ECO_OUTPUT_ODB)
write_sdc $::env(L1D_ECO_OUTPUT_SDC)
puts "eco: written to $::env(L1D_ECO_OUTPUT_ODB)"
