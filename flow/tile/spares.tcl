# SPARE CELLS
# The tile's control logic is spread over the tile with the lanes that it
# drives, so the groups stand on an even 4 x 4 grid.
source [file join [file dirname [info script]] .. spares.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]

spare_occupancy
set index 0
for {set row 0} {$row < 4} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
        spare_group $index [expr {$x0 + ($column + 0.5) * $width / 4}] [expr {$y0 + ($row + 0.5) * $height / 4}]
        incr index
    }
}
global_connect
spare_hold
spare_write_report $::env(RESULTS_DIR)/spares.txt
utl::info FLW 952 "Placed [llength [get_cells spare_*]] spare cells in $index groups."
