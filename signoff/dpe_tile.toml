include = "signoff/dpe_tile.limits.toml"
design = "designs/dpe_tile.json"

[files]
synth = "build/dpe_tile/1_synth.v"
odb = "build/dpe_tile/6_final.odb"
gds = "build/dpe_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpe_tile.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dpe_tile.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and are stitched by placement after synthesis"

# Tile pins are registered at both ends, so each side of a top-to-tile path
# gets about half the period. The chain inputs carry the hold budget that
# adjacent tiles need across a vertical channel without cells.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["res_in_*", "tok_in_*"]
modes = ["func"]
input_ns = [-0.08, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The top counts each tile with this run's power, so the tile runs the full
# load that every tile carries in the top's sustained workload (a block every
# cycle, the weight stream and the read tokens) over the same window.
[power]
workload = "test=workload,seed=5"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
