# L1D timing view constraints

# Leave the driving cell off the inputs in both modes, because
# write_timing_model would otherwise count it into every arc from an input.
# The view script names the mode in l1d_mode.
set l1d_driving_cell 0

# Scan mode leaves scan_en free itself (constraints/l1d_shift.sdc).
source constraints/l1d_$::l1d_mode.sdc
