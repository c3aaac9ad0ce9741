# The flow's repair after global routing, with hold padding only at ends
# under the margin. Without -hold_missed_only the router's repair went on
# padding ends that met hold by 7 to 9 ps, some 3,500 buffers.
if {[info commands ::stock_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::stock_repair_timing_helper
}
proc ::repair_timing_helper {args} {
    ::stock_repair_timing_helper {*}$args -hold_missed_only
}
