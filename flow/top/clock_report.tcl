# CLOCK LATENCY
# The top's own registers as they stand, and the tile clock pins, at SS.
# The flat reports add the tile's own tree from its view at each pin.
set tile_pins {}
set register_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend tile_pins [sta::db_to_sta_pin [$inst findITerm clk]]
    } elseif {[string match SDFH* [$master getName]]} {
        set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 1 && [get_full_name $clocks] eq "clk"} {
            lappend register_pins $pin
        }
    }
}

proc spread {pins} {
    set values [lmap pin $pins {get_property $pin arrival_max_rise}]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    format "%.1f to %.1f, mean %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]
}

puts $report "clock_top_registers_ps [spread $register_pins]"
puts $report "clock_tile_pins_ps [spread $tile_pins]"

close [open $::env(TOP_CLOCKS) w]
foreach corner {slow fast} {
    report_clock_latency -include_internal_latency -corner $corner >> $::env(TOP_CLOCKS)
    report_clock_skew -include_internal_latency -corner $corner >> $::env(TOP_CLOCKS)
}
