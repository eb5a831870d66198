# L1D drivers of the output port buffers' nets
#
# Sourced by flow/global_route_repair.tcl, inside an incremental session of
# the global router.
#
# The global route's repair puts each port buffer on its pin, so the wire
# between the logic and an output port's buffer is as long as the logic is
# far from that pin: up to 158 um in signoff-31, most of them driven by an
# INVx1 or INVx2. On these nets the global route's estimate reads low. In
# probe slew32 (signoff-31's final layout, routed globally again with this
# flow's settings and estimated, against the flow's extraction of the same
# layout, slow corner) the extracted slew of an output port buffer's net was
# 1.10 times the estimate at the median below 40 um, 1.26 to 1.32 times from
# 40 um on, and up to 1.82 times. The net that failed sign-off's slew limit
# (357.0 ps at the port buffer of l2_req_data[357]) read 212.1 ps there,
# inside the 256 ps that repair_design aims for; every such net over 250 ps
# extracted read 162.8 ps or more, and 247 of the 1,177 nets read over
# 150 ps.
#
# So every output port buffer's net whose worst pin reads over 150 ps on
# this stage's estimate gets a stronger driver: an inverter or a buffer is
# sized up one step a round, up to INVx8 or BUFx8 (the largest sizes that
# keep to one drive step of the cells already placed), and any other driver
# (a register, a hold delay cell, a gate) gets a BUFx4 beside it, which the
# next round may size up in turn. A driver is sized up by swapping its
# master in the database, which the timing session and the router's
# incremental session follow; the resizer's own commands refuse to run
# after such an edit until the parasitics are estimated again (EST-0104), so
# buffers are added in the database too, and each round ends on an
# estimate. The caller legalises the cells and routes their nets again.

set ::l1d_port_net_slew 150.0
set ::l1d_port_net_sizes [dict create \
    INV {1 2 3 4 5 6 8} \
    BUF {2 3 4 5 6f 8}]

# The timing pin of a database pin. Database names escape brackets, which the
# timing commands read as literal brackets.
proc port_net_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "port_net_drive: no single timing pin for $name"
    }
    return $pin
}

# The nets from the logic to the output ports' buffers.
proc port_buffer_nets {} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
            continue
        }
        set buffer [port_buffer $bterm]
        if {$buffer eq ""} {
            continue
        }
        set input [$buffer findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            continue
        }
        lappend nets [$input getNet]
    }
    return $nets
}

proc port_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The worst slew on a net's pins, on the parasitics that are estimated now.
proc port_net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set worst [expr {max($worst, [get_property [port_net_pin $iterm] slew_max])}]
    }
    return $worst
}

# The next drive of an inverter or buffer, or "" at the largest size or for
# any other cell.
proc port_net_upsize {master} {
    if {![regexp {^(INV|BUF)x([0-9]+)(f?)_(ASAP7_75t_S?L)$} $master -> kind drive f vt]} {
        return ""
    }
    foreach size [dict get $::l1d_port_net_sizes $kind] {
        if {[scan $size %d] > $drive} {
            return "${kind}x${size}_${vt}"
        }
    }
    return ""
}

# A BUFx4 between a driver and its net, placed on the driver; the caller
# legalises it. It is made in the database, like the resizing, and the
# timing session and the router follow; its supply pins are joined at the
# end of the stage (global_connect).
proc port_net_buffer {driver net} {
    set block [ord::get_db_block]
    set inst [$driver getInst]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set index [incr ::l1d_port_net_buffers]
    set name "port_drive_$index"
    if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
        error "port_net_drive: $name is taken"
    }
    set buffer [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block $name]
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
set ::l1d_port_net_buffers 0

proc port_nets_over {nets} {
    set over {}
    foreach net $nets {
        if {[port_net_slew $net] > $::l1d_port_net_slew} {
            lappend over $net
        }
    }
    return $over
}

proc strengthen_port_nets {} {
    estimate_parasitics -global_routing
    set nets [port_buffer_nets]
    set over [port_nets_over $nets]
    puts [format "port_net_drive: %d of %d output port buffers' nets over %.0f ps on global-route parasitics" \
        [llength $over] [llength $nets] $::l1d_port_net_slew]
    set resized 0
    set buffered 0
    for {set round 1} {$round <= 8 && [llength $over] > 0} {incr round} {
        set changed 0
        foreach net $over {
            set driver [port_net_driver $net]
            if {$driver eq ""} {
                continue
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            set bigger [port_net_upsize $master]
            if {$bigger ne ""} {
                set cell [[ord::get_db] findMaster $bigger]
                if {$cell eq "NULL" || [get_lib_cells -quiet $bigger] eq ""} {
                    error "port_net_drive: no cell $bigger"
                }
                $inst swapMaster $cell
                if {[[$inst getMaster] getName] ne $bigger} {
                    error "port_net_drive: [$inst getName] is still $master after its resize to $bigger"
                }
                incr resized
                incr changed
            } elseif {![regexp {^(INV|BUF)x} $master]} {
                port_net_buffer $driver $net
                incr buffered
                incr changed
            }
        }
        if {$changed == 0} {
            break
        }
        estimate_parasitics -global_routing
        set nets [port_buffer_nets]
        set over [port_nets_over $nets]
        puts [format "port_net_drive: round %d, %d drivers sized up, %d buffers added in all, %d nets still over" \
            $round $resized $buffered [llength $over]]
    }
    foreach net $over {
        puts [format "port_net_drive: %s still at %.1f ps, driver %s" [$net getName] [port_net_slew $net] \
            [[[[port_net_driver $net] getInst] getMaster] getName]]
    }
}

# After the session has routed the changed nets: how many are still over.
proc report_port_nets {} {
    estimate_parasitics -global_routing
    set nets [port_buffer_nets]
    set over [port_nets_over $nets]
    set worst 0.0
    foreach net $nets {
        set worst [expr {max($worst, [port_net_slew $net])}]
    }
    puts [format "port_net_drive: %d of %d output port buffers' nets over %.0f ps on their final global routes, worst %.1f ps" \
        [llength $over] [llength $nets] $::l1d_port_net_slew $worst]
}
