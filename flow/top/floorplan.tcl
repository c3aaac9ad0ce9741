# CORE AND DIE
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set channel $::env(TOP_CHANNEL)

# TILE ARRAY
# Tile (t, u) is u_tile_r<t>_c<u>, with row 0 to the north. All sixteen
# keep one orientation, so every tile clock pin sits at the same place.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mxu_tile"} {
        lappend tiles $inst
    }
}
if {[llength $tiles] != 16} {
    error "expected 16 tiles, found [llength $tiles]"
}

set tile_master [[lindex $tiles 0] getMaster]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set array_x [expr {$core_left + $::env(TOP_WEST)}]
set array_y [expr {$core_bottom + $::env(TOP_SOUTH)}]

foreach inst $tiles {
    if {![regexp {_r([0-3])_c([0-3])$} [$inst getName] -> row column]} {
        error "tile [$inst getName] has no grid position in its name"
    }
    set x [expr {$array_x + $column * ($tile_width + $channel)}]
    set y [expr {$array_y + (3 - $row) * ($tile_height + $channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    set tile_at($row,$column) $inst
}

# CHANNELS
# The channels between tile rows take the tree's leaf buffers under the
# tile clock pins. Soft blockages keep logic out of them during global
# placement and still let tree and repair buffers in. The channels between
# tile columns have no rows, since the row halo covers them.
set array_left [expr {[[$tile_at(0,0) getBBox] xMin] / double($dbu)}]
set array_right [expr {[[$tile_at(0,3) getBBox] xMax] / double($dbu)}]
set array_top [expr {[[$tile_at(0,0) getBBox] yMax] / double($dbu)}]
for {set row 0} {$row < 3} {incr row} {
    set bottom [expr {[[$tile_at($row,0) getBBox] yMin] / double($dbu)}]
    set top [expr {[[$tile_at([expr {$row + 1}],0) getBBox] yMax] / double($dbu)}]
    create_blockage -soft -region [list $array_left $top $array_right $bottom]
}

# SEQUENCER REGION
# Left alone, the placer puts the sequencer at the centre of its loads, in
# the channels amid the array, and pulls the configuration receiver south
# to the ring node. The region holds both in the northwest corner and 30 um
# along the north strip, so that the control bundle and the pops leave from
# the corner, and the synchronized request meets the apply decision at
# once. The ring side of the request has a whole core period to come from
# the south strip. Core reset branches 0 to 3 feed the sequencer, the
# receiver and both ingress controls, and gate the advance in the same
# cycle, so their registers go into the region too. The legalizer keeps
# other cells out of a region, and an arm down the west strip as well
# pushed 200 of the A registers of tile row 0 round the corner into the
# north strip, whose clock gates' trees then set the latest clock branch
# of the top.
set reach 30.0
set region [odb::dbRegion_create $block sequencer]
foreach box [list \
    [list $core_left $array_top $array_left $core_top] \
    [list $array_left $array_top [expr {$array_left + $reach}] $core_top]] {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
set group [odb::dbGroup_create $region sequencer]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_(sequencer|a_control|b_control|config_receiver)\.} $name] || [regexp {^u_core_reset\.reset\\?\[[0-3]\\?\]} $name]} {
        $group addInst $inst
    }
}

proc add_box {region x0 y0 x1 y1} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

proc add_members {group pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    return $count
}

# CONTROL LAUNCH REGIONS
# Each row's control launch registers feed only the first tile's ctl_in and
# rst_in pins, but their inputs come from the sequencer in the northwest
# corner, and the placer left them up to 250 um north of their tile. They
# are held in the west strip level with those pins. The legalizer keeps
# every other cell out of a region, so the boxes are only as tall as the
# pins' span and a row above and below it.
set pin_low 1e9
set pin_high -1e9
foreach term [$tile_at(0,0) getITerms] {
    set pin [[$term getMTerm] getName]
    if {[string match ctl_in* $pin] || $pin eq "rst_in"} {
        set box [$term getBBox]
        set pin_low [expr {min($pin_low, [$box yMin] / double($dbu))}]
        set pin_high [expr {max($pin_high, [$box yMax] / double($dbu))}]
    }
}
set pin_offset [expr {($pin_low + $pin_high) / 2 - [[$tile_at(0,0) getBBox] yMin] / double($dbu)}]
set launch_height [expr {$pin_high - $pin_low + 2 * 0.27}]
for {set row 0} {$row < 4} {incr row} {
    set y0 [expr {[[$tile_at($row,0) getBBox] yMin] / double($dbu) + $pin_offset - $launch_height / 2}]
    set y1 [expr {$y0 + $launch_height}]
    set region [odb::dbRegion_create $block launch_$row]
    add_box $region $core_left $y0 $array_left $y1
    set group [odb::dbGroup_create $region launch_$row]
    set count [add_members $group "^g_west\\\\?\\\[$row\\\\?\\\]\\.u_control_launch\\."]
    puts [format "Control launch row %d: %d registers in y %.1f to %.1f um" $row $count $y0 $y1]
    if {$count != 23} {
        error "expected 23 control launch registers in row $row, found $count"
    }
}

# PINS
proc pin_center {inst name} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [[$inst findITerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc on_track {value offset pitch} {
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

proc place_edge_pin {name side position} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [[ord::get_db_block] getDieArea]
    set die_width [expr {double([$die xMax]) / $dbu}]
    set die_height [expr {double([$die yMax]) / $dbu}]
    switch $side {
        west {
            place_pin -pin_name $name -layer M4 -location [list 0 [on_track $position 0.012 0.048]] -pin_size {0.30 0.024}
        }
        east {
            place_pin -pin_name $name -layer M4 -location [list $die_width [on_track $position 0.012 0.048]] -pin_size {0.30 0.024}
        }
        north {
            place_pin -pin_name $name -layer M5 -location [list [on_track $position 0.012 0.048] $die_height] -pin_size {0.024 0.30}
        }
        south {
            place_pin -pin_name $name -layer M5 -location [list [on_track $position 0.012 0.048] 0] -pin_size {0.024 0.30}
        }
    }
}

proc place_edge_row {names side start step} {
    set position $start
    foreach name $names {
        place_edge_pin $name $side $position
        set position [expr {$position + $step}]
    }
}

proc bus {name first count} {
    set names {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# A rows beside each tile row and B columns above each tile column, level
# with the tile pins that they feed.
for {set row 0} {$row < 4} {incr row} {
    for {set bit 0} {$bit < 128} {incr bit} {
        lassign [pin_center $tile_at($row,0) "a_in\[$bit\]"] x y
        place_edge_pin "a_data\[[expr {128 * $row + $bit}]\]" west $y
    }
}
for {set column 0} {$column < 4} {incr column} {
    for {set bit 0} {$bit < 128} {incr bit} {
        lassign [pin_center $tile_at(0,$column) "b_in\[$bit\]"] x y
        place_edge_pin "b_data\[[expr {128 * $column + $bit}]\]" north $x
    }
}

# Handshakes at the northwest corner, next to the sequencer.
set corner_y [expr {$array_top + 2.0}]
place_edge_row {a_valid a_ready} west $corner_y 0.96
set corner_x [expr {$array_left - 4.0}]
place_edge_row {b_valid b_ready} north $corner_x -0.96

# Results at the middle of the east edge, the credit at its north end.
set results [concat res_valid [bus res_data 0 256]]
set result_step 0.192
set result_start [expr {$die_height / 2 - [llength $results] * $result_step / 2}]
place_edge_row $results east $result_start $result_step
place_edge_pin res_credit east [expr {$die_height - 2.0}]

# South edge: each tile column's scan ports centred under the tile's own,
# the ring west of them, the top's chains under tile column 1, reset and
# scan enable at the middle, and the clock near the southeast corner.
set scan_step 0.96
for {set column 0} {$column < 4} {incr column} {
    lassign [pin_center $tile_at(3,$column) clk] x y
    set chains [concat [bus scan_in [expr {4 * $column}] 4] [bus scan_out [expr {4 * $column}] 4]]
    set scan_start($column) [expr {$x - ([llength $chains] - 1) * $scan_step / 2}]
    place_edge_row $chains south $scan_start($column) $scan_step
}

set ring [concat ring_clk ring_rst_n ring_in_valid [bus ring_in_data 0 32] ring_out_valid [bus ring_out_data 0 32] [bus ring_node_id 0 9]]
set ring_step 0.288
place_edge_row $ring south [expr {$scan_start(0) - 4.0 - [llength $ring] * $ring_step}] $ring_step

set top_chains [concat [bus scan_in 16 5] [bus scan_out 16 5]]
place_edge_row $top_chains south [expr {[[$tile_at(3,1) getBBox] xMin] / double($dbu) + 10.0}] $scan_step

set middle [expr {($array_left + $array_right) / 2}]
place_edge_row {rst_n scan_en} south [expr {$middle - $scan_step / 2}] $scan_step
place_edge_pin clk south [expr {$die_width - 10.0}]
