foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
source $::env(CHECK_SET_RC)

# The clock net of a level without a tree is estimated like any other net.
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
write_verilog $::env(CHECK_NETLIST)
