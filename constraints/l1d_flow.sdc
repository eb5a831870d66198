# L1D implementation constraints

# Time the functional clock with scan_en left free, so that placement and
# repair see the shift paths (scan_in, flop to flop through SI) as well and
# fix their hold.
set l1d_period 937.5
set l1d_scan_enable free
source constraints/l1d_common.tcl

# Leave setup from scan_en to sign-off's scan mode (constraints/l1d_shift.sdc),
# which times it at the 10 ns shift clock into every scan enable and clock
# gate test enable; functional mode holds it at 0. Timed here against
# 937.5 ps, its 11,000 SE pins and the early clocks of the gates' TE pins
# made thousands of false setup misses (-364 ps after the tree) that repair
# spent its time on. Its hold is timed here, and repaired, as in scan mode:
# the same input delay (0 ps minimum) and hold uncertainty.
set_false_path -setup -from [get_ports scan_en]

