# DESIGN
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The routed tree is in, so the project's port budgets take a reference
# register near the mean clock arrival of this corner.
set clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(HANDOFF_RAW_SDC)

# REFERENCE REGISTERS
# Clock arrival at every reference pin that the written SDC names, and the
# mean arrival of each clock, for the cleaning step.
set raw [open $::env(HANDOFF_RAW_SDC)]
set text [read $raw]
close $raw
set arrivals [open $::env(HANDOFF_ARRIVALS) w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $arrivals "mean\t$name\t[format %.4f [mean_clock_arrival $name]]"
}
foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    if {[info exists seen($pin)]} {
        continue
    }
    set seen($pin) 1
    set object [get_pins $pin]
    puts $arrivals [join [list pin $pin \
        [format %.4f [get_property $object arrival_min_rise]] \
        [format %.4f [get_property $object arrival_max_rise]]] "\t"]
}
close $arrivals
