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

    # The input port registers get more hold uncertainty, because sign-off
    # reads the port paths some 6 ps under what the routed repair reads. The
    # routed repair's session times the clock on its own extraction at about
    # half the latency of the final extraction (a mean arrival at FF of
    # 145 ps against 292 ps), and the port paths, launched from the
    # reference with no common-path credit, feel that most.
    set_clock_uncertainty -hold [expr {8 + $::env(TOP_PORT_HOLD_EXTRA)}] \
        [get_pins -hierarchical {*.port_data*/CLK *.port_valid*/CLK u_sequencer.credit_port*/CLK}]
}
