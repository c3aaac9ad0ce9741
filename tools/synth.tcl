set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# LVT comes first, so it sets the units and is taken wherever SLVT buys nothing.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# SLVT cells are priced up by their leakage, to keep their share under 25%.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# DESIGN RULES
# Registers pair one to one with the RTL and keep its polarity, so that the
# equivalence check and the scan swap see every flop of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# SOURCES
# A hardened block below the top stays an instance of its own module.
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist $out/$top.v
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_results
