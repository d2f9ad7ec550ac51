# Southerly-DPE tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline fixed at RTL freeze: 28,341 cells, 3,643.9 um2 of scan-inserted cell area at 58%
# starting utilisation, core 79.272 x 79.380 um, die 81.432 x 81.540 um
[[goal]]
figure = "die_area_um2"
max = 6640.0
