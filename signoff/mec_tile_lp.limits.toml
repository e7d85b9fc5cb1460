kind = "block"
kit = "asap7"
# the tile's ceiling of release 1.0 (about 15,500 cells at TAPS = 4)
cells = 31000

# power recovery of release 2.2 at 1.2 GHz (release 2.3)
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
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

# the outline of release 1.0
[[goal]]
figure = "die_area_um2"
max = 4777

# a tenth under release 2.2's tile (11.42 mW on the workload at TT)
[[goal]]
figure = "power_mw"
max = 10.27
