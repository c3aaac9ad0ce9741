# SPARE CELLS
# The groups in the sequencer corner join its region, since the legalizer
# keeps non-members out of a region.
source [file join [file dirname [info script]] .. spares.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set row_middles {}
set column_middles {}
set array_left 1e9
set array_right -1e9
set array_bottom 1e9
set array_top -1e9
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    regexp {_r(\d)_c(\d)$} [$inst getName] -> row column
    set row_middle($row) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set column_middle($column) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set array_left [expr {min($array_left, [$box xMin] / double($dbu))}]
    set array_right [expr {max($array_right, [$box xMax] / double($dbu))}]
    set array_bottom [expr {min($array_bottom, [$box yMin] / double($dbu))}]
    set array_top [expr {max($array_top, [$box yMax] / double($dbu))}]
}

# Keep out of the launch regions and the channels
set keep_out {}
foreach region [$block getRegions] {
    if {[string match launch_* [$region getName]]} {
        foreach box [$region getBoundaries] {
            lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
spare_keep_out $keep_out

set west_x [expr {($core_left + $array_left) / 2}]
set east_x [expr {($array_right + $core_right) / 2}]
set north_y [expr {($array_top + $core_top) / 2}]
set south_y [expr {($core_bottom + $array_bottom) / 2}]
set sequencer [$block findGroup sequencer]
if {$sequencer eq "NULL"} {
    utl::error FLW 953 "The sequencer's placement group is missing."
}

spare_occupancy
set index 0
foreach x [list [expr {$core_left + 5}] [expr {$core_left + 17}] [expr {$core_left + 30}]] {
    spare_group $index $x $north_y $sequencer
    incr index
}
foreach row {0 1 2 3} {
    spare_group $index $west_x $row_middle($row)
    incr index
}
foreach column {0 1 2 3} {
    spare_group $index $column_middle($column) $north_y
    incr index
}
foreach row {0 1 2 3} {
    spare_group $index $east_x $row_middle($row)
    incr index
}
spare_group $index $east_x [expr {($array_bottom + $array_top) / 2}]
incr index
foreach column {0 1 2 3} {
    spare_group $index $column_middle($column) $south_y
    incr index
}
global_connect
spare_hold
spare_write_report $::env(RESULTS_DIR)/spares.txt
utl::info FLW 952 "Placed [llength [get_cells spare_*]] spare cells in $index groups."
