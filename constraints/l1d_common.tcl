# L1D clock and port constraints

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# clock, with the period (ps) that the mode's SDC sets
create_clock -name clk -period $l1d_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {$::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# scan enable: 0, 1 or free, as the mode's SDC sets it
if {$l1d_scan_enable ne "free" && (![info exists l1d_scan_case] || $l1d_scan_case)} {
    # Hold scan_en at the mode's value: 0 selects functional data, 1 shifts the chains.
    set_case_analysis $l1d_scan_enable [get_ports scan_en]
}

# drivers and loads
# The timing views leave the driving cell out (l1d_driving_cell 0), because
# write_timing_model would count it into every arc from an input.
if {![info exists l1d_driving_cell] || $l1d_driving_cell} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
if {$l1d_scan_enable == 1} {
    set_load 2 [all_outputs]
} else {
    set_load 2 [get_ports -filter "direction == output" {req_* rsp_* scan_out*}]
    set_load 4 [get_ports -filter "direction == output" {l2_* inv_* reg_*}]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% because they come with a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
proc l1d_port_budget {outside patterns budget} {
    set inputs [get_ports -filter "direction == input" $patterns]
    set outputs [get_ports -filter "direction == output" $patterns]
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

if {$l1d_scan_enable == 1} {
    # scan shift: 40% of the period outside every port
    l1d_port_budget $outside {req_* rsp_* l2_* inv_* reg_* rst_n scan_*} [expr {0.4 * $l1d_period}]
} else {
    # compute-unit request and response, abutting
    l1d_port_budget $outside {req_* rsp_*} 375

    # L2 TLB request and fill, across the spine
    l1d_port_budget $outside {l2_*} 470

    # invalidation channel
    l1d_port_budget $outside {inv_*} 420

    # register port
    l1d_port_budget $outside {reg_*} 515

    # reset and scan: 40% of the period
    l1d_port_budget $outside {rst_n scan_*} [expr {0.4 * $l1d_period}]
}
