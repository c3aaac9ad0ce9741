# DESIGN
define_corners slow fast
foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(TOP_DB)
set routed [info exists ::env(TOP_SPEF)]
set built [info exists ::env(TOP_PROPAGATED)]
if {$built} {
    set ::clock_tree_built 1
}

# The port budgets' reference register is picked from the arrivals when the
# constraints are read, so the wires come first, and again after for the
# loads that the constraints set.
proc parasitics {} {
    global routed
    if {$routed} {
        read_spef -corner slow $::env(TOP_SPEF)
        read_spef -corner fast $::env(TOP_SPEF)
    } else {
        # Clock wires priced as in the tree step
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
}
source $::env(TOP_SET_RC)
parasitics
read_sdc $::env(TOP_STAGE_SDC)
if {$built} {
    set_propagated_clock [all_clocks]
}
parasitics
source [file join [file dirname [info script]] port_reference.tcl]

if {[info exists ::env(TOP_DEF)]} {
    write_def $::env(TOP_DEF)
}

# FIGURES
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($micron * $micron)}]

set cell_count 0
set cell_area 0.0
set macro_area 0.0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt_count
    }
}
set free_area [expr {$core_area - $macro_area}]
set scan_flops [llength [get_cells -quiet -filter "ref_name =~ SDFH*"]]
set plain_flops [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
set clock_gates [llength [get_cells -quiet -filter "ref_name =~ ICG*"]]
set taps [llength [get_cells -quiet -filter "ref_name =~ TAPCELL*"]]

set report [open $::env(TOP_REPORT) w]
foreach corner {slow fast} {
    puts $report "wns_${corner}_ps [format %.1f [worst_slack -max -corner $corner]]"
    puts $report "tns_${corner}_ps [format %.1f [total_negative_slack -max -corner $corner]]"
    puts $report "hold_${corner}_ps [format %.1f [worst_slack -min -corner $corner]]"
}
puts $report "cells $cell_count"
puts $report "area_um2 [format %.1f $cell_area]"
puts $report "util_pct [format %.1f [expr {100 * $cell_area / $free_area}]]"
puts $report "die_um [format %.2f [expr {[[$block getDieArea] dx] / double($micron)}]] x [format %.2f [expr {[[$block getDieArea] dy] / double($micron)}]]"
puts $report "scan_flops $scan_flops"
puts $report "plain_flops $plain_flops"
puts $report "clock_gates $clock_gates"
puts $report "taps $taps"
puts $report "slvt_pct [format %.1f [expr {100.0 * $slvt_count / $cell_count}]]"
puts $report "hold_buffers [llength [get_cells -quiet -filter {full_name =~ hold*} *]]"

# SCAN ENABLE TREE
# Worst slew at a pin of the tree and its widest net, by the pins' extent
set scan_slew 0.0
set scan_widest {0 0}
foreach net [$block getNets] {
    if {[$net getName] ne "scan_en" && ![string match scan_enable_*_net [$net getName]]} {
        continue
    }
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        set box [$term getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$term isInputSignal]} {
            set pin [sta::db_to_sta_pin $term]
            foreach edge {rise fall} {
                set slew [get_property $pin slew_max_$edge]
                if {$slew ne "" && $slew > $scan_slew} {
                    set scan_slew $slew
                    set scan_slew_pin [get_full_name $pin]
                }
            }
        }
    }
    foreach term [$net getBTerms] {
        set box [$term getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set dx [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($micron)}]
    set dy [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
    if {$dx + $dy > [tcl::mathop::+ {*}$scan_widest]} {
        set scan_widest [list $dx $dy]
        set scan_widest_net [$net getName]
    }
}
puts $report [format "scan_enable_slew_ps %.1f at %s" $scan_slew $scan_slew_pin]
puts $report [format "scan_enable_widest_um %.1f x %.1f (%s)" {*}$scan_widest $scan_widest_net]
if {[info exists ::env(TOP_CLOCKS)]} {
    source [file join [file dirname [info script]] clock_report.tcl]
}
close $report

# PATHS
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $::env(TOP_PATHS)
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 >> $::env(TOP_PATHS)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(TOP_PATHS)
