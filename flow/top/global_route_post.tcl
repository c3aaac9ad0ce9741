source [file join [file dirname [info script]] .. recover_power.tcl]
