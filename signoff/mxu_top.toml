include = "signoff/mxu_top.limits.toml"
design = "design.json"
patience = 4

# The routed tile's views; an early run before the tile is routed takes the
# placed tile's views with -D tile_views=build/mxu_tile/views.
[vars]
tile_views = "build/mxu_tile/views_final"

[files]
synth = "build/mxu_top/synth/mxu_top.v"
def = "build/mxu_top/mxu_top_final.def"
gds = "build/mxu_top/mxu_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/mxu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_top.sdc"]

[[macro]]
name = "mxu_tile"
lef = "$tile_views/mxu_tile.lef"
gds = "build/mxu_tile/mxu_tile.gds"
lib = { slow = "$tile_views/mxu_tile_ss.lib", typical = "$tile_views/mxu_tile_tt.lib", fast = "$tile_views/mxu_tile_ff.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, synchronized in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
modes = ["func"]
reason = "asynchronous ring reset pin, synchronized in the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request"]
reason = "configuration request, ring to core"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_receiver.acknowledge", "u_sequencer.config_valid"]
reason = "configuration acknowledge and core valid flag, core to ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.transfer_set"]
reason = "transfer register held stable while the request is high; loaded into the applied set only after the synchronized request"

[[crossing]]
scheme = "static"
from = ["ring_node_id"]
reason = "node ID strapped on the board, constant while the ring runs"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

[power]
workload = "test=workload"
# Bumps on M9 every 43.2 um, VDD and VSS staggered
sources.VDD = [
    ["M9", 8.68, 21.6], ["M9", 8.68, 64.8], ["M9", 8.68, 108.0], ["M9", 8.68, 151.2],
    ["M9", 8.68, 194.4], ["M9", 8.68, 237.6], ["M9", 8.68, 280.8], ["M9", 8.68, 324.0],
    ["M9", 51.88, 21.6], ["M9", 51.88, 64.8], ["M9", 51.88, 108.0], ["M9", 51.88, 151.2],
    ["M9", 51.88, 194.4], ["M9", 51.88, 237.6], ["M9", 51.88, 280.8], ["M9", 51.88, 324.0],
    ["M9", 95.08, 21.6], ["M9", 95.08, 64.8], ["M9", 95.08, 108.0], ["M9", 95.08, 151.2],
    ["M9", 95.08, 194.4], ["M9", 95.08, 237.6], ["M9", 95.08, 280.8], ["M9", 95.08, 324.0],
    ["M9", 138.28, 21.6], ["M9", 138.28, 64.8], ["M9", 138.28, 108.0], ["M9", 138.28, 151.2],
    ["M9", 138.28, 194.4], ["M9", 138.28, 237.6], ["M9", 138.28, 280.8], ["M9", 138.28, 324.0],
    ["M9", 181.48, 21.6], ["M9", 181.48, 64.8], ["M9", 181.48, 108.0], ["M9", 181.48, 151.2],
    ["M9", 181.48, 194.4], ["M9", 181.48, 237.6], ["M9", 181.48, 280.8], ["M9", 181.48, 324.0],
    ["M9", 224.68, 21.6], ["M9", 224.68, 64.8], ["M9", 224.68, 108.0], ["M9", 224.68, 151.2],
    ["M9", 224.68, 194.4], ["M9", 224.68, 237.6], ["M9", 224.68, 280.8], ["M9", 224.68, 324.0],
    ["M9", 267.88, 21.6], ["M9", 267.88, 64.8], ["M9", 267.88, 108.0], ["M9", 267.88, 151.2],
    ["M9", 267.88, 194.4], ["M9", 267.88, 237.6], ["M9", 267.88, 280.8], ["M9", 267.88, 324.0],
    ["M9", 311.08, 21.6], ["M9", 311.08, 64.8], ["M9", 311.08, 108.0], ["M9", 311.08, 151.2],
    ["M9", 311.08, 194.4], ["M9", 311.08, 237.6], ["M9", 311.08, 280.8], ["M9", 311.08, 324.0],
    ["M9", 354.28, 21.6], ["M9", 354.28, 64.8], ["M9", 354.28, 108.0], ["M9", 354.28, 151.2],
    ["M9", 354.28, 194.4], ["M9", 354.28, 237.6], ["M9", 354.28, 280.8], ["M9", 354.28, 324.0],
]
sources.VSS = [
    ["M9", 26.68, 43.2], ["M9", 26.68, 86.4], ["M9", 26.68, 129.6], ["M9", 26.68, 172.8],
    ["M9", 26.68, 216.0], ["M9", 26.68, 259.2], ["M9", 26.68, 302.4], ["M9", 26.68, 345.6],
    ["M9", 69.88, 43.2], ["M9", 69.88, 86.4], ["M9", 69.88, 129.6], ["M9", 69.88, 172.8],
    ["M9", 69.88, 216.0], ["M9", 69.88, 259.2], ["M9", 69.88, 302.4], ["M9", 69.88, 345.6],
    ["M9", 113.08, 43.2], ["M9", 113.08, 86.4], ["M9", 113.08, 129.6], ["M9", 113.08, 172.8],
    ["M9", 113.08, 216.0], ["M9", 113.08, 259.2], ["M9", 113.08, 302.4], ["M9", 113.08, 345.6],
    ["M9", 156.28, 43.2], ["M9", 156.28, 86.4], ["M9", 156.28, 129.6], ["M9", 156.28, 172.8],
    ["M9", 156.28, 216.0], ["M9", 156.28, 259.2], ["M9", 156.28, 302.4], ["M9", 156.28, 345.6],
    ["M9", 199.48, 43.2], ["M9", 199.48, 86.4], ["M9", 199.48, 129.6], ["M9", 199.48, 172.8],
    ["M9", 199.48, 216.0], ["M9", 199.48, 259.2], ["M9", 199.48, 302.4], ["M9", 199.48, 345.6],
    ["M9", 242.68, 43.2], ["M9", 242.68, 86.4], ["M9", 242.68, 129.6], ["M9", 242.68, 172.8],
    ["M9", 242.68, 216.0], ["M9", 242.68, 259.2], ["M9", 242.68, 302.4], ["M9", 242.68, 345.6],
    ["M9", 285.88, 43.2], ["M9", 285.88, 86.4], ["M9", 285.88, 129.6], ["M9", 285.88, 172.8],
    ["M9", 285.88, 216.0], ["M9", 285.88, 259.2], ["M9", 285.88, 302.4], ["M9", 285.88, 345.6],
    ["M9", 329.08, 43.2], ["M9", 329.08, 86.4], ["M9", 329.08, 129.6], ["M9", 329.08, 172.8],
    ["M9", 329.08, 216.0], ["M9", 329.08, 259.2], ["M9", 329.08, 302.4], ["M9", 329.08, 345.6],
]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = ["clk", "rst_n", "scan_en"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0
