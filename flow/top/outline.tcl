# OUTLINE
set tile [[ord::get_db] findMaster mxu_tile]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]
set channel $::env(TOP_CHANNEL)
set margin $::env(TOP_MARGIN)

set core_width [expr {$::env(TOP_WEST) + 4 * $tile_width + 3 * $channel + $::env(TOP_EAST)}]
set core_height [expr {$::env(TOP_SOUTH) + 4 * $tile_height + 3 * $channel + $::env(TOP_NORTH)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts "Top outline: tile $tile_width x $tile_height, die $die_width x $die_height"
