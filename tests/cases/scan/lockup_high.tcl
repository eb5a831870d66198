# Turn the first lockup latch into a DHLx1, which is open while its clock is
# high, so the launching flop's new data runs through it in the same half cycle
set latch [[ord::get_db_block] findInst scan_lockup_0_0]
puts "changing [$latch getName] to DHLx1_ASAP7_75t_L"
$latch swapMaster [[ord::get_db] findMaster DHLx1_ASAP7_75t_L]
