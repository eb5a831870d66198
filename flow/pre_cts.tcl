# L1D clock tree preparation

# Clock plan
#   root     clk pin at the middle of the north edge, one tree for the block
#   wires    estimated on M5 (19 ohm/um) rather than the platform's 51 ohm/um
#            average, which overstates the insertion delay
#   gates    the 147 ICGs are sinks of the top tree, each with its own
#            branch below it
#   SRAMs    off the tree while it is built, then hung on it with their own
#            delay, matched to the registers that feed and read each macro
#   trunk    double spacing on the nets that drive other tree buffers,
#            given after timing repair
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock. The tree builder would put them on a
# macro tree of their own together with the clock gates, and that tree clocked
# some banks 30 ps after their registers and others 125 ps before them.
# flow/post_cts.tcl hangs them back on.
global l1d_sram_clock_pins
set l1d_sram_clock_pins {}
set clock_net [[ord::get_db_block] findNet clk]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        if {[$iterm getNet] ne $clock_net} {
            error "pre_cts: [$inst getName]/clk is not on clk"
        }
        $iterm disconnect
        lappend l1d_sram_clock_pins $iterm
    }
}
puts "pre_cts: [llength $l1d_sram_clock_pins] SRAM clock pins taken off clk"
