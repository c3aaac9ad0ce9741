# DEF TO VERILOG
# Physical-only cells carry no signal pins and are left out of the netlist.
foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
}
read_def $::env(SCAN_DEF)

set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        lappend physical [[$inst getMaster] getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(SCAN_VERILOG)
