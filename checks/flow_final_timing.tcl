set ::clock_tree_built 1

# The tile's report reads its SDC ahead of the wires and marks no tree
# built, which with constraints/mxu_tile.sdc times ideal clocks. The wires
# are read first here, as in the tile's hold repair, so that the port budgets
# take their reference register from the routed arrivals.
if {[info exists ::env(TILE_SPEF)]} {
    rename read_sdc read_sdc_alone
    proc read_sdc {args} {
        read_spef -corner slow $::env(TILE_SPEF)
        read_spef -corner fast $::env(TILE_SPEF)
        read_sdc_alone {*}$args
        set_propagated_clock [all_clocks]
    }
}

source $::env(FLOW_REPORT_SCRIPT)

# ENDPOINTS
source [file join [file dirname [info script]] endpoint_slacks.tcl]
puts "setup endpoints [write_endpoint_slacks $::env(FLOW_SETUP_SLACKS) max -corner slow]"
puts "hold endpoints [write_endpoint_slacks $::env(FLOW_HOLD_SLACKS) min -corner fast]"
