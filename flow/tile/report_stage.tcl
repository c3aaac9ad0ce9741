define_corners slow fast
foreach lib $::env(TILE_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(TILE_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(TILE_DB)
read_sdc $::env(TILE_SDC)
source $::env(TILE_SET_RC)
if {[info exists ::env(TILE_SPEF)]} {
    read_spef -corner slow $::env(TILE_SPEF)
    read_spef -corner fast $::env(TILE_SPEF)
} else {
    estimate_parasitics -placement
}

if {[info exists ::env(TILE_DEF)]} {
    write_def $::env(TILE_DEF)
}

# FIGURES
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($micron * $micron)}]

set cell_count 0
set cell_area 0.0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    if {[string match *_SL [$master getName]]} {
        incr slvt_count
    }
}
set scan_flops [llength [get_cells -quiet -filter "ref_name =~ SDFH*"]]
set clock_gates [llength [get_cells -quiet -filter "ref_name =~ ICG*"]]
set taps [llength [get_cells -quiet -filter "ref_name =~ TAPCELL*"]]

set report [open $::env(TILE_REPORT) w]
puts $report "wns_ps [format %.1f [worst_slack -max]]"
puts $report "tns_ps [format %.1f [total_negative_slack -max]]"
puts $report "hold_ps [format %.1f [worst_slack -min]]"
puts $report "cells $cell_count"
puts $report "area_um2 [format %.1f $cell_area]"
puts $report "util_pct [format %.1f [expr {100 * $cell_area / $core_area}]]"
puts $report "core_um [format %.2f [expr {[$core dx] / double($micron)}]] x [format %.2f [expr {[$core dy] / double($micron)}]]"
puts $report "scan_flops $scan_flops"
puts $report "clock_gates $clock_gates"
puts $report "taps $taps"
puts $report "slvt_pct [format %.1f [expr {100.0 * $slvt_count / $cell_count}]]"

# Clock tree, from the registers' clock pins at the slow corner
if {[get_property [get_clocks clk] is_propagated]} {
    set latencies {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        lappend latencies [get_property $pin arrival_max_rise]
    }
    set latencies [lsort -real $latencies]
    puts $report "clock_latency_ps [format %.1f [lindex $latencies 0]] to [format %.1f [lindex $latencies end]]"
    puts $report "clock_buffers [llength [get_cells -quiet -filter {ref_name =~ BUF* && name =~ clkbuf*}]]"
}
close $report

# PATHS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $::env(TILE_PATHS)
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(TILE_PATHS)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(TILE_PATHS)
