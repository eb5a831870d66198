# L1D net names that a parasitics file cannot tell from pins
#
# Sourced by flow/final_rc.tcl, before the final database, netlist and
# extraction are written.
#
# SPEF names a net's inner nodes NET:N, and a reader takes a name before the
# colon that is also an instance's name for that instance, so it reads those
# nodes as pins that do not exist (OpenSTA's STA-1652, "pin ... not found")
# and drops their resistors and capacitors. The global route's repair names
# each buffer that it puts beside a port net's driver, and the net between
# them, port_drive_N (flow/port_net_drive.tcl). In signoff-32 the views stage
# found those six nets only partly annotated, with no wire capacitance left
# at their driver. Every net that shares its name with an instance is given
# a name of its own here; nothing else changes.
proc rename_instance_named_nets {} {
    set block [ord::get_db_block]
    set renamed {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} {
            continue
        }
        set new "${name}_net"
        set index 0
        while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
            set new "${name}_net[incr index]"
        }
        if {![$net rename $new] || [$net getName] ne $new} {
            error "final_names: net $name could not be renamed to $new"
        }
        lappend renamed "$name -> $new"
    }
    foreach pair $renamed {
        puts "final_names: net $pair"
    }
    puts "final_names: [llength $renamed] nets that shared their name with an instance renamed"
}

rename_instance_named_nets
