kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "shift_*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "apb_clk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "rx*"
modes = ["func", "capture"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = "tx*"
modes = ["func", "capture"]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "apb_*"
modes = ["func", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[goal]]
figure = "bench_throughput_pct"
min = 100.0

[[goal]]
figure = "bench_latency_cycles"
max = 24.0
