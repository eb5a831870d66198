# L1D clock tree settings
#
# Read by mk/flow.mk for the clock-tree stage only, so that a change here
# redoes the tree and leaves the placement as it is.

# The tree builder's own options, with two added:
#   -obstruction_aware           keeps tree buffers off the macros
#   -distance_between_buffers 60 puts a buffer at least every 60 um
# The register tree's level-2 nets (clknet_2_*_0_clk_regs) spanned up to
# 173 um with 9 to 18 BUFx24 loads, and a leaf buffer behind one took 135 ps
# at sign-off in signoff-13. With both options, built again on signoff-14's
# placement (trial grt-14e), setup at the end of the global route's repair
# read -46.1 ps against -64.8 ps, and the worst register clock slew on
# global-route parasitics 271 ps against 396 ps.
CTS_SETTINGS := CTS_ARGS='-sink_clustering_enable -repair_clock_nets -obstruction_aware -distance_between_buffers 60'
