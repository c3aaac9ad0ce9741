# CLOCK TRUNK AND H-TREE
# The tiles' clock pins get a tree of our own, placed here by query of the
# pins. The top's registers hang on band branches in each strip, whose
# trees the tree builder makes from the band buffers placed here.
# cts_post.tcl then balances the branches against the tiles' registers.
global top_clock

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel $::env(TOP_CHANNEL)
set clock_net [[$block findBTerm clk] getNet]
set trunk_cell BUFx16f_ASAP7_75t_L
set branch_cell BUFx12f_ASAP7_75t_L

# Clock wires are priced as M5 instead of the platform's average of
# 51 ohm/um, which overbuilds the tree.
set_wire_rc -clock -layer M5

proc micron {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc term_center {term} {
    set box [$term getBBox]
    list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distinct {values} {
    set result {}
    foreach value [lsort -real $values] {
        if {![llength $result] || $value - [lindex $result end] > 1.0} {
            lappend result $value
        }
    }
    return $result
}

# Cells of the tree go to the nearest row site; the legalizer then clears
# any overlap before the tree is built.
proc place_on_row {inst x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y * $dbu)}]
        if {$x * $dbu >= [$box xMin] && $x * $dbu + $width <= [$box xMax] && ($best eq "" || $distance < $best_distance)} {
            set best $row
            set best_distance $distance
        }
    }
    set box [$best getBBox]
    set site [[$best getSite] getWidth]
    set left [expr {[$box xMin] + round(($x * $dbu - [$box xMin]) / $site) * $site}]
    $inst setLocation $left [$box yMin]
    $inst setOrient [$best getOrient]
    $inst setPlacementStatus PLACED
}

proc add_buffer {name cell x y input output} {
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    place_on_row $inst $x $y
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# The H-tree's buffers are fixed on the nearest free site. Left movable,
# they were pushed up to 50 um along channels full of repair buffers.
proc fix_on_row {inst x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y * $dbu)}]
        if {$x * $dbu >= [$box xMin] && $x * $dbu + $width <= [$box xMax] && ($best eq "" || $distance < $best_distance)} {
            set best $row
            set best_distance $distance
        }
    }
    set box [$best getBBox]
    set site [[$best getSite] getWidth]
    set bottom [$box yMin]
    set top [$box yMax]
    set fixed {}
    foreach other [$block getInsts] {
        if {[$other isFixed] && $other ne $inst} {
            set other_box [$other getBBox]
            if {[$other_box yMin] < $top && $bottom < [$other_box yMax]} {
                lappend fixed [list [$other_box xMin] [$other_box xMax]]
            }
        }
    }
    set start [expr {[$box xMin] + round(($x * $dbu - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 200} {incr step} {
        foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
            if {$left < [$box xMin] || $left + $width > [$box xMax]} {
                continue
            }
            set free 1
            foreach span $fixed {
                if {[lindex $span 0] < $left + $width && $left < [lindex $span 1]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                $inst setLocation $left $bottom
                $inst setOrient [$best getOrient]
                $inst setPlacementStatus FIRM
                return
            }
        }
    }
    error "no free site for [$inst getName] near $x $y"
}

proc add_fixed_buffer {name cell x y input output} {
    set inst [add_buffer $name $cell $x $y $input $output]
    fix_on_row $inst $x $y
    return $inst
}

# A net never takes the name of a cell, or readers of the SPEF take its
# inner nodes for pins of that cell.
proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    return $net
}

# TILE CLOCK PINS
set tile_pins {}
set sinks {}
foreach term [$clock_net getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
        lappend tile_pins $term
    } else {
        lappend sinks $term
    }
}
set columns [distinct [lmap term $tile_pins {lindex [term_center $term] 0}]]
set rows [distinct [lmap term $tile_pins {lindex [term_center $term] 1}]]
if {[llength $columns] != 4 || [llength $rows] != 4} {
    error "tile clock pins are not on a 4x4 grid: x $columns, y $rows"
}
set center_x [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]
set center_y [expr {([lindex $rows 1] + [lindex $rows 2]) / 2}]
set west_pair_x [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set east_pair_x [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]

# Each tile row's buffers stand in the channel below its clock pins, and
# those of the south row in the south strip.
set below {}
foreach y $rows {
    lappend below [expr {$y - $channel / 2}]
}

# TRUNK
# From the clock pin along the south strip to the foot of the central
# channel. A repeater half way cost some 10 ps more than the 175 um of wide
# wire that it splits.
lassign [term_center [$block findBTerm clk]] pin_x pin_y
set trunk_y [lindex $below 0]
set previous $clock_net
set trunk_nets {}
foreach {index x} [list 0 [expr {$pin_x - 3.0}] 1 $center_x] {
    set net [add_net clock_trunk_$index]
    add_fixed_buffer clock_trunk_$index $trunk_cell $x $trunk_y $previous $net
    lappend trunk_nets $net
    set previous $net
}
foreach term $tile_pins {
    $term disconnect
}
foreach term $sinks {
    $term disconnect
}
set trunk_end $previous

# H-TREE
# The trunk runs straight up the central channel to a centre buffer in the
# channel at the middle of the tile clock pins. It feeds two spine buffers,
# one tile pitch to either side, each the row buffers of two tile rows, and
# each row buffer the two pair buffers of its row, which sit midway between
# two tile clock pins. A spine stands in the channel of the nearer of its
# two rows, so the further row's pins see the clock some 12 ps later at SS.
# A buffer ahead of the nearer row, the least delay the library has,
# overshot that by 10 ps.
set tree_nets $trunk_nets
set center_net [add_net clock_center]
add_fixed_buffer clock_center $trunk_cell $center_x [lindex $below 2] $trunk_end $center_net
lappend tree_nets $center_net
foreach {side first} {south 0 north 2} {
    set spine_net [add_net clock_spine_$side]
    add_fixed_buffer clock_spine_$side $trunk_cell $center_x [lindex $below [expr {$first + 1}]] $center_net $spine_net
    lappend tree_nets $spine_net
    foreach row [list $first [expr {$first + 1}]] {
        set row_net [add_net clock_row_$row]
        add_fixed_buffer clock_row_$row $trunk_cell [expr {$center_x + 2.0}] [lindex $below $row] $spine_net $row_net
        lappend tree_nets $row_net
        foreach {pair x} [list west $west_pair_x east $east_pair_x] {
            set pair_net [add_net clock_pair_${row}_$pair]
            add_fixed_buffer clock_pair_${row}_$pair $branch_cell $x [lindex $below $row] $row_net $pair_net
            lappend tree_nets $pair_net
            foreach term $tile_pins {
                lassign [term_center $term] tx ty
                if {abs($ty - [lindex $rows $row]) < 1.0 && abs($tx - $x) < abs($east_pair_x - $west_pair_x) / 2} {
                    $term connect $pair_net
                }
            }
        }
    }
}

# STRIP BRANCHES
# A hub at the channel crossing nearest the die centre feeds one root in
# each strip, all about the same distance away. A root drives, by wires of
# our own, one buffer for each band of its strip (a tile row in the west
# and east strips, a tile column in the north and south strips) for the
# band's clock gates, and one for its registers. One root net spanning the
# whole strip, left to the tree builder, clocked the gates of tile row 0
# 50 ps after the others, and every branch was padded to them. The input
# port registers of a band get a buffer of their own, so that cts_post.tcl
# can clock them ahead of the others. The placer leaves a clock gate beside
# its enable logic, up to 300 um from its registers, so each gate moves to
# the middle of its registers first.
set core [$block getCoreArea]
set core_left [micron [$core xMin]]
set core_right [micron [$core xMax]]
set core_top [micron [$core yMax]]
set hub_net [add_net clock_strip_hub]
add_fixed_buffer clock_strip_hub $trunk_cell [expr {$center_x - 2.0}] [lindex $below 2] $trunk_end $hub_net
lappend tree_nets $hub_net

set roots [dict create \
    west [list [expr {$core_left + $::env(TOP_WEST) / 3}] [lindex $below 2]] \
    east [list [expr {$core_right - $::env(TOP_EAST) / 3}] [lindex $below 2]] \
    north [list $center_x [expr {$core_top - $::env(TOP_NORTH) / 3}]] \
    south [list [expr {$center_x - 4.0}] [lindex $below 0]]]

proc nearest_root {roots x y} {
    set nearest ""
    dict for {strip place} $roots {
        set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $strip
            set nearest_distance $distance
        }
    }
    return $nearest
}

# Band 0 is the south row or the west column of tiles.
proc band {strip x y} {
    global top_clock
    if {$strip in {west east}} {
        set values $top_clock(rows)
        set value $y
    } else {
        set values $top_clock(columns)
        set value $x
    }
    set nearest 0
    for {set index 1} {$index < [llength $values]} {incr index} {
        if {abs($value - [lindex $values $index]) < abs($value - [lindex $values $nearest])} {
            set nearest $index
        }
    }
    return $nearest
}

proc middle {places} {
    list [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}] \
        [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
}

proc input_port_register {name} {
    regexp {\.port_(data|valid)|^u_sequencer\.credit_port} $name
}

set top_clock(rows) $rows
set top_clock(columns) $columns
set groups [dict create]
set top_clock(gates) {}
set leaf_nets {}
set spare_sinks {}
foreach term $sinks {
    set inst [$term getInst]
    if {[string match spare_* [$inst getName]]} {
        lappend spare_sinks $term
        continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated_net [[$inst findITerm GCLK] getNet]
        set places {}
        foreach load [$gated_net getITerms] {
            if {[$load isInputSignal]} {
                lappend places [term_center $load]
            }
        }
        lassign [middle $places] x y
        place_on_row $inst $x $y
        set strip [nearest_root $roots $x $y]
        dict lappend groups [list $strip gates [band $strip $x $y]] $term
        lappend top_clock(gates) [$inst getName]
        lappend leaf_nets [$gated_net getName]
        continue
    }
    lassign [term_center $term] x y
    set strip [nearest_root $roots $x $y]
    set kind [expr {[input_port_register [$inst getName]] ? "ports" : "registers"}]
    dict lappend groups [list $strip $kind [band $strip $x $y]] $term
}

# Spare clock gates join the nearest register band of their strip, and
# stay where the spare groups put them. Bands of spares alone became
# branches behind up to six pads, clocked some 15 ps late at FF, which left
# +1.6 ps of hold on a chain stage into a spare. A gate's own net drives its
# two registers and is left out of the tree builder's list.
foreach term $spare_sinks {
    lassign [term_center $term] x y
    set strip [nearest_root $roots $x $y]
    set band [band $strip $x $y]
    set best ""
    foreach key [dict keys $groups [list * registers *]] {
        lassign $key other_strip - other_band
        set cost [expr {($other_strip ne $strip) * 10 + abs($other_band - $band)}]
        if {$best eq "" || $cost < $best_cost} {
            set best $key
            set best_cost $cost
        }
    }
    dict lappend groups $best $term
}

set top_clock(strips) {}
set top_clock(port_strips) {}
dict for {strip place} $roots {
    set root_net [add_net clock_strip_$strip]
    lassign $place x y
    add_buffer clock_strip_$strip $trunk_cell $x $y $hub_net $root_net
    lappend tree_nets $root_net
    foreach key [lsort [dict keys $groups [list $strip *]]] {
        lassign $key - kind band
        set terms [dict get $groups $key]
        lassign [middle [lmap term $terms {term_center $term}]] x y
        if {$kind eq "gates"} {
            set net [add_net clock_gates_${strip}_$band]
            add_buffer clock_gates_${strip}_$band $branch_cell $x $y $root_net $net
            lappend tree_nets $net
            puts "Clock strip $strip band $band: [llength $terms] clock gates"
        } else {
            set label [expr {$kind eq "ports" ? "${strip}_ports_$band" : "${strip}_$band"}]
            set net [add_net clock_registers_$label]
            add_buffer clock_registers_$label $branch_cell $x $y $root_net $net
            lappend leaf_nets [$net getName]
            lappend top_clock(strips) $label
            if {$kind eq "ports"} {
                lappend top_clock(port_strips) $label
            }
            puts "Clock strip $strip band $band: [llength $terms] [expr {$kind eq "ports" ? "input port registers" : "registers"}]"
        }
        foreach term $terms {
            $term connect $net
        }
    }
}
lappend leaf_nets [[[$block findBTerm ring_clk] getNet] getName]

# RULES AND LEGAL PLACES
# The trunk and H-tree go on M6 and M7 at double width and spacing.
create_ndr -name clock_trunk -width {M2:M7 *2} -spacing {M2:M7 *2}
foreach net $tree_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
global_connect
detailed_placement
set top_clock(tree_nets) [lmap net $tree_nets {$net getName}]
set top_clock(tile_pins) [lmap term $tile_pins {list [[$term getInst] getName] [[$term getMTerm] getName]}]

set ::env(CTS_ARGS) [list -buf_list $::env(CTS_BUF_LIST) -clk_nets $leaf_nets -max_skew $::env(TOP_CTS_MAX_SKEW)]
puts "Clock tree: [llength $tree_nets] nets of our own, [llength $leaf_nets] leaf nets for the tree builder"
