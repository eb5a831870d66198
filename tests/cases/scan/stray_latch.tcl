# Add a latch that is not a lockup latch, which no scan chain would load
set block [ord::get_db_block]
set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] stray_latch]
puts "added [$latch getName]"
