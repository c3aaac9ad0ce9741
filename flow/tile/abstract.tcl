# The SDC is read without driving cells, which the model would count into
# every arc. With a routed layout the clock is propagated through the tree.

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
set routed [info exists ::env(VIEW_SPEF)]
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $::env(VIEW_SET_RC)
if {$routed} {
    read_spef $::env(VIEW_SPEF)
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name mxu_tile $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
if {[info exists ::env(VIEW_SDC_OUT)]} {
    write_sdc $::env(VIEW_SDC_OUT)
}
