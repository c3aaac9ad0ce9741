set check_name "clock report"
set check_propagate_always 1
source [file join [file dirname [info script]] flat_design.tcl]

set latency_limit $::env(CHECK_LATENCY_LIMIT)
set skew_limit $::env(CHECK_SKEW_LIMIT)
set binding [expr {$check_corner in $::env(CHECK_CLOCK_CORNERS)}]

# LATENCY BY LEVEL
# Insertion is the late arrival at a register's clock pin, skew the spread
# of these over every register of both levels.
set arrivals [register_clock_arrivals]
if {![dict size $arrivals]} {
    fail "no register clock pin has a clock arrival"
}

proc tile_entry {tile} {
    set times {}
    foreach pin [get_pins -quiet -of_objects [get_nets $tile/clk]] {
        if {[string match $tile/* [get_full_name $pin]] && ![get_property $pin is_hierarchical]
            && [get_property $pin direction] eq "input"} {
            lappend times [get_property $pin arrival_max_rise]
        }
    }
    return [tcl::mathfunc::min {*}$times]
}

set rows {}
set all_late {}
set all_early {}
dict for {level times} $arrivals {
    set late [lmap {early late} $times {set late}]
    set all_late [concat $all_late $late]
    set all_early [concat $all_early [lmap {first last} $times {set first}]]
    set low [tcl::mathfunc::min {*}$late]
    set high [tcl::mathfunc::max {*}$late]
    set entry ""
    if {$level ne "top"} {
        set entry [tile_entry $level]
    }
    lappend rows [list $level [llength $late] $low $high $entry]
}
set insertion [tcl::mathfunc::max {*}$all_late]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all_late]}]

# For information only: the latest late arrival less the earliest early
# one, which mixes the 5% late and early derates into the spread.
set skew_mixed [expr {$insertion - [tcl::mathfunc::min {*}$all_early]}]

with_output_to_variable related {report_clock_skew -clock clk -digits 1}

# REPORT
set report [open $::env(CHECK_REPORT) w]
puts $report "Clock clk, corner $check_corner, limits $latency_limit ps insertion and $skew_limit ps skew[expr {$binding ? "" : " (for information)"}]"
if {!$top_tree} {
    puts $report "The top has no clock tree: its clock port drives $clock_loads pins."
}
puts $report ""
puts $report [format "%-14s %9s %10s %10s %14s %14s" level registers min_ps max_ps tile_pin_ps inside_max_ps]
foreach row [lsort -index 0 $rows] {
    lassign $row level count low high entry
    if {$entry eq ""} {
        puts $report [format "%-14s %9d %10.1f %10.1f %14s %14s" $level $count $low $high - -]
    } else {
        puts $report [format "%-14s %9d %10.1f %10.1f %14.1f %14.1f" $level $count $low $high $entry [expr {$high - $entry}]]
    }
}
puts $report ""
puts $report "insertion_ps [format %.1f $insertion]"
puts $report "skew_ps [format %.1f $skew]"
puts $report "skew_mixed_derates_ps [format %.1f $skew_mixed] (for information)"
puts $report ""
puts $report [string trim $related]
close $report

# VERDICT
puts "insertion [format %.1f $insertion] ps, skew [format %.1f $skew] ps over [llength $all_late] registers"
if {!$binding} {
    puts "PASS $check_name $check_corner (for information)"
    exit 0
}
set misses {}
if {!$top_tree} {
    lappend misses "the top has no clock tree"
}
if {$insertion > $latency_limit} {
    lappend misses "insertion [format %.1f $insertion] ps over $latency_limit ps"
}
if {$skew > $skew_limit} {
    lappend misses "skew [format %.1f $skew] ps over $skew_limit ps"
}
if {[llength $misses]} {
    fail [join $misses ", "]
}
puts "PASS $check_name $check_corner"
