TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT := $(abspath $(TILE_FLOW)/../..)

export DESIGN_NAME = mxu_tile
export DESIGN_NICKNAME = mxu_tile
export PLATFORM = asap7

export VERILOG_FILES = $(PROJECT)/rtl/mxu_tile.v
export SDC_FILE = $(PROJECT)/constraints/mxu_tile.sdc

# LIBRARIES
# LVT gives the flops, clock buffers, taps and fill. The flow repairs both
# corners, so hold is fixed where it binds. RVT serves the power recovery
# after global routing.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# FLOORPLAN
# The routed tile of release 1.5 holds about 3,170 um2 of cells and 24 um2
# of taps: release 1.4's cells, a tap on each of 279 pass-throughs and the
# repair of a denser core, which moves the total by some 25 um2 from one
# outline to the next (3,188 to 3,227 um2 in six builds). For 57.4% of the
# core, inside the 57% to 58% window with that much to spare at each end,
# the core is 1,382 sites by 276 rows (74.628 um by 74.52 um, 5,561.3 um2)
# inside a margin of 1.08 um, which is 20 sites and 4 rows.
export DIE_AREA = 0 0 76.788 76.68
export CORE_AREA = 1.08 1.08 75.708 75.6

export FOOTPRINT_TCL = $(TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/scan_swap.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl

# M7 and above belong to the top
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/global_place_post.tcl

# PORT BUFFERS
# The side load of each pass-through hangs on one tap buffer at the centre
# of its loads, and both its port buffers are a fixed BUFx6f in SLVT
# (flow/tile/port_buffers.tcl).
export TILE_PORT_TAP_CELL = BUFx2_ASAP7_75t_L
export TILE_PORT_THROUGH_CELL = BUFx6f_ASAP7_75t_SL
export TILE_FEEDTHROUGH_MARGIN = 10

# SPARE CELLS
# Placed and fixed ahead of global placement (flow/spares.tcl), in LVT.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW)/spares.tcl
export SPARE_VT = L

# CLOCK TREE
# The tree is LVT. Timing repair waits for POST_CTS_TCL, which reads the
# constraints again against the built tree. The flow has unset SDC_FILE by
# then, so the path goes under a name of its own.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
export PRE_CTS_TCL = $(TILE_FLOW)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/cts_post.tcl
export TILE_SDC = $(SDC_FILE)

# POWER RECOVERY
# After global routing, cells on paths with slack to spare move to a higher
# threshold and a smaller size (flow/recover_power.tcl), and hold is padded
# again. With a setup floor of 10 ps sign-off read +7.6 ps on the recovered
# tile, and with 14 ps +11.5 ps. Times are in ps.
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/global_route_post.tcl
export RECOVER_SETUP_FLOOR = 14
export RECOVER_HOLD_REPAIR = 1
export RECOVER_HOLD_FLOOR = 10

# Hold inside a block reads some 4 to 6 ps worse in flat timing of the top
# than alone. With the power recovery, a margin of 6 ps left +4.1 ps at
# sign-off on an input port (a_in into a T0 register), and 10 ps with hold
# padded again after the recovery left +9.3 ps.
export HOLD_SLACK_MARGIN = 10
