set check_name "flat endpoints"
source [file join [file dirname [info script]] flat_design.tcl]
source [file join [file dirname [info script]] endpoint_slacks.tcl]

puts "$check_corner $::env(FLAT_DELAY) endpoints [write_endpoint_slacks $::env(FLAT_SLACKS) $::env(FLAT_DELAY)]"
