# Placed database with one lockup latch taken out of its chain

# The latch sits where a chain passes from one clock branch to another.
# Removing it and joining its input to its loads leaves that step open to
# the skew between the two branches.
read_db $::env(L1D_GOOD_DB)
set block [ord::get_db_block]
set latch [$block findInst scan_lockup_0_0]
if {$latch eq "NULL"} {
    error "no_lockup: scan_lockup_0_0 is not in the database"
}
set input [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
set loads {}
foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend loads $iterm
    }
}
odb::dbInst_destroy $latch
foreach iterm $loads {
    $iterm connect $input
}
odb::dbNet_destroy $output
puts "no_lockup: scan_lockup_0_0 removed, [llength $loads] loads moved to [$input getName]"
write_db $::env(L1D_BAD_DB)
