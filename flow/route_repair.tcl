# L1D routing repair of the violations that detailed routing leaves

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set routed_odb $::env(RESULTS_DIR)/5_2_route.odb
set report_dir $::env(REPORTS_DIR)

set unread_lines 0

# Return the violations of a router report as a list of {type nets box layer}.
proc read_violations {path} {
    if {![file exists $path]} {
        error "route_repair: no router report $path"
    }
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set violations {}
    set type ""
    set nets {}
    foreach line $lines {
        set line [string trim $line]
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set nets {}
        } elseif {[regexp {^srcs: (.*)$} $line -> sources]} {
            foreach source [split [string trim $sources]] {
                if {$source eq ""} {
                    continue
                }
                if {[regexp {^(\w+):(.*)$} $source -> kind name]} {
                    if {$kind eq "net"} {
                        lappend nets $name
                    }
                } else {
                    lappend nets $source
                }
            }
        } elseif {[regexp {^bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} \
                       $line -> x0 y0 x1 y1 layer]} {
            if {$type eq ""} {
                error "route_repair: a box without a violation type in $path"
            }
            lappend violations [list $type $nets [list $x0 $y0 $x1 $y1] $layer]
            set type ""
        } elseif {$line ne "" && ![regexp {^(congestion information|comment):} $line]} {
            puts "route_repair: unread line in $path: $line"
            incr ::unread_lines
        }
    }
    return $violations
}

set violations [read_violations $report_dir/5_route_drc.rpt]
puts "route_repair: [llength $violations] violations after detailed routing"
foreach violation $violations {
    lassign $violation type nets box layer
    puts "route_repair:   $type on $layer at [lrange $box 0 1] um: [join $nets {, }]"
}
if {![llength $violations]} {
    puts "route_repair: nothing to repair, the routed database is kept"
    exit
}

# Leave a route that has not converged to sign-off; the repair is for its last few markers.
if {[llength $violations] > 50} {
    puts "route_repair: more than 50 violations, no repair, the routed database is kept"
    exit
}

read_db $routed_odb
set block [ord::get_db_block]

# Return the signal nets that a list of violations names.
proc violation_nets {violations} {
    set block [ord::get_db_block]
    set names {}
    foreach violation $violations {
        foreach name [lindex $violation 1] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ ""} $name]]
            }
            if {$net eq "NULL"} {
                error "route_repair: no net $name in the routed database"
            }
            set name [$net getName]
            if {[$net getSigType] ni {POWER GROUND} && $name ni $names} {
                lappend names $name
            }
        }
    }
    return $names
}

# Take up the wires of the nets named in the violations, and route them again
# with the stage's own settings. A net round one cell pin is routed again
# from its global route, against wires that no longer move.
# In a session of its own the router takes every net with wires as routed
# and passes over the whole block in its first three passes (iterations 0 to
# 2, about 20 minutes each on this block in signoff-15); the fourth works on
# its markers' regions only. The repair stops after the fourth.
set arguments [list -droute_end_iter 3 -verbose 1]
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

set nets [violation_nets $violations]
if {![llength $nets]} {
    error "route_repair: the violations name no signal net"
}

foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "route_repair: wires of [llength $nets] nets taken up: [join $nets {, }]"
if {[catch {detailed_route -output_drc $report_dir/5_route_repair_drc.rpt {*}$arguments} message]} {
    error "route_repair: detailed_route stopped: $message"
}

# Keep the repair only where it leaves fewer violations.
set left [read_violations $report_dir/5_route_repair_drc.rpt]
puts "route_repair: [llength $left] violations after the repair, against [llength $violations]"
foreach violation $left {
    lassign $violation type nets box layer
    puts "route_repair:   $type on $layer at [lrange $box 0 1] um: [join $nets {, }]"
}
if {[llength $left] < [llength $violations]} {
    file copy -force $report_dir/5_route_drc.rpt $report_dir/5_route_drc_before_repair.rpt
    file copy -force $report_dir/5_route_repair_drc.rpt $report_dir/5_route_drc.rpt
    write_db $routed_odb.repaired
    file rename -force $routed_odb.repaired $routed_odb
    puts "route_repair: repaired database written to $routed_odb"
} else {
    puts "route_repair: the repair leaves no fewer violations, the routed database is kept"
}
