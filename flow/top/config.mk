TOP_FLOW := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)

# DESIGN
export DESIGN_NAME = mxu_top
export DESIGN_NICKNAME = mxu_top
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(TOP_ROOT)/rtl/mxu_*.v))
export SDC_FILE = $(TOP_ROOT)/constraints/mxu_top.sdc

# TILE VIEWS
# The routed tile's hand-off views. The placed views in build/mxu_tile/views
# have an ideal clock, whose pin loads the tree with 355 fF.
TOP_TILE_VIEWS ?= $(TOP_ROOT)/build/mxu_tile/views_final
TOP_TILE_GDS ?= $(TOP_ROOT)/build/mxu_tile/mxu_tile.gds
export ADDITIONAL_LEFS += $(abspath $(TOP_TILE_VIEWS)/mxu_tile.lef)

# LIBRARIES AND CORNERS
# LVT comes first, so flops and clock buffers are LVT. RVT gives the ports'
# driving cell, and serves hold repair and the power recovery.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(abspath $(TOP_TILE_VIEWS)/mxu_tile_ss.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(abspath $(TOP_TILE_VIEWS)/mxu_tile_ff.lib)

# FLOORPLAN
# The top's own logic comes out of synthesis at 12,200 cells and 2,320 um2.
# The scan swap (6,240 x 0.073 um2), 1,400 port buffers, 770 tie cells and
# the repairs bring it to about 3,200 um2 after placement. It sits in the
# strips round the array of 4 tiles and 3 channels, 340 um a side with the
# 80.2 um tile of the first floorplan (326 um with release 1.5's 76.8 um
# tile). A strip counts from the core edge to the tiles, so it holds the row
# halo beside them. Widths are in um.
#
# West, A ingress and control launch, 1,080 um2. At 55% over 340 um that is
# 5.8 um of rows, and with the 3.5 um halo 10 um.
# North, B ingress, 1,050 um2. It needs 5.6 um of rows and the 2 um halo,
# and also carries the credit wire and an arm of the sequencer, so 9 um.
# East, drain capture, selects and result registers, 980 um2, or 5.2 um of
# rows. Here wires set the width. Up to 512 result bits run north to south
# at once, between a capture row, its pair select and the mid-height
# register. M3, M5 and M7 give 64 tracks a um and about half are free over
# placed cells, so the strip is 16 um.
# South, ring node, reset synchronizers and clock entry, 150 um2, with the
# clock trunk on M6 and M7 and 110 pins, 6 um.
# Channels, 6.5 um. Each tile row's clock pins face the channel below it,
# which takes the leaf buffers of the tree in 8 rows (2.16 um) between two
# 2 um row halos. Feedthrough pins face each other at one height, so the
# wires across need no width of their own.
#
# The row halo across (3.5 um) is over half a channel, so the channels
# between tile columns get no rows. Rows 2.5 um long there would only draw
# logic out of the strips.
export TOP_CHANNEL = 6.5
export TOP_WEST = 10.0
export TOP_NORTH = 9.0
export TOP_EAST = 16.0
export TOP_SOUTH = 6.0
export TOP_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 3.5
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# ROUTING LAYERS
# Over the tiles only M7 is free; M8 and M9 carry power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place_post.tcl

# SCAN ENABLE
# A BUFx4 drives at most 24 enable pins within 30 um, and a BUFx12f at most
# 24 buffer inputs within 150 um, a span that doubles at each trunk level
# of a quadrant (flow/top/scan_enable.tcl). Spans add the x and y extents,
# in um. No net of the tree spans more than a quadrant of the die.
export TOP_SCAN_ENABLE_LEAF_CELL = BUFx4_ASAP7_75t_L
export TOP_SCAN_ENABLE_GROUP_CELL = BUFx12f_ASAP7_75t_L
export TOP_SCAN_ENABLE_LEAVES = 24
export TOP_SCAN_ENABLE_LEAF_SPAN = 30
export TOP_SCAN_ENABLE_GROUP_SPAN = 150

# SPARE CELLS
# Placed and fixed ahead of global placement (flow/spares.tcl), in LVT.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/spares.tcl
export SPARE_VT = L
export SETUP_SLACK_MARGIN = 0

# Hold is repaired after the tree, after global routing and on the routed
# top. The ports' minimum delays count from the FF mean, as sign-off's do
# (flow/top/port_reference.tcl). With a margin of 12 ps the routed repair
# read +11.9 ps and sign-off +10.4 ps at a B port register in release 1.5.
# At 769 ps sign-off read the B ports 9 ps under the margin, so the flow
# counts the stream and credit inputs' minimum delays TOP_PORT_HOLD_EXTRA ps
# earlier (flow/top/port_reference.tcl).
export HOLD_SLACK_MARGIN = 12
export TOP_PORT_HOLD_EXTRA = 6

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl

# CLOCK TREE
# clock_trunk.tcl builds the trunk, the H-tree to the tile clock pins and
# a branch for each band of each strip, and hands the leaf nets to the tree
# builder. cts_post.tcl delays each branch to the latest one, and the
# input port registers to TOP_PORT_CLOCK_EARLY before it, stitches the
# core scan chains again by clock leaf (scan_order.tcl), reads the
# constraints again against the built tree, and only then repairs timing.
# The flow has unset SDC_FILE by then, so the path goes under a name of
# its own. Times are in ps.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(TOP_FLOW)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
export TOP_SDC = $(SDC_FILE)
export TOP_TILE_SLOW_VIEW = $(abspath $(TOP_TILE_VIEWS)/mxu_tile_ss.lib)
export TOP_TILE_FAST_VIEW = $(abspath $(TOP_TILE_VIEWS)/mxu_tile_ff.lib)
export TOP_CTS_MAX_SKEW = 30
export TOP_CLOCK_PAD_CELL = BUFx4_ASAP7_75t_L
export TOP_PORT_CLOCK_EARLY = 14

# ROUTING
# Repair after global routing keeps 10% of slew and load in hand for the
# difference between its estimate and sign-off extraction; without it the
# scan enable tree ended 1% over at SS.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route_pre.tcl
export TOP_ROUTE_HOLD_TCL = $(TOP_ROOT)/tools/top_route_hold.tcl
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# POWER RECOVERY
# After global routing, cells on paths with slack to spare move to a higher
# threshold and a smaller size (flow/recover_power.tcl). Hold is left to the
# repair on the routed top. With a setup floor of 20 ps sign-off read
# +6.5 ps on the broadcast into a tile, and with 35 ps +38.0 ps. The tree
# keeps its buffer list: with BUFx4 and BUFx8 alone the input port
# registers came out 47 ps late at FF against the port budgets' reference,
# and hold at the A ports failed by 5.6 ps. Times are in ps.
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route_post.tcl
export RECOVER_SETUP_FLOOR = 35
export RECOVER_HOLD_REPAIR = 0
export RECOVER_HOLD_FLOOR = 12
# The drain capture registers stay LVT. As RVT they read +4.6 ps of hold at
# sign-off from a tile's drain output, against +5.6 ps as LVT in release 1.2.
export RECOVER_KEEP = u_drain.capture*

# FINISH
# The tiles' own layout is merged into the GDS.
export ADDITIONAL_GDS = $(abspath $(TOP_TILE_GDS))
