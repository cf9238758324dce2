kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[[goal]]
figure = "tile_aspect"
value = "max(die_width_um / die_height_um, die_height_um / die_width_um)"
max = 1.3

[[goal]]
figure = "bench_throughput_pct"
min = 100.0

[[goal]]
figure = "die_area_um2"
max = 16449.0
