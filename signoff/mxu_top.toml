include = "signoff/mxu_top.limits.toml"
design = "design.json"
patience = 4

# The routed tile's views; an early run before the tile is routed takes the
# placed tile's views with -D tile_views=build/mxu_tile/views. The power
# workload runs at the speed grade's period (bench_period, in ns), since
# sign-off times the workload's power at the constraints' period. Each tile
# counts with the power of the tile's run named by tile_report, unless that
# is a run of part of the checks; the 1.2 GHz run names the tile's run at
# 833 ps (Makefile, signoff-833).
[vars]
tile_views = "build/mxu_tile/views_final"
tile_report = "build/signoff/mxu_tile/report.json"
bench_period = "0.769"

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
report = "$tile_report"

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

[[inserted]]
hold = { "spare_g*_gate_0/ENA" = 1 }
ports = []
stage = "layout"
reason = "spare registers feed only the scan chains, and with their clock gates held open they load their tied D and compare as constants"

[power]
workload = "test=workload +period_ns=$bench_period"
# Bumps on M9 every 42 um, VDD and VSS staggered, as many as the die holds
sources.VDD = [
    ["M9", 12.08, 12.0], ["M9", 12.08, 54.0], ["M9", 12.08, 96.0], ["M9", 12.08, 138.0],
    ["M9", 12.08, 180.0], ["M9", 12.08, 222.0], ["M9", 12.08, 264.0], ["M9", 12.08, 306.0],
    ["M9", 54.08, 12.0], ["M9", 54.08, 54.0], ["M9", 54.08, 96.0], ["M9", 54.08, 138.0],
    ["M9", 54.08, 180.0], ["M9", 54.08, 222.0], ["M9", 54.08, 264.0], ["M9", 54.08, 306.0],
    ["M9", 96.08, 12.0], ["M9", 96.08, 54.0], ["M9", 96.08, 96.0], ["M9", 96.08, 138.0],
    ["M9", 96.08, 180.0], ["M9", 96.08, 222.0], ["M9", 96.08, 264.0], ["M9", 96.08, 306.0],
    ["M9", 138.08, 12.0], ["M9", 138.08, 54.0], ["M9", 138.08, 96.0], ["M9", 138.08, 138.0],
    ["M9", 138.08, 180.0], ["M9", 138.08, 222.0], ["M9", 138.08, 264.0], ["M9", 138.08, 306.0],
    ["M9", 180.08, 12.0], ["M9", 180.08, 54.0], ["M9", 180.08, 96.0], ["M9", 180.08, 138.0],
    ["M9", 180.08, 180.0], ["M9", 180.08, 222.0], ["M9", 180.08, 264.0], ["M9", 180.08, 306.0],
    ["M9", 222.08, 12.0], ["M9", 222.08, 54.0], ["M9", 222.08, 96.0], ["M9", 222.08, 138.0],
    ["M9", 222.08, 180.0], ["M9", 222.08, 222.0], ["M9", 222.08, 264.0], ["M9", 222.08, 306.0],
    ["M9", 264.08, 12.0], ["M9", 264.08, 54.0], ["M9", 264.08, 96.0], ["M9", 264.08, 138.0],
    ["M9", 264.08, 180.0], ["M9", 264.08, 222.0], ["M9", 264.08, 264.0], ["M9", 264.08, 306.0],
    ["M9", 306.08, 12.0], ["M9", 306.08, 54.0], ["M9", 306.08, 96.0], ["M9", 306.08, 138.0],
    ["M9", 306.08, 180.0], ["M9", 306.08, 222.0], ["M9", 306.08, 264.0], ["M9", 306.08, 306.0],
    ["M9", 348.08, 12.0], ["M9", 348.08, 54.0], ["M9", 348.08, 96.0], ["M9", 348.08, 138.0],
    ["M9", 348.08, 180.0], ["M9", 348.08, 222.0], ["M9", 348.08, 264.0], ["M9", 348.08, 306.0],
]
sources.VSS = [
    ["M9", 33.08, 33.0], ["M9", 33.08, 75.0], ["M9", 33.08, 117.0], ["M9", 33.08, 159.0],
    ["M9", 33.08, 201.0], ["M9", 33.08, 243.0], ["M9", 33.08, 285.0], ["M9", 33.08, 327.0],
    ["M9", 75.08, 33.0], ["M9", 75.08, 75.0], ["M9", 75.08, 117.0], ["M9", 75.08, 159.0],
    ["M9", 75.08, 201.0], ["M9", 75.08, 243.0], ["M9", 75.08, 285.0], ["M9", 75.08, 327.0],
    ["M9", 117.08, 33.0], ["M9", 117.08, 75.0], ["M9", 117.08, 117.0], ["M9", 117.08, 159.0],
    ["M9", 117.08, 201.0], ["M9", 117.08, 243.0], ["M9", 117.08, 285.0], ["M9", 117.08, 327.0],
    ["M9", 159.08, 33.0], ["M9", 159.08, 75.0], ["M9", 159.08, 117.0], ["M9", 159.08, 159.0],
    ["M9", 159.08, 201.0], ["M9", 159.08, 243.0], ["M9", 159.08, 285.0], ["M9", 159.08, 327.0],
    ["M9", 201.08, 33.0], ["M9", 201.08, 75.0], ["M9", 201.08, 117.0], ["M9", 201.08, 159.0],
    ["M9", 201.08, 201.0], ["M9", 201.08, 243.0], ["M9", 201.08, 285.0], ["M9", 201.08, 327.0],
    ["M9", 243.08, 33.0], ["M9", 243.08, 75.0], ["M9", 243.08, 117.0], ["M9", 243.08, 159.0],
    ["M9", 243.08, 201.0], ["M9", 243.08, 243.0], ["M9", 243.08, 285.0], ["M9", 243.08, 327.0],
    ["M9", 285.08, 33.0], ["M9", 285.08, 75.0], ["M9", 285.08, 117.0], ["M9", 285.08, 159.0],
    ["M9", 285.08, 201.0], ["M9", 285.08, 243.0], ["M9", 285.08, 285.0], ["M9", 285.08, 327.0],
    ["M9", 327.08, 33.0], ["M9", 327.08, 75.0], ["M9", 327.08, 117.0], ["M9", 327.08, 159.0],
    ["M9", 327.08, 201.0], ["M9", 327.08, 243.0], ["M9", 327.08, 285.0], ["M9", 327.08, 327.0],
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
