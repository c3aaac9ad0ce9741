# SPARE CELL CHECK
# Registers and clock gates get dont_touch only once the tree is built, so
# at placement (SPARES_STAGE = placed) their flag is not judged.

read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set expected_groups $::env(SPARES_GROUPS)
set stage $::env(SPARES_STAGE)
set report [open $::env(SPARES_REPORT) w]
set failures 0

proc fail {text} {
    global failures report
    incr failures
    if {$failures <= 20} {
        puts $report "FAIL $text"
        puts "FAIL $text"
    }
}

set mix {nand2 2 nor2 2 and2 1 or2 1 inv 2 aoi21 1 oai21 1 aoi22 1 oai22 1 ao22 1 xor2 1 buf 1 gate 1 reg 2 tie 2 tie_high 1}
# The driver of a net through buffers and inverters: returns {kind name},
# kind being port, register, tie, tie_high, other or none.
proc source_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return {none {}}
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list port [$port getName]]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return {none {}}
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list register [$driver getName]]
        }
        if {[string match TIELO* $master]} {
            return [list tie [$driver getName]]
        }
        if {[string match TIEHI* $master]} {
            return [list tie_high [$driver getName]]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return [list other [$driver getName]]
        }
        set net [[$driver findITerm A] getNet]
    }
    return {none {}}
}

# The loads of a net through buffers: a list of {kind name}, kind being
# scan_in (a register's SI), port, or other.
proc loads_of {net} {
    set loads {}
    if {$net eq "NULL"} {
        return $loads
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
            lappend loads [list port [$port getName]]
        }
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        set pin [[$term getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend loads [list scan_in [$inst getName]]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend loads {*}[loads_of [[$inst findITerm Y] getNet]]
        } else {
            lappend loads [list other [$inst getName]/$pin]
        }
    }
    return $loads
}

# GROUPS
array set found {}
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {[regexp {^spare_g(\d+)_tie_high$} $name -> group]} {
        set kind tie_high
    } elseif {![regexp {^spare_g(\d+)_([a-z0-9]+)_(\d+)$} $name -> group kind k]} {
        fail "$name does not follow the names spare_gNN_<kind>_<k>"
        continue
    }
    lappend found($group,$kind) $inst
    incr spare_count
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {![$inst isFixed]} {
        fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {![$inst isDoNotTouch] && ($kind ni {reg gate} || $stage ne "placed")} {
        fail "$name is not dont_touch"
    }
}

set groups [lsort -unique [lmap key [array names found] {lindex [split $key ,] 0}]]
if {[llength $groups] != $expected_groups} {
    fail "[llength $groups] spare groups, the plan has $expected_groups"
}
foreach group $groups {
    foreach {kind count} $mix {
        set have [expr {[info exists found($group,$kind)] ? [llength $found($group,$kind)] : 0}]
        if {$have != $count} {
            fail "group $group has $have $kind, the plan has $count"
        }
    }
}

# CONNECTIONS
set clock_port clk
set free [dict create]
set used [dict create]
set registers 0
set on_chain 0
foreach key [array names found] {
    lassign [split $key ,] group kind
    foreach inst $found($key) {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$kind eq "tie"} {
            if {![string match TIELO* $master]} {
                fail "$name is $master, not a tie-low cell"
            }
            continue
        }
        if {$kind eq "tie_high"} {
            if {![string match TIEHI* $master]} {
                fail "$name is $master, not a tie-high cell"
            }
            continue
        }
        if {$kind eq "gate"} {
            if {![string match ICG* $master]} {
                fail "$name is $master, not a clock gate"
                continue
            }
            lassign [source_of [[$inst findITerm CLK] getNet]] source driver
            if {$source ne "port" || $driver ne $clock_port} {
                fail "$name/CLK is not clocked from $clock_port through buffers ($source $driver)"
            }
            lassign [source_of [[$inst findITerm SE] getNet]] source driver
            if {$source ne "port" || $driver ne "scan_en"} {
                fail "$name/SE is not on scan_en ($source $driver)"
            }
            set loads [lsort [lmap load [loads_of [[$inst findITerm GCLK] getNet]] {lindex $load 1}]]
            if {$loads ne [list spare_g${group}_reg_0/CLK spare_g${group}_reg_1/CLK]} {
                fail "$name/GCLK drives [join $loads {, }], not the clock pins of its two registers"
            }
            continue
        }
        if {$kind eq "reg"} {
            incr registers
            if {![string match SDFH* $master]} {
                fail "$name is $master, not the design's scan register"
                continue
            }
            lassign [source_of [[$inst findITerm D] getNet]] source driver
            if {$source eq "tie" && [string match spare_g${group}_tie_* $driver]} {
                dict lappend free $group $name
            } else {
                dict lappend used $group $name
            }
            lassign [source_of [[$inst findITerm CLK] getNet]] source driver
            if {$source ne "other" || $driver ne "spare_g${group}_gate_0"} {
                fail "$name/CLK is not on its group's clock gate ($source $driver)"
            }
            lassign [source_of [[$inst findITerm SE] getNet]] source driver
            if {$source ne "port" || $driver ne "scan_en"} {
                fail "$name/SE is not on scan_en ($source $driver)"
            }
            lassign [source_of [[$inst findITerm SI] getNet]] source driver
            set chained [expr {$source eq "register" || ($source eq "port" && [string match scan_in* $driver])}]
            set loads [loads_of [[$inst findITerm QN] getNet]]
            set next 0
            foreach load $loads {
                if {[lindex $load 0] eq "scan_in" || ([lindex $load 0] eq "port" && [string match scan_out* [lindex $load 1]])} {
                    incr next
                }
            }
            if {!$chained || $next != 1} {
                fail "$name is not on a scan chain (SI from $source $driver, QN to [llength $loads] loads)"
            } else {
                incr on_chain
            }
            continue
        }
        # A free gate has every input on its group's tie net and no load, a
        # used one no input on a tie net and a load.
        set inputs 0
        set tied 0
        set loaded 0
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                incr inputs
                lassign [source_of [$term getNet]] source driver
                if {$source eq "tie" && [string match spare_g${group}_tie_* $driver]} {
                    incr tied
                }
            } elseif {[$term isOutputSignal]} {
                set net [$term getNet]
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    set loaded 1
                }
            }
        }
        if {$tied == $inputs && !$loaded} {
            dict lappend free $group $name
        } elseif {$tied == 0 && $loaded} {
            dict lappend used $group $name
        } else {
            fail "$name is neither free nor used ($tied of $inputs inputs tied, [expr {$loaded ? "" : "no "}]load)"
        }
    }
}

# CLOCK GATE ENABLES
# A free group holds its gate's enable on one of its tie-low nets. A change
# that takes a register moves the enable to the group's tie-high net, which
# drives nothing else.
foreach group $groups {
    set gate [$block findInst spare_g${group}_gate_0]
    set tie_high [$block findInst spare_g${group}_tie_high]
    if {$gate eq "NULL" || $tie_high eq "NULL" || [$gate findITerm ENA] eq "NULL"} {
        continue
    }
    set enable [[$gate findITerm ENA] getNet]
    lassign [source_of $enable] source driver
    set group_used [expr {[dict exists $used $group] && [llength [lsearch -all -inline [dict get $used $group] *_reg_*]]}]
    if {$group_used && ($source ne "tie_high" || $driver ne "spare_g${group}_tie_high")} {
        fail "spare_g${group}_gate_0/ENA is on $source $driver, but a register of its group is used"
    } elseif {!$group_used && ($source ne "tie" || ![string match spare_g${group}_tie_* $driver])} {
        fail "spare_g${group}_gate_0/ENA is not on a tie-low net of its group ($source $driver)"
    }
    set high_loads [lmap load [loads_of [[$tie_high findITerm H] getNet]] {lindex $load 1}]
    set others [lsearch -all -inline -not -exact $high_loads spare_g${group}_gate_0/ENA]
    if {[llength $others] || (!$group_used && [llength $high_loads])} {
        fail "spare_g${group}_tie_high drives [join $high_loads {, }]"
    }
}

# USED AND FREE
# The spares that a metal-only patch took, as its report lists them
# (SPARES_USED); with none named, every spare must be free.
set expected {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set stream [open $::env(SPARES_USED)]
    set text [read $stream]
    close $stream
    if {![regexp -line {^spares used \d+: (.*)$} $text -> names]} {
        fail "no list of used spares in $::env(SPARES_USED)"
    }
    set expected [lsort [split [string map {", " " "} $names] " "]]
}
set found_used [lsort [concat {*}[dict values $used]]]
if {$found_used ne $expected} {
    fail "used spares [join $found_used {, }] differ from the patch's [join $expected {, }]"
}
foreach group $groups {
    set group_used [expr {[dict exists $used $group] ? [llength [dict get $used $group]] : 0}]
    set group_free [expr {[dict exists $free $group] ? [llength [dict get $free $group]] : 0}]
    puts $report [format "group %s used %d free %d%s" $group $group_used $group_free \
        [expr {$group_used ? " ([join [dict get $used $group] {, }])" : ""}]]
}

# FIGURES
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cell_area 0.0
set cell_count 0
set tap_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr tap_count
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set core_area [expr {$core_area - $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
}

puts $report [format "spare_groups %d" [llength $groups]]
puts $report [format "spares_used %d, free %d" [llength $found_used] [expr {$spare_count - [llength $found_used]}]]
set logic_count [expr {$cell_count - $tap_count}]
puts $report [format "spare_cells %d of %d cells without tap cells (%.2f%%)" $spare_count $logic_count \
    [expr {$logic_count ? 100.0 * $spare_count / $logic_count : 0}]]
puts $report [format "spare_registers %d, on scan chains %d" $registers $on_chain]
puts $report [format "spare_area_um2 %.1f" $spare_area]
puts $report [format "utilization_pct %.2f with spares, %.2f without (cells, tap cells included, over the core less the macros)" \
    [expr {100.0 * $cell_area / $core_area}] [expr {100.0 * ($cell_area - $spare_area) / $core_area}]]
set verdict [expr {$failures ? "SPARES FAIL ($failures findings)" : "SPARES PASS"}]
puts $report $verdict
close $report
puts $verdict
if {$failures} {
    exit 1
}
