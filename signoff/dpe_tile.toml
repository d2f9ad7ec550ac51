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
