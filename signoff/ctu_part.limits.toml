kind = "block"
kit = "asap7"
cells = 66000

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

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "bench_partition_latency_cycles"
max = 10

[[goal]]
figure = "macro_area_um2"
min = 16850

[[goal]]
figure = "die_area_um2"
max = 32552
