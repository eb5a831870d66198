# L1D global routing resources

# Keep half of M2 and 40% of M3 in reserve, against the platform's 25% on
# every layer. With 25%, the global route used only 38% of M2 and M3 and had
# no overflow, yet detailed routing found 45,406 violations after its first
# pass, 29,500 of them on M2 (end-of-line keep-outs, shorts, spacing), took
# 36 GB, and still had 27,000 far into its second pass. The reserve moves
# wiring up to M4 to M7, which the global route left 20 to 34% used (M7 4%).
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
