set check_name "stall report"
source [file join [file dirname [info script]] flat_design.tcl]

source constraints/grade.tcl
set t0_budget $t0_arrival
set feedthrough_budget $feedthrough

# REGISTER GROUPS
# Names as synthesis leaves them in the top's netlist
proc group_cells {patterns} {
    set cells {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            if {[get_property [get_property $cell liberty_cell] is_sequential]} {
                lappend cells $cell
            }
        }
    }
    if {![llength $cells]} {
        fail "no registers match $patterns"
    }
    return $cells
}

set port_registers(A) [group_cells {u_a_control.port_valid* g_west*.u_a_slice.port_data*}]
set port_registers(B) [group_cells {u_b_control.port_valid* g_north*.u_b_slice.port_data*}]
set port_registers(credit) [group_cells {u_sequencer.credit_port*}]
set sequencer [group_cells {u_sequencer.* u_a_control.* u_b_control.* g_west*.u_a_slice.entry* g_north*.u_b_slice.entry*}]
set launch [group_cells {g_west*.u_a_slice.launch_data* g_north*.u_b_slice.launch_data* g_west*.u_control_launch.*}]

# SEGMENTS
# One cycle each: port to port register, port register onwards, sequencer
# and buffers to the launch registers, launch registers to every tile's T0.
set worst_slack_seen {}
set segments {}

proc segment {label from to} {
    global worst_slack_seen segments
    set row [list $label]
    foreach side {max min} {
        set arguments [list -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {$from ne ""} {
            lappend arguments -from $from
        }
        if {$to ne ""} {
            lappend arguments -to $to
        }
        set paths [find_timing_paths {*}$arguments]
        if {![llength $paths]} {
            fail "no $side path for $label"
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        lappend row [format %.1f $slack] [get_full_name [get_property $path endpoint]]
        if {$worst_slack_seen eq "" || $slack < $worst_slack_seen} {
            set worst_slack_seen $slack
        }
    }
    lappend segments $row
}

segment "a_valid to port register" [get_ports a_valid] ""
segment "a_data to port register" [get_ports {a_data[*]}] ""
segment "b_valid to port register" [get_ports b_valid] ""
segment "b_data to port register" [get_ports {b_data[*]}] ""
segment "res_credit to port register" [get_ports res_credit] ""
foreach stream {A B credit} {
    segment "$stream port registers onwards" $port_registers($stream) ""
}
segment "sequencer and buffers to launch" $sequencer $launch
foreach tile $tiles {
    set name [get_full_name $tile]
    segment "launch to $name T0" $launch [get_cells $name/t0_*]
}

# TILE PINS
# A port's arrival is read at its first cells inside the tile, so the
# channel wire counts in full. The loads and drivers are found once, because
# every copy has the same netlist, and in an inner tile, because the top ties
# off or leaves open some ports of the outer ones.
set first u_tile_r1_c1
set prefix "$first/"

proc inside {net side} {
    global prefix
    set found {}
    foreach pin [get_pins -quiet -of_objects [get_nets $net]] {
        set name [get_full_name $pin]
        if {[get_property $pin is_hierarchical] || ![string match $prefix* $name]} {
            continue
        }
        if {[get_property $pin direction] eq $side} {
            lappend found [string range $name [string length $prefix] end]
        }
    }
    return $found
}

proc latest {pins} {
    set time ""
    foreach pin $pins {
        foreach edge {rise fall} {
            set arrival [get_property $pin arrival_max_$edge]
            if {$arrival ne "" && ($time eq "" || $arrival > $time)} {
                set time $arrival
            }
        }
    }
    return $time
}

set t0_ports {}
foreach port [get_pins "$first/a_in[*] $first/b_in[*] $first/ctl_in[*] $first/rst_in"] {
    set name [string range [get_full_name $port] [string length $prefix] end]
    lappend t0_ports $name [inside [get_full_name $port] input]
}

set feedthroughs {}
foreach {input output count} {a_in a_out 128 b_in b_out 128 ctl_in ctl_out 22 drain_in drain_out 192} {
    for {set bit 0} {$bit < $count} {incr bit} {
        lappend feedthroughs "$input\[$bit\]" [inside "$first/$input\[$bit\]" input] \
            [inside "$first/$output\[$bit\]" output]
    }
}
lappend feedthroughs rst_in [inside $first/rst_in input] [inside $first/rst_out output]

# With propagated clocks a budget counts from the mean clock arrival at the
# tile's own registers, as the tile's constraints do.
set reference_time {}
if {$clock_tree_built} {
    dict for {tile times} [register_clock_arrivals] {
        if {$tile ne "top"} {
            set sum 0.0
            foreach {early late} $times {
                set sum [expr {$sum + ($early + $late) / 2.0}]
            }
            dict set reference_time $tile [expr {2 * $sum / [llength $times]}]
        }
    }
}

proc reference {tile} {
    global reference_time
    set name [get_full_name $tile]
    expr {[dict exists $reference_time $name] ? [dict get $reference_time $name] : 0.0}
}

set pin_rows {}
set worst_t0 ""
set worst_feedthrough ""
foreach tile $tiles {
    set name [get_full_name $tile]
    set offset [reference $tile]

    set t0_time ""
    set t0_port ""
    foreach {port loads} $t0_ports {
        set time [latest [lmap load $loads {get_pins $name/$load}]]
        if {$time ne "" && ($t0_time eq "" || $time > $t0_time)} {
            set t0_time $time
            set t0_port $port
        }
    }
    if {$t0_time eq ""} {
        fail "no arrival at the T0 inputs of $name"
    }
    set t0_time [expr {$t0_time - $offset}]

    set through_time ""
    set through_port ""
    foreach {port loads drivers} $feedthroughs {
        set in [lmap load $loads {get_pins $name/$load}]
        set out [lmap driver $drivers {get_pins $name/$driver}]
        foreach edge {rise fall} {
            set start ""
            foreach pin $in {
                set arrival [get_property $pin arrival_max_$edge]
                if {$arrival ne "" && ($start eq "" || $arrival < $start)} {
                    set start $arrival
                }
            }
            set end ""
            foreach pin $out {
                set arrival [get_property $pin arrival_max_$edge]
                if {$arrival ne "" && ($end eq "" || $arrival > $end)} {
                    set end $arrival
                }
            }
            if {$start eq "" || $end eq ""} {
                continue
            }
            set delay [expr {$end - $start}]
            if {$through_time eq "" || $delay > $through_time} {
                set through_time $delay
                set through_port $port
            }
        }
    }

    lappend pin_rows [list $name $t0_time $t0_port $through_time $through_port]
    if {$worst_t0 eq "" || $t0_time > $worst_t0} {
        set worst_t0 $t0_time
    }
    if {$through_time ne "" && ($worst_feedthrough eq "" || $through_time > $worst_feedthrough)} {
        set worst_feedthrough $through_time
    }
}

if {$worst_feedthrough eq ""} {
    fail "no feedthrough of $first has an arrival at both ends"
}

# REPORT
set report [open $::env(CHECK_REPORT) w]
puts $report "Stall and broadcast paths, corner $check_corner, clocks [expr {$clock_tree_built ? "propagated" : "ideal"}]"
puts $report ""
puts $report [format "%-36s %9s %9s  %s" segment setup_ps hold_ps "worst setup endpoint"]
foreach row $segments {
    lassign $row label setup setup_end hold hold_end
    puts $report [format "%-36s %9s %9s  %s" $label $setup $hold $setup_end]
}
puts $report ""
puts $report "Tile pins, T0 budget $t0_budget ps, feedthrough budget $feedthrough_budget ps"
puts $report ""
puts $report [format "%-14s %10s  %-16s %16s  %s" tile t0_ps "latest T0 port" feedthrough_ps "slowest feedthrough"]
foreach row $pin_rows {
    lassign $row name t0_time t0_port through_time through_port
    set through_text [expr {$through_time eq "" ? "-" : [format %.1f $through_time]}]
    puts $report [format "%-14s %10.1f  %-16s %16s  %s" $name $t0_time $t0_port $through_text $through_port]
}
close $report

# VERDICT
set misses {}
if {$worst_slack_seen < 0} {
    lappend misses "negative slack [format %.1f $worst_slack_seen] ps"
}
if {$worst_t0 > $t0_budget} {
    lappend misses "T0 arrival [format %.1f $worst_t0] ps over $t0_budget ps"
}
if {$worst_feedthrough > $feedthrough_budget} {
    lappend misses "feedthrough [format %.1f $worst_feedthrough] ps over $feedthrough_budget ps"
}
puts "worst slack [format %.1f $worst_slack_seen] ps, latest T0 input [format %.1f $worst_t0] ps, slowest feedthrough [format %.1f $worst_feedthrough] ps"
if {[llength $misses]} {
    fail [join $misses ", "]
}
puts "PASS $check_name $check_corner"
