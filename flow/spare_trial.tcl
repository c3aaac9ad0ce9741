# SPARE REACH TRIAL
# Works on a copy of a routed database and saves nothing. In each group
# every gate's output takes one tied input of the next gate, and the last
# one the first register's D, so that every spare output pin gets a wire.
# The tie nets already reach every spare input.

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
        if {![string match ${group}_* $name] || [regexp {_(tie|reg)_\d+$} $name]} {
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
# therefore destroys the wires of every net that the check names and routes
# them again, up to eight passes.
set top_layer [lindex [split $::env(TRIAL_LAYERS) -] 1]
set passes {}
for {set pass 1} {$pass <= 8} {incr pass} {
    detailed_route -output_drc $::env(TRIAL_DRC) -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 0
    set file [open $::env(TRIAL_DRC)]
    set text [read $file]
    close $file
    set named [lsort -unique [regexp -all -inline {net:[^\s]+} $text]]
    lappend passes "[regexp -all -line {^violation type} $text] on [llength $named] nets"
    if {[llength $named] == 0} {
        break
    }
    global_route -start_incremental
    foreach name $named {
        set net [$block findNet [string range $name 4 end]]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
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
puts $report "groups [llength $groups], spares already used [llength $taken]"
puts $report "new nets [llength $new_nets], tie nets rerouted [llength [lsort -unique $touched]]"
puts $report "unrouted $unrouted"
puts $report "router violations $violations (last pass and check_drc), wiring faults $wiring_faults"
set verdict [expr {$unrouted == 0 && $violations == 0 && $wiring_faults == 0 && [llength $new_nets] > 0 ? "SPARE TRIAL PASS" : "SPARE TRIAL FAIL"}]
puts $report $verdict
close $report
puts $verdict
if {$verdict ne "SPARE TRIAL PASS"} {
    exit 1
}
