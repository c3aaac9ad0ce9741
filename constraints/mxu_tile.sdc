source /opt/signoff/sdc.tcl

# MODE
# func and shift are the sign-off modes. The flow sets no mode: it times the
# functional clock with scan_en free, so that shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCK
source constraints/grade.tcl
set period $core_period
if {$mode eq "shift"} {
    set period 10000
}

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST MODE
if {$mode eq "func"} {
    # Functional mode: every flop takes D, clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode: every flop takes SI, every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
}

# SPARE CLOCK GATES
# OpenSTA passes no clock through an ICG whose enable is tied low, even with
# scan_en high, which would leave the spare registers unclocked and the chain
# stages into and out of them untimed. Their enables are held at 1 in every
# mode instead. The registers' D pins are tied, so no functional path is added.
set spare_enables [get_pins -quiet spare_g*_gate_0/ENA]
if {[llength $spare_enables]} {
    set_case_analysis 1 $spare_enables
}

# PORT ELECTRICALS
# The timing views are written without a driving cell, because the view
# would otherwise count the clock port's driver into every arc.
set inputs [all_inputs]
set outputs [all_outputs]

if {![info exists ::env(SDC_NO_DRIVING_CELL)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
}
set_load 6 $outputs

# PORT BUDGETS
# Every budget counts from the mean clock arrival at the tile's registers.
set outside [at_mean_arrival clk]

# T0 inputs must arrive by t0_arrival after the launching edge. The top
# balances its launch registers against the tile's internal latency, so
# they see the mean edge of the tile's registers. The latency is then
# already in the reference and takes nothing off the budget. Before the
# tree both edges are ideal, which gives the same.
set t0_inputs [get_ports {a_in[*] b_in[*] ctl_in[*] rst_in}]
set_input_delay {*}$outside -max $t0_arrival $t0_inputs
set_input_delay {*}$outside -min 0 $t0_inputs

# The drain chain is the broadcast reversed: the drain register gets the
# launch share to the pin, and the westernmost slice reaches the fourth
# tile's drain_in after two feedthroughs.
set drain_launch $launch_to_tile
set drain_arrival [expr {$drain_launch + 2 * $feedthrough}]
set drain_inputs [get_ports {drain_in[*]}]
set_input_delay {*}$outside -max $drain_arrival $drain_inputs
set_input_delay {*}$outside -min 0 $drain_inputs

set drain_register_outputs {}
for {set bit 192} {$bit < 256} {incr bit} {
    lappend drain_register_outputs [get_ports "drain_out\[$bit\]"]
}
set_output_delay {*}$outside -max [expr {$period - $drain_launch}] $drain_register_outputs
set_output_delay {*}$outside -min 0 $drain_register_outputs

# Pass-through outputs get no budget of their own, only the bound below.
set drain_feedthrough_outputs {}
for {set bit 0} {$bit < 192} {incr bit} {
    lappend drain_feedthrough_outputs [get_ports "drain_out\[$bit\]"]
}
set feedthrough_outputs [get_ports {a_out[*] b_out[*] ctl_out[*] rst_out}]
set_output_delay {*}$outside -max 0 $feedthrough_outputs
set_output_delay {*}$outside -min 0 $feedthrough_outputs
set_output_delay {*}$outside -max 0 $drain_feedthrough_outputs
set_output_delay {*}$outside -min 0 $drain_feedthrough_outputs

# Scan chains run from tile to tile through the top, half a period each way.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max [expr {$period / 2.0}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {$period / 2.0}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# FEEDTHROUGHS
# Pass-throughs are true single-cycle paths between ports, bounded pin to
# pin so that a beat crosses a row of tiles in one cycle. The bound is
# between pins, so -ignore_clock_latency keeps the clock uncertainty out of
# it. The arrival at the output still counts the input delay and, after the
# tree, the reference register's late latency, so the bound adds both. The
# late latency is the mean's times the late derate. The flow loads two
# corners and names the slow one, which binds.
set latency [expr {1.05 * [mean_clock_arrival clk slow]}]

# Sign-off's reference register sits some 6 ps above the mean, and the flow
# reads the pass-through buffers up to 7 ps faster than sign-off, so the
# flow's repair works to a bound shorter by TILE_FEEDTHROUGH_MARGIN ps,
# which only the flow sets.
if {[info exists ::env(TILE_FEEDTHROUGH_MARGIN)]} {
    set latency [expr {$latency - $::env(TILE_FEEDTHROUGH_MARGIN)}]
}

foreach {from to arrival} [list \
    {a_in[*]} {a_out[*]} $t0_arrival \
    {b_in[*]} {b_out[*]} $t0_arrival \
    {ctl_in[*]} {ctl_out[*]} $t0_arrival \
    rst_in rst_out $t0_arrival \
] {
    # Pass-through of a T0 input, within the feedthrough budget pin to pin
    set_max_delay -ignore_clock_latency [expr {$arrival + $feedthrough + $latency}] \
        -from [get_ports $from] -to [get_ports $to]
}

# Pass-through of the drain chain, within the feedthrough budget pin to pin
set_max_delay -ignore_clock_latency [expr {$drain_arrival + $feedthrough + $latency}] \
    -from $drain_inputs -to $drain_feedthrough_outputs
