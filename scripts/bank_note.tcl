# Floorplan note: each bank's distance from the read crossbar and its read-path slack
#   openroad -exit -no_init scripts/bank_note.tcl, with L1D_DB set, and L1D_SPEF for
#   extracted parasitics (placement estimates otherwise); writes L1D_NOTE (rst rows).
#   L1D_DAMAGE names a Tcl file that edits the database first (a bad input).

read_db $::env(L1D_DB)
set block [ord::get_db_block]
if {[info exists ::env(L1D_DAMAGE)] && $::env(L1D_DAMAGE) ne ""} {
    source $::env(L1D_DAMAGE)
}

# Read the slow corner's Liberty and the functional constraints
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO OA INVBUF SIMPLE SEQ} {
    foreach flavour {LVT SLVT RVT} {
        foreach lib [glob -nocomplain $kit/asap7sc7p5t_${group}_${flavour}_SS_*.lib*] {
            read_liberty $lib
        }
    }
}
read_liberty $kit/fakeram_256x64.lib
read_liberty $kit/fakeram7_64x256.lib
set ::clock_tree_built [expr {[info exists ::env(L1D_SPEF)] && $::env(L1D_SPEF) ne ""}]
read_sdc constraints/l1d_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(L1D_SPEF)] && $::env(L1D_SPEF) ne ""} {
    read_spef $::env(L1D_SPEF)
    set parasitics "extracted ($::env(L1D_SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "bank_note: parasitics from the $parasitics"

# Find the read crossbar's output registers and their centre
set xsum 0.0
set ysum 0.0
set count 0
foreach inst [$block getInsts] {
    if {[string match "u_read_path.s5_data*" [$inst getName]]} {
        set box [$inst getBBox]
        set xsum [expr {$xsum + ([$box xMin] + [$box xMax]) / 2.0}]
        set ysum [expr {$ysum + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
}
if {$count == 0} {
    error "bank_note: no read crossbar register u_read_path.s5_data* in the database"
}
set dbu [$block getDbUnitsPerMicron]
set crossbar_x [expr {$xsum / $count / $dbu}]
set crossbar_y [expr {$ysum / $count / $dbu}]
puts [format "bank_note: read crossbar centre at (%.1f, %.1f) um over %d registers" $crossbar_x $crossbar_y $count]

# Find the column registers' centre and the span of the response pins, which
# place the crossbar between the banks and the lanes
set xsum 0.0
set ysum 0.0
set columns 0
foreach inst [$block getInsts] {
    if {[string match "u_read_path.s4_data*" [$inst getName]]} {
        set box [$inst getBBox]
        set xsum [expr {$xsum + ([$box xMin] + [$box xMax]) / 2.0}]
        set ysum [expr {$ysum + ([$box yMin] + [$box yMax]) / 2.0}]
        incr columns
    }
}
set pins {}
foreach bterm [$block getBTerms] {
    if {[string match "rsp_data*" [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend pins [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
}
if {$columns == 0 || ![llength $pins]} {
    error "bank_note: no column register u_read_path.s4_data* or no rsp_data pin in the database"
}
puts [format "bank_note: column registers' centre at (%.1f, %.1f) um over %d registers" \
    [expr {$xsum / $columns / $dbu}] [expr {$ysum / $columns / $dbu}] $columns]
puts [format "bank_note: rsp_data pins from x %.1f to %.1f um" [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]

# Measure each bank: distance from its pin edge to the crossbar, and the worst
# setup slack from the macro to its column register and from that register on
set rows {}
for {set bank 0} {$bank < 16} {incr bank} {
    set macro [$block findInst "u_bank_$bank.u_sram"]
    if {$macro eq "NULL"} {
        error "bank_note: no macro u_bank_$bank.u_sram"
    }
    set box [$macro getBBox]
    set orient [$macro getOrient]
    # The pins are on the macro's west edge, or the east edge when mirrored
    if {$orient eq "MY" || $orient eq "R180"} {
        set pin_x [expr {[$box xMax] / double($dbu)}]
    } else {
        set pin_x [expr {[$box xMin] / double($dbu)}]
    }
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set distance [expr {abs($pin_x - $crossbar_x) + abs($pin_y - $crossbar_y)}]

    set column [expr {$bank % 8}]
    set read_paths [find_timing_paths -from [get_pins u_bank_$bank.u_sram/clk] -path_delay max \
        -group_path_count 1 -sort_by_slack]
    if {[llength $read_paths] == 0} {
        error "bank_note: no timed path from bank $bank"
    }
    set read_slack [get_property [lindex $read_paths 0] slack]

    # The column register feeds the crossbar for both banks of the column
    set column_regs {}
    foreach cell [get_cells *s4_data*] {
        if {[regexp {^u_read_path\.s4_data\[(\d+)\]} [get_full_name $cell] -> bit] && $bit / 64 == $column} {
            lappend column_regs $cell
        }
    }
    set cross_paths [find_timing_paths -from $column_regs -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $cross_paths] == 0} {
        error "bank_note: no timed path from column register $column"
    }
    set cross_slack [get_property [lindex $cross_paths 0] slack]
    lappend rows [list $bank $column $orient $distance $read_slack $cross_slack]
    puts [format "bank_note: bank %2d column %d %-3s distance %6.1f um, slack %7.1f ps to the column register, %7.1f ps through the crossbar" \
        $bank $column $orient $distance $read_slack $cross_slack]
}

# Write the rows for the floorplan note
set note [open $::env(L1D_NOTE) w]
puts $note "   * - Bank\n     - Column\n     - Orientation\n     - Distance to the read crossbar (um)\n     - Setup slack, macro to column register (ps)\n     - Setup slack, column register through the crossbar (ps)"
foreach row $rows {
    lassign $row bank column orient distance slack cross
    puts $note [format "   * - %d\n     - %d\n     - %s\n     - %.1f\n     - %.1f\n     - %.1f" $bank $column $orient $distance $slack $cross]
}
close $note
puts "bank_note: wrote $::env(L1D_NOTE) ($parasitics)"
