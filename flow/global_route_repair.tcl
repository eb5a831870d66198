# L1D repair on global-route parasitics

# ORFS's own repair at this step is switched off (SKIP_INCREMENTAL_REPAIR) and
# run here with bounds. On the first global route of the gate-ordered scan
# placement, the unbounded hold pass stopped improving at -33.2 ps
# (u_write_xbar.s1_data[90]/D) and added buffers for 300 more iterations
# without moving the worst or total slack, about 2 s an iteration. Setup
# repair is held to the worst tenth of the failing endpoints, and hold repair
# to 400 endpoints and 2% more buffers.
proc report_repair {step} {
    estimate_parasitics -global_routing
    puts [format "global_route_repair: %s, setup %.1f ps (slow), hold %.1f ps (fast), %.1f ps (slow)" \
        $step [worst_slack -corner slow -max] [worst_slack -corner fast -min] [worst_slack -corner slow -min]]
}

# Return the buffer that a port's net joins to the logic, or an empty string.
proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ni {INPUT OUTPUT}} {
        return ""
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        return ""
    }
    set inst [[lindex $iterms 0] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} {
        return ""
    }
    return $inst
}

# Move every port buffer onto its pin, inside the core's top row.
proc place_port_buffers {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    set buffers 0
    foreach bterm [$block getBTerms] {
        set inst [port_buffer $bterm]
        if {$inst eq ""} {
            continue
        }
        incr buffers
        set pin [$bterm getBBox]
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
        set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
        set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - $height)}]
        if {abs($x - [$box xMin]) + abs($y - [$box yMin]) > 2000} {
            incr moved
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    puts "global_route_repair: $moved of $buffers port buffers moved onto their pins"
}

report_repair "before repair"

# Setup is repaired to 30 ps here, against zero at placement and after the
# tree, for part of what the extracted routes lose against this stage's
# estimate (45.1 ps in signoff-25, 36.0 ps in signoff-30); the ECO on the
# routed database closes the rest. With resistance-aware layers the first
# route of signoff-28's clock tree started at -14.5 ps, and the repair ended
# at -0.6 ps without the margin (trial-30a) and at +28.4 ps with it
# (trial-30c), hold at +10.0 ps at the fast corner in both. Without those
# layers a margin of 45 ps ended the stage at -7.7 ps (signoff-26).
# first round: slew, setup, hold
repair_design_helper
repair_timing_helper -setup -repair_tns 10 -setup_margin 30
repair_timing_helper -hold -max_buffer_percent 2 -max_iterations 400
report_repair "after hold repair"

# Hold repair resizes port buffers into delay cells, some far from their
# pins: in signoff-12 two output ports were driven by HB1xp67 cells 55 um
# away, with slews of up to 417 ps at sign-off. Every port buffer is put
# back on its pin, where its wire is shortest, and the logic side takes the
# wire, which repair_design then buffers.
#
# The global router marks a net for rerouting only when one of its cells
# moves inside an incremental session, and the repair's parasitics come
# from the routes it holds. In signoff-20 the port buffer of
# l2_req_data[386] went 125 um up to its pin in this stage (the guides
# written before the stage ran its input net over about 1 um), the INVx1
# that drives that net was left as it was, and it read 342 ps at SS at
# sign-off, with 28 fF of wire. Every move is now made inside an
# incremental session that ends, rerouting the moved nets, before a repair
# reads them.
global_route -start_incremental
place_port_buffers
global_route -end_incremental {*}$::l1d_grt_args
report_repair "after the port buffers' nets are routed again"

# repair on the new routes, legalise the new cells and route their nets
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental {*}$::l1d_grt_args
check_placement -verbose
report_repair "after slew repair, legalisation and incremental route"

# Until the incremental route, the new cells' nets are estimated from the
# placement, so the first round sees them short. In signoff-14 setup lost
# 36 ps between the end of hold repair and the end of this stage, and up to
# 81 ps in trials. A second round repairs on the routed guides of every net.
# In grt-15, with a slew repair after the hold repair, hold went from +5.9
# ps to -1.4 ps by the end of the stage, so signoff-15 ended on the hold
# repair; but the slews that hold repair left (an output port's inverter at
# 273 ps at the global route) were over the limit at sign-off. The round now
# ends on a slew repair, and the hold margin (HOLD_SLACK_MARGIN) covers what
# it costs.
global_route -start_incremental
repair_timing_helper -setup -repair_tns 10 -setup_margin 30
place_port_buffers
global_route -end_incremental {*}$::l1d_grt_args
global_route -start_incremental
repair_design_helper
repair_timing_helper -hold -max_buffer_percent 1 -max_iterations 200
repair_design_helper
detailed_placement
global_route -end_incremental {*}$::l1d_grt_args
check_placement -verbose
report_repair "after the second round"

# The last legalisation moves cells, and their nets are routed again only
# when the session ends, after the last repair. One more slew repair reads
# every net on its final route, the output port buffers' long nets get
# stronger drivers (flow/port_net_drive.tcl), and the new and resized cells
# are legalised and routed.
source flow/port_net_drive.tcl
global_route -start_incremental
repair_design_helper
strengthen_port_nets
detailed_placement
global_route -end_incremental {*}$::l1d_grt_args
check_placement -verbose
report_repair "after the last slew repair"
report_port_nets
puts [format "global_route_repair: %d pins over their slew limit, %d over their capacitance limit, on global-route parasitics" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# supply connections of the new cells
global_connect
