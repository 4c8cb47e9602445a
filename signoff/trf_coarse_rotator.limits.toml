# Insula-TRF coarse rotator: placed once at the top
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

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

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline fixed at RTL freeze: 231.984 x 24.336 um, about 50% utilisation
[[goal]]
figure = "die_area_um2"
min = 5645.0
max = 5646.5
