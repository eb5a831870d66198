# L1D placement checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(L1D_CHECK_DB)

# Read the flow's own SDC rather than the copy that ORFS writes, so that a
# constraint that matches nothing shows as an STA warning in this log, which
# mk/flow.mk then reads.
read_sdc $::env(L1D_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)
set failures 0
proc verdict {name ok detail} {
    upvar failures failures
    puts [format "check_place: %-24s %s %s" $name [expr {$ok ? "ok" : "FAIL"}] $detail]
    if {!$ok} {
        incr failures
    }
}

# constraints: check_setup prints nothing on a clean design
check_setup -verbose > $report_dir/check_setup.rpt
set file [open $report_dir/check_setup.rpt]
set lines [lsearch -all -inline -not [split [read $file] "\n"] {}]
close $file
verdict constraints [expr {[llength $lines] == 0}] \
    "([llength $lines] lines in check_setup.rpt)[join [lrange $lines 0 4] "\n  "]"

# macros: placed, fixed, in the core, on the site grid and apart
set core [$block getCoreArea]
set site_width [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
set boxes {}
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macro_count
    set box [$inst getBBox]
    set name [$inst getName]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width} {
        lappend problems "off the site grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend problems "overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    verdict "macro $name" [expr {![llength $problems]}] [join $problems ", "]
}
verdict "macro count" [expr {$macro_count == 18}] "($macro_count)"

# standard cells: legal placement
set legal [expr {![catch {check_placement -verbose -report_file_name $report_dir/check_placement.rpt} message]}]
verdict placement $legal [expr {$legal ? "" : $message}]

# supplies: every cell on VDD and VSS, each grid connected to its pins
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply
        }
    }
}
verdict "supply pins" [expr {$open_supply == 0}] "($open_supply unconnected)"
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net -error_file $report_dir/check_grid_$net.rpt} message]}]
    verdict "grid $net" $ok [expr {$ok ? "" : $message}]
}

# timing and size after placement, for the run record
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $report_dir/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $report_dir/3_place_hold.rpt
set cells 0
set scan_flops 0
set clock_gates 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
        continue
    }
    incr cells
    incr scan_flops [string match SDFH* $master]
    incr clock_gates [string match ICG* $master]
    incr slvt [string match *_SL $master]
}
puts [format "check_place: worst setup slack %.1f ps (slow), total %.0f ps" \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
puts [format "check_place: worst hold slack %.1f ps (fast)" [worst_slack -corner fast -min]]
puts [format "check_place: %d cells (taps aside), %d scan flops, %d clock gates, %.1f%% SLVT" \
    $cells $scan_flops $clock_gates [expr {100.0 * $slvt / $cells}]]

if {$failures} {
    error "check_place: $failures checks failed"
}
puts "check_place: all checks passed"
