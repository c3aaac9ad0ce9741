set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
# In shift a tester drives and samples every pin 40% into the 10 ns period.
# In func the scan ports carry nothing and get only a small budget.
source constraints/grade.tcl
if {$mode eq "shift"} {
    set clock_period 10000
    set ring_period 10000
    array set budget {stream_in 4000 stream_out 4000 credit_in 4000 result_out 4000 ring_in 4000 ring_out 4000 scan 4000}
} else {
    set clock_period $core_period
    set ring_period 5000
    array set budget {stream_in 375 stream_out 375 credit_in 415 result_out 335 ring_in 2000 ring_out 2000 scan 100}
}

create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
if {$mode eq "shift"} {
    # In shift every flop takes its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
} else {
    # In func scan is off.
    set_case_analysis 0 [get_ports scan_en]
}

# SPARE CLOCK GATES
# OpenSTA passes no clock through an ICG whose enable is tied low, even with
# scan_en high, which would leave the spare registers unclocked and the chain
# stages into and out of them untimed. Their enables are held at 1 in every
# mode instead. The registers' D pins are tied, so no functional path is added.
set spare_enables [get_pins -quiet -hierarchical spare_g*_gate_0/ENA]
if {[llength $spare_enables]} {
    set_case_analysis 1 $spare_enables
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# A AND B STREAMS
set stream_inputs [get_ports {a_valid a_data[*] b_valid b_data[*]}]
set stream_outputs [get_ports {a_ready b_ready}]
set_input_delay {*}$core -max $budget(stream_in) $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max $budget(stream_out) $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# RESULT STREAM
set_input_delay {*}$core -max $budget(credit_in) [get_ports res_credit]
set_input_delay {*}$core -min 0 [get_ports res_credit]
set_output_delay {*}$core -max $budget(result_out) [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]

# LAUNCH TO THE FIRST TILES
# The speed grade sets the launch share of the T0 budget, from a launch
# register to the first tile's pin. The clock paths are left out, as in the
# tile's own feedthrough bound. The timer adds the tile model's setup time
# at the pin to this bound.
if {$mode eq "func"} {
    # Control bundle and tile reset, row launch registers to column 0
    set_max_delay $launch_to_tile -ignore_clock_latency \
        -from [get_cells {g_west[*].u_control_launch.launch_*}] \
        -to [get_pins {u_tile_r*_c0/ctl_in[*] u_tile_r*_c0/rst_in}]

    # A rows, west launch registers to column 0
    set_max_delay $launch_to_tile -ignore_clock_latency \
        -from [get_cells {g_west[*].u_a_slice.launch_data*}] -to [get_pins {u_tile_r*_c0/a_in[*]}]

    # B columns, north launch registers to row 0
    set_max_delay $launch_to_tile -ignore_clock_latency \
        -from [get_cells {g_north[*].u_b_slice.launch_data*}] -to [get_pins {u_tile_r0_c*/b_in[*]}]
}

# RING
# ring_node_id is strapped on the board and never changes while the ring
# runs. It is timed as an ordinary ring input, which bounds it without an
# exception.
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max $budget(ring_in) $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $budget(ring_out) $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# SCAN
# Chains 0 to 19 shift on clk and chain 20 on ring_clk.
set core_scan_inputs [get_ports -filter {full_name != scan_in[20]} {scan_in[*]}]
set core_scan_outputs [get_ports -filter {full_name != scan_out[20]} {scan_out[*]}]
set_input_delay {*}$core -max $budget(scan) $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $budget(scan) $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max $budget(scan) [get_ports {scan_in[20]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$ring -max $budget(scan) [get_ports {scan_out[20]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[20]}]

# RESETS
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]

# rst_n is asynchronous and enters only its two-flop synchronizer, so it is
# bounded to one core period from the pin, with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous and enters only its synchronizer in the ring
# domain, bounded like rst_n.
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# The configuration set and its request cross from the ring node into
# synchronizers and held registers of the core. The set is sampled only
# after the request has passed two core flops, so one core period bounds
# its skew against the request.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The acknowledge and the core's valid flag enter synchronizers in the ring
# domain. One core period keeps their wires short.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
