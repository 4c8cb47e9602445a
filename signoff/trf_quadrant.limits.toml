# Insula-TRF bank quadrant: placed four times at the top
kind = "block"
kit = "asap7"
cells = 42000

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


# Outline fixed at RTL freeze: 110.16 x 87.48 um, 52% utilisation
[[goal]]
figure = "die_area_um2"
min = 9636.0
max = 9637.5
