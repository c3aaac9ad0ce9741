include = "signoff/mxu_tile.limits.toml"
design = "designs/mxu_tile.json"

# The power workload runs at the speed grade's period, since sign-off
# times the workload's power at the constraints' period. The 1.2 GHz
# grade's run passes -D bench_period=0.833.
[vars]
bench_period = "0.769"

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

[[inserted]]
hold = { "spare_g*_gate_0/ENA" = 1 }
ports = []
stage = "layout"
reason = "spare registers feed only the scan chains, and with their clock gates held open they load their tied D and compare as constants"

[power]
workload = "test=workload +period_ns=$bench_period"

# Port budgets at the 1.3 GHz grade (769 ps): scan ports at half the period,
# T0 inputs by 461 ps and the drain register to its pin within 215 ps, as the
# specification's budgets derive. The SDC's budgets at the 1.2 GHz grade are
# longer, so the same bars hold for both.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3845]
output_ns = [0.0, 0.3845]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6
against = "mean"

[[timing.port]]
name = ["a_in*", "b_in*", "ctl_in*", "rst_in"]
input_ns = [0.0, 0.461]

[[timing.port]]
name = "drain_out*"
output_ns = [0.0, 0.554]

# The tile at its own ports, with reset and drain loads together, which the
# top's control launch never presents.
[[extra_bench]]
top = "mxu_tile_tb"
files = ["tb/tile_tb.sv"]
plusargs = ["+test=drain_reset"]
