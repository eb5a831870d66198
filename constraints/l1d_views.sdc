# L1D timing view constraints

# Functional mode without the driving cell on the inputs, which
# write_timing_model would otherwise count into every arc from an input.
set l1d_driving_cell 0
source constraints/l1d_func.sdc
