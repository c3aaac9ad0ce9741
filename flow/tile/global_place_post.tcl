# After the timing-driven global placement
set tile_flow [file dirname [info script]]
source $tile_flow/scan_stitch.tcl
source $tile_flow/port_buffers.tcl

# Cells added above join the supply nets here, so that the placed database
# already has every supply pin connected.
global_connect
