# L1D timing of the final database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The kit has one set of extraction rules. The SPEF is read for each corner,
# because one read without -corner leaves the fast corner's hold some
# picoseconds off.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# functional mode
set ::clock_tree_built 1
read_sdc constraints/l1d_func.sdc
set report_file $::env(REPORTS_DIR)/6_final_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $report_file
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 >> $report_file
puts [format "final_timing: setup %.1f ps, total %.1f ps (slow); hold %.1f ps, total %.1f ps (fast), %.1f ps (slow)" \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
    [worst_slack -corner fast -min] [total_negative_slack -corner fast -min] [worst_slack -corner slow -min]]

# cell counts
set block [ord::get_db_block]
array set count {cells 0 buffers 0 hold 0 clock 0 latches 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set name [$master getName]
    incr count(cells)
    if {[string match BUF* $name] || [string match HB* $name]} {
        incr count(buffers)
    }
    if {[string match hold* [$inst getName]]} {
        incr count(hold)
    }
    if {[regexp {^(clkbuf|delaybuf|sram_clock)} [$inst getName]]} {
        incr count(clock)
    }
    if {[string match DLL* $name]} {
        incr count(latches)
    }
}
puts "final_timing: $count(cells) cells, $count(buffers) buffers ($count(hold) hold, $count(clock) clock), $count(latches) latches"
