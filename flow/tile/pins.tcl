# PIN PLACEMENT
# Feedthrough inputs and outputs share one slot index, so a pass-through sits
# at the same height (or x) on both edges and abutting tiles line up.

proc tile_bus {pattern} {
    set bits {}
    foreach port [get_ports $pattern] {
        set name [get_name $port]
        regexp {\[(\d+)\]$} $name -> index
        lappend bits [list $index $name]
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($micron)}]
set height [expr {[$die dy] / double($micron)}]

# West and east edges
# From north to south: A row 2t, control and reset, the drain chain, A row
# 2t+1. drain_out is {drain register, drain_in}, and the next tile takes
# drain_out[255:64] as its drain_in, so the chain is interleaved by slice
# (slot 4m + s holds bit 64s + m). A bit then moves one slot per tile, and the
# drain register's bits sit in the slots that are free on the west edge.
set a_in [tile_bus {a_in[*]}]
set a_out [tile_bus {a_out[*]}]
set drain_in [tile_bus {drain_in[*]}]
set drain_out [tile_bus {drain_out[*]}]
set row_width [expr {[llength $a_in] / 2}]
set slice [expr {[llength $drain_out] - [llength $drain_in]}]
set slices [expr {[llength $drain_out] / $slice}]

set side_slots {}
for {set bit 0} {$bit < $row_width} {incr bit} {
    lappend side_slots [list [lindex $a_in $bit] [lindex $a_out $bit]]
}
foreach input [concat [tile_bus {ctl_in[*]}] rst_in] output [concat [tile_bus {ctl_out[*]}] rst_out] {
    lappend side_slots [list $input $output]
}
for {set bit 0} {$bit < $slice} {incr bit} {
    for {set part 0} {$part < $slices} {incr part} {
        set index [expr {$part * $slice + $bit}]
        lappend side_slots [list [lindex $drain_in $index] [lindex $drain_out $index]]
    }
}
for {set bit $row_width} {$bit < [llength $a_in]} {incr bit} {
    lappend side_slots [list [lindex $a_in $bit] [lindex $a_out $bit]]
}

# North and south edges
# B column 2u on the west half, 2u+1 on the east half. The south edge keeps a
# gap in the middle for the clock and scan pins, with the clock near its centre.
set b_in [tile_bus {b_in[*]}]
set b_out [tile_bus {b_out[*]}]
set column_width [expr {[llength $b_in] / 2}]
set test_pins [concat [tile_bus {scan_in[*]}] scan_en clk [tile_bus {scan_out[*]}]]

set end_slots {}
for {set bit 0} {$bit < $column_width} {incr bit} {
    lappend end_slots [list [lindex $b_in $bit] [lindex $b_out $bit]]
}
foreach pin $test_pins {
    lappend end_slots [list {} $pin]
}
for {set bit $column_width} {$bit < [llength $b_in]} {incr bit} {
    lappend end_slots [list [lindex $b_in $bit] [lindex $b_out $bit]]
}

# Slot pitch
# Slots stand a whole number of tracks apart, as many as fit into the edge
# less the corners, and are centred on the edge.
set corner 2.0
set horizontal M4
set vertical M5

proc tile_slot_tracks {tracks count corner extent micron} {
    set low [expr {round($corner * $micron)}]
    set high [expr {round(($extent - $corner) * $micron)}]
    set usable [lmap track $tracks {expr {$track >= $low && $track <= $high ? $track : [continue]}}]
    set step [expr {[llength $usable] / $count}]
    if {$step < 2} {
        utl::error FLW 901 "Tile edge of $extent um too short for $count pins."
    }
    set first [expr {([llength $usable] - ($count - 1) * $step) / 2}]
    set places {}
    for {set slot 0} {$slot < $count} {incr slot} {
        lappend places [expr {[lindex $usable [expr {$first + $slot * $step}]] / double($micron)}]
    }
    return $places
}

set rows [[$block findTrackGrid [$tech findLayer $horizontal]] getGridY]
set columns [[$block findTrackGrid [$tech findLayer $vertical]] getGridX]
set heights [lreverse [tile_slot_tracks [lsort -integer -unique $rows] [llength $side_slots] $corner $height $micron]]
set places [tile_slot_tracks [lsort -integer -unique $columns] [llength $end_slots] $corner $width $micron]

# Pins two tracks long, wholly inside the die
set horizontal_size {0.096 0.024}
set vertical_size {0.024 0.096}
set inset 0.048

foreach pair $side_slots y $heights {
    lassign $pair west east
    if {$west ne ""} {
        place_pin -pin_name $west -layer $horizontal -location [list $inset $y] -pin_size $horizontal_size
    }
    place_pin -pin_name $east -layer $horizontal -location [list [expr {$width - $inset}] $y] -pin_size $horizontal_size
}

foreach pair $end_slots x $places {
    lassign $pair north south
    if {$north ne ""} {
        place_pin -pin_name $north -layer $vertical -location [list $x [expr {$height - $inset}]] -pin_size $vertical_size
    }
    place_pin -pin_name $south -layer $vertical -location [list $x $inset] -pin_size $vertical_size
}
