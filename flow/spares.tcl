# SPARE CELLS
# Registers and clock gates are not dont_touch here: the tree builder
# refuses to connect a dont_touch cell, so cts_post.tcl sets it once the
# tree is built.

set ::spare_vt $::env(SPARE_VT)

# AO22 with one inverter makes the multiplexer that the library lacks.
set ::spare_mix [list \
    nand2 NAND2x1 2 \
    nor2 NOR2x1 2 \
    and2 AND2x2 1 \
    or2 OR2x2 1 \
    inv INVx2 2 \
    aoi21 AOI21x1 1 \
    oai21 OAI21x1 1 \
    aoi22 AOI22x1 1 \
    oai22 OAI22x1 1 \
    ao22 AO22x1 1 \
    xor2 XOR2x2 1 \
    buf BUFx8 1 \
    gate ICGx1 1 \
    reg SDFHx1 2]

# Row occupancy
proc spare_occupancy {} {
    global spare_busy spare_rows
    set block [ord::get_db_block]
    array unset spare_busy
    set spare_rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend spare_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    foreach inst [$block getInsts] {
        if {![$inst isFixed] && ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        spare_mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

proc spare_mark {x0 y0 x1 y1} {
    global spare_busy spare_rows
    foreach row $spare_rows {
        lassign $row ry0 ry1
        if {$ry0 < $y1 && $y0 < $ry1} {
            lappend spare_busy($ry0) [list $x0 $x1]
        }
    }
}

proc spare_free {row_y x0 x1} {
    global spare_busy
    if {![info exists spare_busy($row_y)]} {
        return 1
    }
    foreach span $spare_busy($row_y) {
        lassign $span a b
        if {$a < $x1 && $x0 < $b} {
            return 0
        }
    }
    return 1
}

# Boxes that spares keep out of (fences of other logic, channels), in dbu
proc spare_keep_out {boxes} {
    global spare_keep_out
    set spare_keep_out $boxes
}
set ::spare_keep_out {}

proc spare_allowed {x0 y0 x1 y1} {
    global spare_keep_out
    foreach box $spare_keep_out {
        lassign $box a0 b0 a1 b1
        if {$a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1} {
            return 0
        }
    }
    return 1
}

# Nearest free site
proc spare_site {x y width} {
    global spare_rows
    set best {}
    set best_cost {}
    foreach row $spare_rows {
        lassign $row ry0 ry1 rx0 rx1 site orient
        set dy [expr {abs(($ry0 + $ry1) / 2.0 - $y)}]
        if {$dy > 6000} {
            continue
        }
        set start [expr {$rx0 + round(double($x - $rx0) / $site) * $site}]
        for {set step 0} {$step < 400} {incr step} {
            foreach sx [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$sx < $rx0 || $sx + $width > $rx1} {
                    continue
                }
                set cost [expr {abs($sx - $x) + 2 * $dy}]
                if {$best_cost ne "" && $cost >= $best_cost} {
                    continue
                }
                if {[spare_free $ry0 $sx [expr {$sx + $width}]] && [spare_allowed $sx $ry0 [expr {$sx + $width}] $ry1]} {
                    set best [list $sx $ry0 $orient]
                    set best_cost $cost
                }
            }
            if {$best_cost ne "" && $step * $site > $best_cost} {
                break
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 950 "No free site for a spare cell near [expr {$x / 1000.0}] [expr {$y / 1000.0}]."
    }
    return $best
}

proc spare_place {inst x y group} {
    set master [$inst getMaster]
    lassign [spare_site $x $y [$master getWidth]] sx sy orient
    $inst setOrient $orient
    $inst setLocation $sx $sy
    $inst setPlacementStatus FIRM
    spare_mark $sx $sy [expr {$sx + [$master getWidth]}] [expr {$sy + [$master getHeight]}]
    if {$group ne ""} {
        $group addInst $inst
    }
}

# Gates, tie cells and tie nets become dont_touch once every pin is joined,
# supplies included: the database refuses to join a pin of a dont_touch
# cell or net.
proc spare_hold {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && ![regexp {_(reg|gate)_\d+$} [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[string match spare_*_tie_*_net [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
}

# One group round (x, y) in um
proc spare_group {index x y {group ""}} {
    global spare_mix spare_vt spare_report
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set prefix [format "spare_g%02d" $index]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set clock [[$block findBTerm clk] getNet]
    set scan_enable [[$block findBTerm scan_en] getNet]

    set ties {}
    foreach k {0 1} {
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$spare_vt] ${prefix}_tie_$k]
        set net [odb::dbNet_create $block ${prefix}_tie_${k}_net]
        [$tie findITerm L] connect $net
        lappend ties $tie $net
    }

    # A change that takes a register moves the gate's enable here
    set tie_high [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_$spare_vt] ${prefix}_tie_high]
    [$tie_high findITerm H] connect [odb::dbNet_create $block ${prefix}_tie_high_net]

    # Gates on tie 0 until half the inputs, then on tie 1 with the registers.
    # The registers run on the clock gate's output, whose enable is tied
    # low, so they toggle only in scan shift.
    set cells {}
    set inputs 0
    set gated_clock [odb::dbNet_create $block ${prefix}_clock]
    $gated_clock setSigType CLOCK
    foreach {kind cell count} $spare_mix {
        for {set k 0} {$k < $count} {incr k} {
            set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
            if {$master eq "NULL"} {
                utl::error FLW 951 "No cell ${cell}_ASAP7_75t_$spare_vt for the spares."
            }
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$k]
            lappend cells $inst
            if {$kind eq "gate"} {
                [$inst findITerm CLK] connect $clock
                [$inst findITerm ENA] connect [lindex $ties 3]
                [$inst findITerm SE] connect $scan_enable
                [$inst findITerm GCLK] connect $gated_clock
                continue
            }
            if {$kind eq "reg"} {
                [$inst findITerm D] connect [lindex $ties 3]
                [$inst findITerm CLK] connect $gated_clock
                [$inst findITerm SE] connect $scan_enable
                [$inst findITerm QN] connect [odb::dbNet_create $block ${prefix}_${kind}_${k}_qn]
                continue
            }
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} {
                    $term connect [lindex $ties [expr {$inputs < 18 ? 1 : 3}]]
                    incr inputs
                }
            }
        }
    }

    # Two rows, ties in the middle of the lower one
    set pitch [expr {round(0.27 * $dbu)}]
    set half [expr {[llength $cells] / 2}]
    spare_place [lindex $ties 0] $x $y $group
    spare_place [lindex $ties 2] $x [expr {$y + $pitch}] $group
    spare_place $tie_high $x [expr {$y + $pitch}] $group
    foreach inst [lrange $cells 0 $half-1] {
        spare_place $inst $x $y $group
    }
    foreach inst [lrange $cells $half end] {
        spare_place $inst $x [expr {$y + $pitch}] $group
    }
    lappend spare_report [format "%s %.2f %.2f %d" $prefix [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {[llength $cells] + 3}]]
}

# Group report
proc spare_write_report {file} {
    global spare_report
    set out [open $file w]
    puts $out "# group x_um y_um cells"
    foreach line $spare_report {
        puts $out $line
    }
    close $out
}
set ::spare_report {}
