include = "signoff/dpe.limits.toml"
design = "design.json"

[files]
synth = "build/dpe/1_synth.v"
odb = "build/dpe/6_final.odb"
gds = "build/dpe/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpe.shift.sdc"]

[[macro]]
name = "dpe_tile"
lef = "build/dpe_tile/views/dpe_tile.lef"
gds = "build/dpe_tile/6_final.gds"
lib = { slow = "build/dpe_tile/views/dpe_tile_slow.lib", typical = "build/dpe_tile/views/dpe_tile_typical.lib", fast = "build/dpe_tile/views/dpe_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched by placement after synthesis"

[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "idle_end_ns"
