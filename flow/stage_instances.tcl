# Each instance of a saved stage with its cell, one to a line, for the area
# breakdown by origin (checks/area_breakdown.py).
read_db $::env(STAGE_DB)
set out [open $::env(STAGE_LIST) w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out
