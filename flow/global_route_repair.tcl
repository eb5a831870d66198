# L1D repair on global-route parasitics

# ORFS's own repair at this step is switched off (SKIP_INCREMENTAL_REPAIR) and
# run here with bounds. On the first global route of the gate-ordered scan
# placement, the unbounded hold pass stopped improving at -33.2 ps
# (u_write_xbar.s1_data[90]/D) and added buffers for 300 more iterations
# without moving the worst or total slack, about 2 s an iteration. Setup
# repair is held to the worst tenth of the failing endpoints, and hold repair
# to 400 endpoints and 2% more buffers; what is left is judged on extracted
# parasitics after detailed routing (flow/eco.tcl). A last repair_design
# mends the slews that hold repair leaves.
estimate_parasitics -global_routing
puts [format "global_route_repair: before repair, setup %.1f ps (slow), hold %.1f ps (fast)" \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
repair_design_helper
repair_timing_helper -setup -repair_tns 10
repair_timing_helper -hold -max_buffer_percent 2 -max_iterations 400

# Hold repair resizes and adds delay cells, some on long nets: in signoff-12
# the output port buffers became HB1xp67 cells 55 um from their ports, with
# slews of up to 417 ps at sign-off. repair_design runs again after it.
estimate_parasitics -global_routing
puts [format "global_route_repair: after hold repair, setup %.1f ps (slow), hold %.1f ps (fast)" \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
repair_design_helper

# legalise the new cells and route their nets
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
puts [format "global_route_repair: setup %.1f ps (slow), hold %.1f ps (fast), %.1f ps (slow)" \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min] [worst_slack -corner slow -min]]

# supply connections of the new cells
global_connect
