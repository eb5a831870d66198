# L1D timing view constraints

# Leave the driving cell off the inputs in both modes, because
# write_timing_model would otherwise count it into every arc from an input.
# The view script names the mode in l1d_mode.
set l1d_driving_cell 0

# Leave scan_en free in the shift model. OpenSTA passes no clock edge through
# a clock gate whose SE is held at 1, so with the case analysis of shift mode
# the registers behind the 258 gates lose their arcs (19,780 endpoints
# untimed) and the model keeps almost none of the scan ports.
set l1d_scan_case [expr {$::l1d_mode ne "shift"}]
source constraints/l1d_$::l1d_mode.sdc
