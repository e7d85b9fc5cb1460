kind = "block"
kit = "asap7"
# twice the tile's own size at TAPS = 4 (about 15,500 cells)
cells = 31000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline at RTL freeze: 1:2 tall, 58% utilization
[[goal]]
figure = "die_area_um2"
max = 4777
