# SPARE REACH TRIAL
# Works on a copy of a routed database and saves nothing. In each group
# every gate's output takes one tied input of the next gate, and the last
# one the first register's D, so that every spare output pin gets a wire.
# The tie nets already reach every spare input. One group also takes its
# second register through its clock gate, which must then be timed.

foreach lib $::env(TRIAL_LIBS) {
    read_liberty $lib
}
read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
set report [open $::env(TRIAL_REPORT) w]

set_routing_layers -signal $::env(TRIAL_LAYERS)
global_route -start_incremental

set touched {}
set new_nets {}
set taken {}
set groups [lsort -unique [lmap inst [get_cells spare_g*] {
    regsub {^(spare_g\d+)_.*} [get_full_name $inst] {\1}
}]]
foreach group $groups {
    set gates {}
    # Spares that a metal-only change has already taken are left out.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match ${group}_* $name] || [regexp {_(tie|reg|gate)_\d+$|_tie_high$} $name]} {
            continue
        }
        set free 1
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && ![string match ${group}_tie_* [[$term getNet] getName]]} {
                set free 0
            }
        }
        if {$free} {
            lappend gates $inst
        } else {
            lappend taken $name
        }
    }
    set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
    lappend gates [$block findInst ${group}_reg_0]
    for {set k 0} {$k < [llength $gates] - 1} {incr k} {
        set driver [lindex $gates $k]
        set load [lindex $gates [expr {$k + 1}]]
        set output ""
        foreach term [$driver getITerms] {
            if {[$term isOutputSignal]} {
                set output $term
            }
        }
        set input ""
        foreach term [$load getITerms] {
            if {[$term isInputSignal] && [string match ${group}_tie_* [[$term getNet] getName]]} {
                set input $term
                break
            }
        }
        if {$output eq "" || $input eq ""} {
            puts $report "FAIL [$driver getName] to [$load getName]: no free output or tied input"
            continue
        }
        foreach inst [list $driver $load] {
            $inst setDoNotTouch 0
        }
        set tie_net [$input getNet]
        $tie_net setDoNotTouch 0
        $input disconnect
        set net [odb::dbNet_create $block trial_[$driver getName]]
        $output connect $net
        $input connect $net
        lappend new_nets $net
        lappend touched $tie_net
    }
}

# REGISTER THROUGH ITS GATE
# The first group whose gate is still tied off takes its second register:
# the gate's enable moves to the tie-high net and D samples the nearest
# working register.
set taken_register ""
foreach group $groups {
    set gate [$block findInst ${group}_gate_0]
    set tie_high [$block findInst ${group}_tie_high]
    set register [$block findInst ${group}_reg_1]
    if {$gate eq "NULL" || $tie_high eq "NULL" || $register eq "NULL"} {
        continue
    }
    set enable [$gate findITerm ENA]
    set data [$register findITerm D]
    if {![regexp {_tie_\d+_net$} [[$enable getNet] getName]] || ![regexp {_tie_\d+_net$} [[$data getNet] getName]]} {
        continue
    }
    set box [$register getBBox]
    set best ""
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set other [$inst getBBox]
        set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $output
            set best_distance $distance
            set source [$inst getName]
        }
    }
    set high [[$tie_high findITerm H] getNet]
    set low [$enable getNet]
    set tie_net [$data getNet]
    foreach object [list $gate $register $high $low $tie_net] {
        $object setDoNotTouch 0
    }
    $enable disconnect
    $enable connect $high
    $data disconnect
    $data connect $best
    lappend touched $high $low $tie_net $best
    set taken_register [$register getName]
    puts $report "[$register getName] takes D from $source/QN, [$gate getName]/ENA moves to [$high getName]"
    break
}
if {$taken_register eq ""} {
    puts $report "FAIL no group has a gate and a register still tied off"
}

foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# The router ends each pass with a check of the whole layout. On the top,
# port nets near the die's edge that it took up on the way come out open
# there (about 200 after the first pass), though no edit touched them; the
# flow's own hold repair met the same and took those edits back. Each pass
# therefore destroys the wires of every net that the check names, and of
# every signal net of the cells within 3 um of a violation, and routes them
# again, up to twelve passes. With the named nets alone, the top of run 038
# swung between 26 and 86 open port pins on M1 in the row along the north
# edge for 20 passes.
proc nets_near {text margin} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set boxes {}
    foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $text] {
        lappend boxes [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
            expr {round($value * $unit)}
        }]
    }
    set found {}
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$cell xMax] >= $x0 && [$cell xMin] <= $x1 && [$cell yMax] >= $y0 && [$cell yMin] <= $y1} {
                foreach term [$inst getITerms] {
                    set net [$term getNet]
                    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                        lappend found $net
                    }
                }
                break
            }
        }
    }
    lsort -unique $found
}

set top_layer [lindex [split $::env(TRIAL_LAYERS) -] 1]
set passes {}
set passes_most 12
set near 3.0
for {set pass 1} {$pass <= $passes_most} {incr pass} {
    detailed_route -output_drc $::env(TRIAL_DRC) -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 0
    set file [open $::env(TRIAL_DRC)]
    set text [read $file]
    close $file
    set named [lsort -unique [regexp -all -inline {net:[^\s]+} $text]]
    lappend passes "[regexp -all -line {^violation type} $text] on [llength $named] nets"
    if {[llength $named] == 0 || $pass == $passes_most} {
        break
    }
    set nets [nets_near $text $near]
    foreach name $named {
        set net [$block findNet [string range $name 4 end]]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    global_route -start_incremental
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
}

# A change that the passes do not close is routed again whole: every
# signal net loses its wires and the router starts from the guides. The
# base layers stay as they are, so the change is still metal-only.
if {[llength $named] != 0} {
    global_route -start_incremental
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(TRIAL_DRC) -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 0
    set file [open $::env(TRIAL_DRC)]
    set text [read $file]
    close $file
    lappend passes "whole: [regexp -all -line {^violation type} $text] on [llength [lsort -unique [regexp -all -inline {net:[^\s]+} $text]]] nets"
}
puts $report "router passes: [join $passes {, }]"
source $::env(TRIAL_WIRING_CHECK)
set wiring_faults [wiring_faults]
drt::check_drc -output_file $::env(TRIAL_DRC).check
set unrouted 0
foreach net [concat $new_nets [lsort -unique $touched]] {
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        puts $report "FAIL [$net getName] has no wire"
    }
}
set violations 0
foreach file [list $::env(TRIAL_DRC) $::env(TRIAL_DRC).check] {
    if {![file exists $file]} {
        puts $report "FAIL no violation report $file"
        incr violations
        continue
    }
    set stream [open $file]
    incr violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
}

# CAPTURE THROUGH THE GATE
# The taken register must have a setup check in functional mode with the
# clock propagated through its gate. The constraints hold every spare
# gate's enable at 1, so that case is taken off the taken gate, whose
# enable must now be high by its own wiring. A timer that leaves the
# register unclocked fails the trial.
read_sdc $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
source $::env(TRIAL_SET_RC)
estimate_parasitics -placement
set captured 0
if {$taken_register ne ""} {
    set group [regsub {_reg_1$} $taken_register {}]
    catch {unset_case_analysis [get_pins ${group}_gate_0/ENA]}
    set pin [get_pins $taken_register/D]
    sta::redirect_string_begin
    report_checks -path_delay max -to $pin -format full_clock_expanded -fields {slew cap} -digits 1
    set path [sta::redirect_string_end]
    puts $report $path
    set slacks [lmap path_end [find_timing_paths -to $pin -path_delay max] {get_property $path_end slack}]
    set through [regexp "${group}_gate_0/GCLK" $path]
    if {[llength $slacks] == 0 || !$through} {
        puts $report "FAIL $taken_register/D has no setup check clocked through ${group}_gate_0"
    } elseif {[lindex $slacks 0] < 0} {
        puts $report [format "FAIL %s/D misses setup by %.1f ps" $taken_register [expr {-[lindex $slacks 0]}]]
    } else {
        set captured 1
        puts $report [format "%s/D setup slack %.1f ps, clock through %s_gate_0/GCLK" $taken_register [lindex $slacks 0] $group]
    }
}

puts $report "groups [llength $groups], spares already used [llength $taken]"
puts $report "new nets [llength $new_nets], old nets rerouted [llength [lsort -unique $touched]]"
puts $report "unrouted $unrouted"
puts $report "router violations $violations (last pass and check_drc), wiring faults $wiring_faults"
set verdict [expr {$unrouted == 0 && $violations == 0 && $wiring_faults == 0 && [llength $new_nets] > 0 && $captured ? "SPARE TRIAL PASS" : "SPARE TRIAL FAIL"}]
puts $report $verdict
close $report
puts $verdict
if {$verdict ne "SPARE TRIAL PASS"} {
    exit 1
}
