# L1D timing ECO: detailed routing of the nets that the repair touched

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(L1D_ECO_GRT_ODB)
set ::clock_tree_built 1
read_sdc $::env(L1D_SDC)

# Route only the nets that the repair touched: flow/eco.tcl took up their
# wires and routed them globally, and every other net keeps its wires. On
# eco-16, with every net routed again from its global route, setup went from
# +0.1 ps before routing to -45.5 ps after it, against -28.4 ps on the base
# routing. In a session of its own the router takes every net with wires as
# routed and passes over the whole block in its first three passes, then
# works on its markers' regions only.
# The router can stop with DRT-1231 on a pin that has no access point (seen
# on signoff-12, u_write_xbar.s1_data[286]/SI, and on signoff-17). The error
# that detailed_route raises carries only the message number, so the
# router's messages are read through a tee, and the wires of every net on
# each named pin's cell are taken up before the route is run again, at most
# three times.
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "eco: $unrouted nets without wires, the others keep theirs"
set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {![llength $pins]} {
        error "eco: detailed_route stopped: $message"
    }
    set taken {}
    foreach {line pin} $pins {
        set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $instance]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $instance]]
        }
        if {$inst eq "NULL"} {
            error "eco: DRT-1231 names $pin, whose cell is not in the database"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend taken [$net getName]
        }
    }
    puts "eco: attempt $attempt stopped with DRT-1231 at [expr {[llength $pins] / 2}] pins, wires of [llength [lsort -unique $taken]] nets taken up: [join [lsort -unique $taken] {, }]"
}
if {$attempt > 3} {
    error "eco: detailed_route stopped three times"
}
filler_placement $::env(FILL_CELLS)
global_connect

# Write the ECO database where the final report of the eco variant reads it.
write_db $::env(L1D_ECO_OUTPUT_ODB)
write_sdc $::env(L1D_ECO_OUTPUT_SDC)
puts "eco: written to $::env(L1D_ECO_OUTPUT_ODB)"
