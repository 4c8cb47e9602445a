# Insula-TRF top level: four quadrants, one coarse rotator and the top logic
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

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

# North edge, matrix engine
[[timing.port]]
name = "n_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# South edge, vector unit
[[timing.port]]
name = "s_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# West edge: clock, reset and scan in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput: one slice read and one slice written every cycle
[[goal]]
figure = "bench_read_slices_per_cycle"
min = 1.0

[[goal]]
figure = "bench_write_slices_per_cycle"
min = 1.0

# Square outline fixed at RTL freeze: 253.566 um a side
[[goal]]
figure = "die_area_um2"
min = 64295.0
max = 64296.5
