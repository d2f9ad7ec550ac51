# Southerly-DPE top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 14000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["act_*", "wgt_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["res_ready"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 10.0

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
optional = true

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_act_rate_pct"
min = 99.0

# Outline fixed at RTL freeze: tiles at 58% starting utilisation on a 93.312 x 92.880 um pitch
# with 11.880 / 11.340 um channels, west 19.872 um, east 18.036 um, south 10.800 um strips:
# 399.276 x 371.520 um
[[goal]]
figure = "die_area_um2"
max = 148340.0
