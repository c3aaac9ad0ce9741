# DESIGN
foreach lib $::env(LEVEL_LIBS) {
    read_liberty $lib
}
read_verilog $::env(LEVEL_NETLIST)
link_design $::env(LEVEL_DESIGN)
read_spef $::env(LEVEL_SPEF)

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# SLACK
set delay $::env(LEVEL_DELAY)
set corner $::env(LEVEL_CORNER)
set failing [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
set report [open $::env(LEVEL_REPORT) w]
puts $report "corner $corner"
puts $report "${delay}_wns_ps [format %.1f [worst_slack -$delay]]"
puts $report "${delay}_tns_ps [format %.1f [total_negative_slack -$delay]]"
puts $report "${delay}_failing_endpoints $failing"
close $report

# ENDPOINTS
source [file join [file dirname [info script]] endpoint_slacks.tcl]
set endpoints [write_endpoint_slacks $::env(LEVEL_SLACKS) $delay]
report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $::env(LEVEL_PATHS)
puts "$::env(LEVEL_DESIGN) $corner $delay: WNS [format %.1f [worst_slack -$delay]] ps, $failing of $endpoints endpoints failing"
