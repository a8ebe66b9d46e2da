kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 4.12

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["lnk_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["vrd_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["spray_mask*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.515]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[goal]]
figure = "bench_throughput_gbps"
min = 1276

[[goal]]
figure = "bench_verdict_latency_cycles"
max = 11

[[goal]]
figure = "bench_mask_latency_cycles"
max = 13

[[goal]]
figure = "bench_bist_cycles"
max = 8000

[[goal]]
figure = "die_area_um2"
max = 61200
