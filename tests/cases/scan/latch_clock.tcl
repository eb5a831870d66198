# Open the clock pin of the first lockup latch, so its chain holds an unknown
# wherever a latch model waits for its clock
set latch [[ord::get_db_block] findInst scan_lockup_0_0]
puts "disconnecting the CLK pin of [$latch getName]"
[$latch findITerm CLK] disconnect
