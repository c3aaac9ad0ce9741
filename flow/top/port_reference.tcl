# PORT HOLD AT FF
# With both corners loaded, the port budgets take one reference register,
# the one nearest the mean arrival at both corners together. At FF it can
# sit some 24 ps after the mean that sign-off takes with FF alone, so the
# flow read +11.8 ps of hold at an A port register where sign-off read
# -11.8 ps, and hold repair padded the port too little. The constraints give
# every core port a minimum delay of 0 ps from the mean, so here the
# minimum delays count from the FF mean instead: inputs by the reference's
# offset at FF, outputs by its negative. Setup at the ports keeps the shared
# reference, since its margins are tens of ps. Times are in ps.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set port_reference [at_mean_arrival clk]
    set port_reference_pin [lindex $port_reference end]
    set port_reference_corners [::clock_arrival::sinks clk]
    set port_reference_fast ""
    dict for {corner pins} $port_reference_corners {
        set mean [::clock_arrival::mean $pins]
        if {$port_reference_fast eq "" || $mean < [lindex $port_reference_fast 1]} {
            set port_reference_fast [list $corner $mean [dict get $pins $port_reference_pin]]
        }
    }
    lassign $port_reference_fast corner mean at_reference
    set offset [expr {$mean - $at_reference}]

    set core_inputs [get_ports -filter {full_name != scan_in[20]} {a_valid a_data[*] b_valid b_data[*] res_credit scan_in[*]}]
    set core_outputs [get_ports -filter {full_name != scan_out[20]} {a_ready b_ready res_valid res_data[*] scan_out[*]}]
    set_input_delay {*}$port_reference -min $offset $core_inputs
    set_output_delay {*}$port_reference -min [expr {-$offset}] $core_outputs
    puts [format "Port hold: reference %s at %.1f ps at %s, mean %.1f ps; minimum port delays %+.1f ps (inputs)" \
        [get_full_name $port_reference_pin] $at_reference $corner $mean $offset]

    # The stream and credit inputs count TOP_PORT_HOLD_EXTRA ps earlier
    # still. A port's data launches at the reference register's early clock
    # with no common-path credit, so its hold takes the early and late
    # derates over the whole clock latency (about 29 ps at FF). The routed
    # repair's session times the clock on its own extraction at about half
    # the latency of the final one (a mean arrival at FF of 145 ps against
    # 292 ps), so only the repair after the tree pads the ports, on
    # estimated wires, and sign-off read them up to 9 ps under the margin
    # (+3.1 ps at b_data[75]).
    set stream_inputs [get_ports {a_valid a_data[*] b_valid b_data[*] res_credit}]
    set_input_delay {*}$port_reference -min [expr {$offset - $::env(TOP_PORT_HOLD_EXTRA)}] $stream_inputs
}
