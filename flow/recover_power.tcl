# POWER RECOVERY BY SLACK
# Logic cells on paths with slack above the floor move one threshold up
# (SLVT to LVT, then LVT to RVT) and then one size down, in rounds that
# start with the cells of most slack. After each round the cells that now
# sit on a path under the floor at the slow corner, or under the hold floor
# at the fast corner, go back. Registers change threshold only. Clock gates
# and the clock tree keep their cells, since the tree is balanced as built.

# The flow sources its hooks inside a procedure, so the settings are global
set ::recover_floor $::env(RECOVER_SETUP_FLOOR)
set ::recover_hold_floor $::env(RECOVER_HOLD_FLOOR)
set ::recover_steps {100 50 25 12}
set ::recover_dont_use $::env(DONT_USE_CELLS)
set ::recover_keep [expr {[info exists ::env(RECOVER_KEEP)] ? $::env(RECOVER_KEEP) : ""}]

proc recover_dont_use {name} {
    foreach pattern $::recover_dont_use {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Cells that drive a clock net: the tree's buffers and the clock gates
proc recover_clock_insts {} {
    set insts {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                dict set insts [[$term getInst] getName] 1
            }
        }
    }
    return $insts
}

# Masters by function, threshold and drive
proc recover_master_table {} {
    global recover_sizes
    array unset recover_sizes
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp {^(.*?)x(\d+)(f?)_ASAP7_75t_(SL|L|R)$} $name -> base drive suffix vt]} {
                continue
            }
            if {[recover_dont_use $name]} {
                continue
            }
            lappend recover_sizes($base,$vt) [list $drive $suffix $name]
        }
    }
    foreach key [array names recover_sizes] {
        set recover_sizes($key) [lsort -integer -index 0 $recover_sizes($key)]
    }
}

proc recover_target {master kind} {
    global recover_sizes
    # Drives below 1 (xp33, xp5, xp67) change threshold only
    if {![regexp {^(.*?)x(p?\d+)(f?)_ASAP7_75t_(SL|L|R)$} $master -> base drive suffix vt]} {
        return ""
    }
    if {$kind eq "vt"} {
        set next [dict get {SL L L R R {}} $vt]
        if {$next eq ""} {
            return ""
        }
        set name ${base}x${drive}${suffix}_ASAP7_75t_$next
        set found [[ord::get_db] findMaster $name]
        if {$found eq "NULL" || [$found getWidth] != [[[ord::get_db] findMaster $master] getWidth]} {
            return ""
        }
        # Scan registers are barred from repair but placed by the flow
        if {[recover_dont_use $name] && !([string match SDF* $name] && [recover_dont_use $master])} {
            return ""
        }
        return $name
    }
    if {[regexp {^(SDF|DFF)} $master] || [string match p* $drive]} {
        return ""
    }
    # A lower drive is not always a narrower cell (XOR2x1 is wider than
    # XOR2x2), and a cell must fit where it stands
    set width [[[ord::get_db] findMaster $master] getWidth]
    set smaller ""
    foreach entry $recover_sizes($base,$vt) {
        lassign $entry size - name
        if {$size < $drive && [[[ord::get_db] findMaster $name] getWidth] <= $width} {
            set smaller $name
        }
    }
    return $smaller
}

proc recover_candidate {inst clock_insts} {
    if {[$inst isDoNotTouch] || [dict exists $clock_insts [$inst getName]]} {
        return 0
    }
    foreach pattern $::recover_keep {
        if {[string match $pattern [$inst getName]]} {
            return 0
        }
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    return [expr {![regexp {^(ICG|DHL|DLL|TIE|TAP|FILL|DECAP)} [$master getName]]}]
}

proc recover_pin_slack {inst corner_kind} {
    set worst 1e9
    foreach term [$inst getITerms] {
        if {[$term getSigType] ne "SIGNAL" || [$term getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
        set slack [get_property $pin $corner_kind]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc recover_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# One kind of move in rounds of falling slack. Slacks are read before any
# cell of a round changes, since each change sends the timer back to work.
proc recover_pass {kind} {
    global recover_floor recover_hold_floor recover_steps
    set block [ord::get_db_block]
    set clock_insts [recover_clock_insts]
    set setup_floor $recover_floor
    set hold_floor $recover_hold_floor
    set electrical [recover_violations]
    set kept 0
    foreach step $recover_steps {
        set changed {}
        foreach inst [$block getInsts] {
            if {![recover_candidate $inst $clock_insts]} {
                continue
            }
            set old [[$inst getMaster] getName]
            set target [recover_target $old $kind]
            if {$target ne "" && [recover_pin_slack $inst slack_max] >= $setup_floor + $step} {
                lappend changed [list $inst $old $target]
            }
        }
        foreach entry $changed {
            lassign $entry inst old target
            replace_cell [$inst getName] $target
        }

        # Take back the moves that left a path under a floor
        while {[llength $changed] > 0} {
            set electrical_worse [expr {[recover_violations] > $electrical}]
            set remaining {}
            set undo {}
            foreach entry $changed {
                lassign $entry inst old
                if {[recover_pin_slack $inst slack_max] < $setup_floor
                    || [recover_pin_slack $inst slack_min] < $hold_floor
                    || ($electrical_worse && $kind eq "size")} {
                    lappend undo $entry
                } else {
                    lappend remaining $entry
                }
            }
            if {[llength $undo] == 0 && $electrical_worse} {
                set undo $changed
                set remaining {}
            }
            if {[llength $undo] == 0} {
                break
            }
            foreach entry $undo {
                lassign $entry inst old
                replace_cell [$inst getName] $old
            }
            set changed $remaining
        }
        incr kept [llength $changed]
        utl::info FLW 960 [format "Power recovery, %s, slack above %+.1f ps: %d cells changed, worst setup %+.1f ps, hold %+.1f ps." \
            $kind [expr {$setup_floor + $step}] [llength $changed] [sta::worst_slack -max] [sta::worst_slack -min]]
    }
    return $kept
}

# RECOVERY
estimate_parasitics -global_routing
global_route -start_incremental
recover_master_table
foreach kind {vt vt size} {
    recover_pass $kind
}

# HOLD AT FF
# Ends that met hold only narrowly before the recovery are padded again to
# the flow's margin. The top leaves this to its repair on the routed layout.
if {$::env(RECOVER_HOLD_REPAIR)} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    detailed_placement
}
global_route -end_incremental
utl::info FLW 961 [format "After power recovery: worst setup %+.1f ps, hold %+.1f ps." \
    [sta::worst_slack -max] [sta::worst_slack -min]]
