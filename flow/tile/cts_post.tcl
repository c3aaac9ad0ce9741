# Shift paths run along the tree's branches from here on
source [file join [file dirname [info script]] scan_order.tcl]

# PORT BUDGETS AFTER THE TREE
# The constraints are read again with the tree built, so that port delays
# count from the mean clock arrival at the registers. Timing is repaired
# only then, for setup and hold at both corners.
set ::clock_tree_built 1
source $::env(TILE_SDC)

# Spare gates and registers are on their leaves now
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
