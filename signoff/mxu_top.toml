include = "signoff/mxu_top.limits.toml"
design = "design.json"
patience = 4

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
lef = "build/mxu_tile/views/mxu_tile.lef"
gds = "build/mxu_tile/mxu_tile.gds"
lib = { slow = "build/mxu_tile/views/mxu_tile_ss.lib", fast = "build/mxu_tile/views/mxu_tile_ff.lib" }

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
