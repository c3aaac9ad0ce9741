include = "signoff/mxu_tile.limits.toml"
design = "designs/mxu_tile.json"

[files]
synth = "build/mxu_tile/synth/mxu_tile.v"
def = "build/mxu_tile/mxu_tile_final.def"
gds = "build/mxu_tile/mxu_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/mxu_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

[power]
workload = "test=workload"
