# DESIGN
# The routed tile with extracted wires, the constraints as after the tree.
define_corners slow fast
foreach lib $::env(TILE_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(TILE_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(TILE_DB)
set ::clock_tree_built 1
source $::env(TILE_SET_RC)
set_dont_use $::env(TILE_DONT_USE)

# The wires are extracted before the constraints are read, as sign-off
# does, so that the port budgets' reference register is the one whose
# arrival is the mean on the routed tile.
extract_parasitics -ext_model_file $::env(TILE_RC_RULES)
read_sdc $::env(TILE_STAGE_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(TILE_RC_RULES)
report_worst_slack -min
report_worst_slack -max

# HOLD REPAIR
# The port budgets count from the mean clock arrival, which moves once the
# wires are extracted. Hold padded at global routing then fell 5 to 10 ps
# short at sign-off on input ports into the T0 registers. The round of
# repair, routing and extraction is the router's own, so it stands with the
# tool layer.
remove_fillers
set_routing_layers -signal M2-M6
source $::env(TILE_ECO_ROUND)

# FILL AND SAVE
filler_placement $::env(TILE_FILL_CELLS)
global_connect
check_placement
write_db $::env(TILE_ECO_DB)

extract_parasitics -ext_model_file $::env(TILE_RC_RULES)
report_worst_slack -min
report_worst_slack -max
