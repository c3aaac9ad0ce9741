# After the timing-driven global placement
set tile_flow [file dirname [info script]]
source $tile_flow/scan_stitch.tcl
source $tile_flow/port_buffers.tcl
