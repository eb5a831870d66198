# L1D implementation constraints

# Time the functional clock with scan_en left free, so that placement and
# repair see the shift paths (scan_in, flop to flop through SI) as well and
# fix their hold.
set l1d_period 937.5
set l1d_scan_enable free
source constraints/l1d_common.tcl

# Leave setup from scan_en to the sign-off modes. Functional mode holds it at
# 0, and shift mode times it against the 10 ns shift clock. Timed here against
# 937.5 ps, its 11,000 SE pins and the early clocks of the gates' SE pins
# made thousands of false setup misses (-364 ps after the tree) that repair
# spent its time on.
set_false_path -setup -from [get_ports scan_en]

