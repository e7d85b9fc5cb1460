kind = "block"
kit = "asap7"
cells = 28000

# power recovery of release 2.2 at 1.2 GHz (release 2.3)
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "ddc_*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 2.0

# 32 samples a cycle at 0.833 ns
[[goal]]
figure = "bench_gsps"
min = 38.4

# the outline of release 1.0
[[goal]]
figure = "die_area_um2"
max = 55222

# a tenth under release 2.2's top (136.7 mW on the workload at TT)
[[goal]]
figure = "power_mw"
max = 123.0
