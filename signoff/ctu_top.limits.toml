kind = "block"
kit = "asap7"
cells = 70000

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 0.840
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "bist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["eng*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "bist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_updates_per_kcycle"
min = 3980

[[goal]]
figure = "bench_verdict_latency_cycles"
max = 20

[[goal]]
figure = "bench_bist_cycles"
max = 20000

[[goal]]
figure = "die_area_um2"
max = 340339
