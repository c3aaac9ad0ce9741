set check_name "flat timing"
source [file join [file dirname [info script]] flat_design.tcl]

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
set setup_failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set hold_failing [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]

# REPORT
set report [open $::env(CHECK_REPORT) w]
puts $report "corner $check_corner"
puts $report "clocks [expr {$clock_tree_built ? "propagated" : "ideal"}]"
puts $report "unannotated_nets [llength $unannotated]"
puts $report "setup_wns_ps [format %.1f $setup]"
puts $report "setup_tns_ps [format %.1f $setup_total]"
puts $report "setup_failing_endpoints $setup_failing"
puts $report "hold_wns_ps [format %.1f $hold]"
puts $report "hold_tns_ps [format %.1f $hold_total]"
puts $report "hold_failing_endpoints $hold_failing"
# PATCHED PATHS
# The worst path each way through every net of the metal-only patch.
foreach net [get_nets -quiet patch_*] {
    set name [get_full_name $net]
    set line "patched $name"
    foreach {kind delay} {setup max hold min} {
        set ends [find_timing_paths -through $net -path_delay $delay]
        if {[llength $ends] == 0} {
            fail "no $kind path through $name"
        }
        set end [lindex $ends 0]
        append line [format " %s_ps %.1f (%s to %s)" $kind [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    puts $report $line
    puts $line
}
close $report

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $::env(CHECK_PATHS)
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -digits 1 >> $::env(CHECK_PATHS)

# VERDICT
puts "setup WNS [format %.1f $setup] ps, TNS [format %.1f $setup_total] ps, $setup_failing failing endpoints"
puts "hold WNS [format %.1f $hold] ps, TNS [format %.1f $hold_total] ps, $hold_failing failing endpoints"
if {$setup < 0 || $hold < 0} {
    fail "negative slack (setup [format %.1f $setup] ps, hold [format %.1f $hold] ps)"
}
puts "PASS $check_name $check_corner"
