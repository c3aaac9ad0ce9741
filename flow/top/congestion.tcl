# DESIGN
define_corners slow fast
foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(TOP_DB)
read_sdc $::env(TOP_STAGE_SDC)
source $::env(TOP_SET_RC)

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7 -signal M2-M7
global_route -guide_file $::env(TOP_GUIDES) -allow_congestion -verbose
