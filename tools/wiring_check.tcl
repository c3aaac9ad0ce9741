# Wiring check of a routed design: opens, dead ends, rings and joints by
# metal alone, with the place-and-route tool's own command. Sourced by
# flow/spare_trial.tcl; wiring_faults returns the count of faults.
proc wiring_faults {} {
    check_wiring
}
