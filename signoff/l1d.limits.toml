# PORCUPINE-L1D sign-off limits, from the statement of work

kind = "block"
kit = "asap7"

# planned size: about 50,000 placed cells, ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static IR drop uses these per-instance macro powers
[power]
macro_mw = { fakeram_256x64 = 1.2, fakeram7_64x256 = 2.4 }

# functional clock, 1.0667 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.030]

# scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# compute-unit request, abutting
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

# compute-unit response, abutting
[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

# L2 TLB request and fill, across the spine
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# invalidation channel
[[timing.port]]
name = "inv_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# reset, scan and every port in shift mode: 40% of the period outside
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

# sustained workload, one request per cycle
[[goal]]
figure = "bench_requests_per_cycle"
min = 1.0

# 64 B per cycle for load hits
[[goal]]
figure = "bench_hit_bytes_per_cycle"
min = 64

# 64 B per cycle for stores
[[goal]]
figure = "bench_store_bytes_per_cycle"
min = 64

# 64 B per cycle for fills
[[goal]]
figure = "bench_fill_bytes_per_cycle"
min = 64

# load-hit latency, port register to response register, worst bank
[[goal]]
figure = "bench_hit_latency_worst"
max = 6

# the same latency for all 16 banks
[[goal]]
figure = "hit_latency_spread"
value = "bench_hit_latency_worst - bench_hit_latency_best"
max = 0

# frozen outline: die 326.70 x 165.51 um, the 2:1 rectangle that the frozen
# netlist (RTL freeze 41d2c80) fills to 48% of the core
[[goal]]
figure = "die_area_um2"
max = 54073
