# METAL-ONLY PATCH
# Rewires spare cells of the routed base to the change that PATCH_CHANGE
# describes and routes the touched nets again. No cell is added, removed,
# moved or resized, so the base layers stay as they were.

read_db $::env(PATCH_DB)
set block [ord::get_db_block]
set report [open $::env(PATCH_REPORT) w]
set faults 0
set touched {}
set used {}

proc fault {text} {
    puts $::report "FAIL $text"
    incr ::faults
}

proc touch {net} {
    lappend ::touched $net
}

# LOOK-UP
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc pin_net {name pin {master ""}} {
    set inst [find_inst $name]
    if {$master ne "" && ![string match $master [[$inst getMaster] getName]]} {
        error "$name is [[$inst getMaster] getName], not $master"
    }
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "$name/$pin is not connected"
    }
    return [$term getNet]
}

# driver: the first cell behind the register's D pin that is not a buffer
proc driver {register} {
    set net [[[find_inst $register] findITerm D] getNet]
    while 1 {
        set source ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set source [$term getInst]
            }
        }
        if {$source eq ""} {
            error "nothing drives [$net getName]"
        }
        if {![string match BUF* [[$source getMaster] getName]]} {
            return [$source getName]
        }
        set net [[$source findITerm A] getNet]
    }
}

# port_net: the net behind the input buffer of a port
proc port_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
        error "$port does not feed one buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        error "$port does not feed one buffer"
    }
    return [[$buffer findITerm Y] getNet]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FAN-IN CONE
# Combinational cells behind the D pins of the named registers, up to the
# registers and ports that feed them.
proc cone {names} {
    set cells [dict create]
    set queue {}
    foreach name $names {
        lappend queue [[[find_inst $name] findITerm D] getNet]
    }
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                continue
            }
            dict set cells [$inst getName] 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
    return $cells
}

# SPARE CHOICE
# Each function takes the nearest group, by the centre of its spare
# register, that still has every kind the function asks for.
proc spare_groups {} {
    set groups {}
    foreach inst [$::block getInsts] {
        if {[regexp {^(spare_g\d+)_reg_0$} [$inst getName] -> group]} {
            lappend groups $group [centre $inst]
        }
    }
    return $groups
}

proc free_spare {group kind} {
    for {set k 0} {$k < 4} {incr k} {
        set name ${group}_${kind}_$k
        set inst [$::block findInst $name]
        if {$inst ne "NULL" && [lsearch $::used $name] < 0} {
            return $inst
        }
    }
    return ""
}

proc choose_group {near kinds} {
    lassign [centre [find_inst $near]] x y
    set best ""
    set best_distance 0
    foreach {group place} [spare_groups] {
        set needed [dict create]
        foreach kind $kinds {
            dict incr needed $kind
        }
        set enough 1
        dict for {kind count} $needed {
            for {set k 0; set free 0} {$k < 4} {incr k} {
                set name ${group}_${kind}_$k
                if {[$::block findInst $name] ne "NULL" && [lsearch $::used $name] < 0} {
                    incr free
                }
            }
            if {$free < $count} {
                set enough 0
            }
        }
        if {!$enough} {
            continue
        }
        lassign $place gx gy
        set distance [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $group
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no group near $near has [join $kinds {, }]"
    }
    puts $::report [format "group %s for %s, %.1f um away" $best $near [expr {$best_distance / 1000.0}]]
    return $best
}

# EDITS
# gate: a spare of the given kind in the group becomes the named function.
# Each input leaves its tie net for the net given (a net object, or the
# name of a function already built); the output drives a new net.
proc gate {group kind function inputs} {
    set inst [free_spare $group $kind]
    if {$inst eq ""} {
        error "$group has no free $kind"
    }
    lappend ::used [$inst getName]
    $inst setDoNotTouch 0
    set output_net [odb::dbNet_create $::block patch_$function]
    touch $output_net
    set line "[$inst getName] ([[$inst getMaster] getName]) becomes $function:"
    foreach {pin source} $inputs {
        if {![string match "*_p_odb__dbNet" $source]} {
            set source [$::block findNet patch_$source]
        }
        set term [$inst findITerm $pin]
        set tie [$term getNet]
        if {$tie eq "NULL" || ![string match spare_g*_tie_*_net [$tie getName]]} {
            error "[$inst getName]/$pin is not on a tie net"
        }
        $tie setDoNotTouch 0
        $term disconnect
        $term connect $source
        touch $tie
        touch $source
        append line " $pin=[$source getName]"
    }
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            $term connect $output_net
            append line " [[$term getMTerm] getName]=patch_$function"
        }
    }
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL" && [string match spare_g*_tie_*_net [[$term getNet] getName]]} {
            fault "[$inst getName]/[[$term getMTerm] getName] is still tied"
        }
    }
    $inst setDoNotTouch 1
    puts $::report $line
    return $output_net
}

# move: the loads of net that lie in the fan-in cone of the registers
# named in into, but not in that of those named in keep, take the
# function's net instead.
proc move {net function into keep} {
    set target [$::block findNet patch_$function]
    set wanted [cone $into]
    set kept [cone $keep]
    set moved 0
    foreach term [$net getITerms] {
        set name [[$term getInst] getName]
        if {[$term isInputSignal] && [dict exists $wanted $name] && ![dict exists $kept $name]} {
            set pin [[$term getMTerm] getName]
            $term disconnect
            $term connect $target
            puts $::report "$name/$pin moves from [$net getName] to patch_$function"
            incr moved
        }
    }
    if {$moved == 0} {
        error "no load of [$net getName] moved to patch_$function"
    }
    touch $net
}

# drive: the register's D pin takes the function's net. The net it leaves
# must already feed the function.
proc drive {register function} {
    set term [[find_inst $register] findITerm D]
    set old [$term getNet]
    $term disconnect
    $term connect [$::block findNet patch_$function]
    puts $::report "$register/D moves from [$old getName] to patch_$function"
    touch $old
}

# CHANGED REGISTERS
# Their cones as in the base, for the report.
set stream [open $::env(PATCH_POINTS)]
set changed [regsub -all {\\} [string trim [read $stream]] {}]
close $stream
if {[llength $changed] == 0} {
    fault "no changed register listed"
}
foreach register $changed {
    set cells [dict keys [cone [list $register]]]
    puts $report "cone of $register: [llength $cells] cells"
}

# CHANGE
source $::env(PATCH_CHANGE)

# Every changed register must now see a used spare, and every used spare
# must reach a changed register.
set reached [dict create]
foreach register $changed {
    set cells [cone [list $register]]
    set seen 0
    foreach spare $used {
        if {[dict exists $cells $spare]} {
            dict set reached $spare 1
            set seen 1
        }
    }
    if {!$seen} {
        fault "no patch gate reaches $register"
    }
}
foreach spare $used {
    if {![dict exists $reached $spare]} {
        fault "$spare reaches no changed register"
    }
}

set touched [lsort -unique $touched]
puts $report "spares used [llength $used]: [join $used {, }]"
puts $report "nets touched [llength $touched]: [join [lmap net $touched {$net getName}] {, }]"

# ROUTING
# The touched nets lose their wires and are routed again. As in the spare
# trial, the router's check at the end of a pass can open port nets near
# the die's edge that no edit touched: each further pass destroys the wires
# of every net that the check names and routes them again.
set_routing_layers -signal $::env(PATCH_LAYERS) -clock M6-M7
global_route -start_incremental
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

set top_layer [lindex [split $::env(PATCH_LAYERS) -] 1]
set passes {}
for {set pass 1} {$pass <= 8} {incr pass} {
    detailed_route -output_drc $::env(PATCH_DRC) -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 0
    set file [open $::env(PATCH_DRC)]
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

# CHECKS
source $::env(PATCH_WIRING_CHECK)
set wiring [wiring_faults]
drt::check_drc -output_file $::env(PATCH_DRC).check
foreach net $touched {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        fault "[$net getName] has no wire"
    }
}
set violations 0
foreach file [list $::env(PATCH_DRC) $::env(PATCH_DRC).check] {
    if {![file exists $file]} {
        fault "no violation report $file"
        continue
    }
    set stream [open $file]
    incr violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
}
puts $report "router violations $violations (last pass and check), wiring faults $wiring"
set verdict [expr {$faults == 0 && $violations == 0 && $wiring == 0 && [llength $used] > 0 ? "PATCH PASS" : "PATCH FAIL"}]
puts $report $verdict
close $report
puts $verdict
if {$verdict ne "PATCH PASS"} {
    exit 1
}
write_db $::env(PATCH_OUT)
