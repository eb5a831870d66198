# L1D fanout and setup repair after placement

# ORFS repairs setup only after the clock tree. Repairing here as well, once
# the placement is known, gives the tree a design that is close to timing
# and shows the paths that only the RTL can mend. The detailed placement that
# follows legalises the resized and new cells.
estimate_parasitics -placement

# Data nets of more than 64 loads are split first, so that the setup repair
# sees their buffers. In signoff-18 and signoff-19 every pin over the slew
# limit was a load of one net of 127 loads packed in 13 x 5 um (the write
# crossbar's select s1_select[248]), whose wire took the slew at its far loads
# to 337.8 ps at FF while the estimate at the global route passed it; 99 data
# nets had more than 64 loads. With this split (trial grt-19) the global
# route ended at setup -0.0 ps and hold +5.1 ps, against -3.3 and -2.4 ps.
# Put after the setup repair instead, it left placement at -27.9 ps. The
# limit holds in this step only: the SDC that placement writes does not
# carry it.
set_max_fanout 64 [current_design]
repair_design_helper

repair_timing_helper -setup
