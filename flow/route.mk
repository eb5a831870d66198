# L1D detailed routing settings
#
# Read by mk/flow.mk for the detailed-routing stage only, so that a change
# here redoes detailed routing and leaves the global route as it is.

# Detailed routing runs on 14 threads, the other stages on 8. It is most of
# the run's time, and its memory grows with the routed wires (27 GB halfway
# through the first pass on 8 threads), not with the threads. A run repeats
# exactly only at the same thread count.
#
# The router stops at the first iteration without a violation, or after its
# seventeenth (iterations 0 to 16). On signoff-10 the first pass took 34
# minutes on 8 threads and left 36,545 violations, and the second had 26,998
# at half way. From the fourth pass on (iteration 3), the router takes up
# only the regions round its markers, with rising costs for fixed shapes
# from iterations 10 and 15; iteration 17 would take up every net again, so
# the passes stop before it. In signoff-15, which stopped after iteration 5,
# the route had 40 violations after iteration 3 and 5 after iterations 4 and
# 5 (78 s and 50 s), among them an M3 short to VDD. A route that has not
# converged by iteration 16 is written with its violations left for
# sign-off to report.
ROUTE_SETTINGS := NUM_CORES=14 DETAILED_ROUTE_END_ITERATION=16
