name,figure,value
l1d,bench_cycles,6052
l1d,bench_fill_bytes_per_cycle,64
l1d,bench_hit_bytes_per_cycle,64
l1d,bench_hit_latency_best,6
l1d,bench_hit_latency_worst,6
l1d,bench_requests_per_cycle,1
l1d,bench_store_bytes_per_cycle,64
l1d,cell_area_um2,12831.5
l1d,core_area_um2,51964.4
l1d,die_area_um2,54072.1
l1d,excepted_endpoints,0
l1d,exceptions,1
l1d,hit_latency_spread,0
l1d,hold_slack_ns,0.003259
l1d,period_ns,0.9375
l1d,power_mw,112.908
l1d,setup_slack_ns,0.008928
l1d,synth_cells,84934
l1d,timed_endpoints,64265
l1d,wire_length_um,1.14321e+06
