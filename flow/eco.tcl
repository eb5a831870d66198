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

# Read the parasitics that the final report extracted from this database
# with the kit's rules, once for each corner: one read without -corner, or a
# new extraction in this session, leaves a corner without wire parasitics.
# The nets that the repair adds or changes are estimated.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(L1D_ECO_SPEF)
}
puts "eco: parasitics read from $::env(L1D_ECO_SPEF)"
puts [format "eco: before, setup %.1f ps (slow), hold %.1f ps (fast)" \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min]]

# Note every net's pins, their cells and places, to find the nets that the
# repair touches. A cell resized in place keeps its name, pins and place but
# not its pin shapes, so its nets are routed again too.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[[$inst getMaster] getName]"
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
# A port must meet a buffer, not logic. The scan chains are stitched after
# the port buffers are placed, and on signoff-12 seven scan ports (scan_in[8]
# and scan_out[10] to [15]) reached a flop directly. The port keeps its net,
# which then holds the port and a new buffer; the cells that were on it move
# to a new net on the buffer's other side.
set port_buffers 0
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB|TIE)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set tag [regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
    set inner [odb::dbNet_create $block eco_port_net_$tag]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $buffer_master eco_port_$tag]
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    # next to the port, inside the core; the detailed placement legalises it
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - 1000, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - 1000, ([$box yMin] + [$box yMax]) / 2))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr port_buffers
}
puts "eco: $port_buffers port buffers added"

set masters [dict create]
foreach inst $held {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Slew and capacitance first, then setup and hold. Setup is repaired 5 ps
# beyond zero: the nets that the repair touches are estimated here and
# extracted only after routing (eco-16 met setup at +0.1 ps before routing).
repair_design_helper
set ::env(SETUP_SLACK_MARGIN) 5
repair_timing_helper

# The repair resizes cells that are held in place, and a larger cell then
# overlaps its neighbours: on signoff-12 sign-off found 11 overlaps and a
# cell off its row. A resized cell is let go, so that the detailed
# placement moves it with the new ones.
# The repair can remove a held buffer, so the cells are found again by name.
set resized 0
set kept {}
dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    lappend kept $inst
    if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getName] ne $master} {
        $inst setPlacementStatus PLACED
        incr resized
    }
}
set held $kept
puts "eco: $resized held cells resized and let go for legalisation"
# The same free site beside every cell as the flow's detailed placement.
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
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

# The router runs in a session of its own (flow/eco_route.tcl), without the
# parasitics and timing graph of this one, which with it took 44 GB.
write_db $::env(L1D_ECO_GRT_ODB)
puts "eco: repaired and globally routed, written to $::env(L1D_ECO_GRT_ODB)"
