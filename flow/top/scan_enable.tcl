# SCAN ENABLE DISTRIBUTION
# scan_en is constant in both sign-off modes, so no timing repair sees it,
# and repair alone left one A slice's enable 438 ps slow at SS behind a small
# RVT buffer (over the 320 ps limit). The enable is therefore distributed by
# plan. The pins of each group (a slice, a unit, a spare group) are split by
# place into clusters of at most TOP_SCAN_ENABLE_LEAVES pins within
# TOP_SCAN_ENABLE_LEAF_SPAN um, each driven by a leaf buffer at its centre.
# The leaf buffers of a group hang on group drivers of at most as many
# inputs within TOP_SCAN_ENABLE_GROUP_SPAN um, and the group drivers and the
# tiles' pins on a trunk of the same cell in each quadrant of the die (see
# TRUNK). Every net of the tree and its buffers are dont_touch, so repair
# and the power recovery keep the planned cells.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set leaf_master [$db findMaster $::env(TOP_SCAN_ENABLE_LEAF_CELL)]
set group_master [$db findMaster $::env(TOP_SCAN_ENABLE_GROUP_CELL)]
set fanout $::env(TOP_SCAN_ENABLE_LEAVES)
set leaf_span [expr {$::env(TOP_SCAN_ENABLE_LEAF_SPAN) * $dbu}]
set group_span [expr {$::env(TOP_SCAN_ENABLE_GROUP_SPAN) * $dbu}]

set port [$block findBTerm scan_en]
set root [$port getNet]

# Loads below the port, through any buffers already on the net
proc enable_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] && ![$inst isDoNotTouch]} {
            set output [[$inst findITerm Y] getNet]
            lappend loads {*}[enable_loads $output]
            $term disconnect
            [$inst findITerm Y] disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        } else {
            lappend loads $term
        }
    }
    return $loads
}
set loads [enable_loads $root]

# Group of a load: the tile, or the first level of the instance name
proc enable_group {term} {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
        return tile
    }
    set name [$inst getName]
    if {[regexp {^([^.]+)\.} $name -> head] || [regexp {^(spare_g\d+)_} $name -> head]} {
        return $head
    }
    return top
}

proc term_place {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split a list of {x y item} by place, along the longer side, until each
# part holds at most limit items within span (x and y extent added)
proc split_by_place {items limit span} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $limit && $dx + $dy <= $span} {
        return [list $items]
    }
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [split_by_place [lrange $sorted $half end] $limit $span]
}

proc centre {items} {
    set x 0
    set y 0
    foreach item $items {
        incr x [lindex $item 0]
        incr y [lindex $item 1]
    }
    list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

proc enable_buffer {master name input items} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    foreach item $items {
        set term [lindex $item 2]
        if {[$term getNet] ne "NULL"} {
            $term disconnect
        }
        $term connect $net
    }
    lassign [centre $items] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

set groups {}
foreach term $loads {
    dict lappend groups [enable_group $term] [list {*}[term_place $term] $term]
}

set leaf_count 0
set group_count 0
set planned {}
set trunk_loads {}
dict for {group members} $groups {
    # The tiles buffer scan_en at their own pins.
    if {$group eq "tile"} {
        lappend trunk_loads {*}$members
        continue
    }
    set label [regsub -all {[^A-Za-z0-9]+} $group _]
    set leaves {}
    set index 0
    foreach cluster [split_by_place $members $fanout $leaf_span] {
        set leaf [enable_buffer $leaf_master scan_enable_${label}_leaf_$index $root $cluster]
        lappend planned $leaf
        set input [$leaf findITerm A]
        lappend leaves [list {*}[term_place $input] $input]
        incr index
        incr leaf_count
    }
    set index 0
    foreach part [split_by_place $leaves $fanout $group_span] {
        set driver [enable_buffer $group_master scan_enable_${label}_group_$index $root $part]
        lappend planned $driver
        set input [$driver findITerm A]
        lappend trunk_loads [list {*}[term_place $input] $input]
        incr index
        incr group_count
    }
}

# TRUNK
# Each quadrant of the die gets trunk levels of its own, whose span doubles
# at each level as before, up to one buffer for the quadrant. A quadrant
# driver just inside the quadrant's corner at the die centre takes that
# buffer, a centre buffer the four drivers, and a root buffer beside the
# port the centre, so that no net of the tree spans more than a quadrant.
# One trunk level over the whole die had the top's worst slew at SS (313 ps
# against 320 ps at 769 ps). A quadrant driver that took a quadrant's group
# drivers and tile pins directly ran its net over 600 um of thin metal and
# reached 1,075 ps.
proc enable_buffer_at {master name input items x y} {
    set inst [enable_buffer $master $name $input $items]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    return $inst
}

set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set quadrants [dict create sw {} se {} nw {} ne {}]
foreach item $trunk_loads {
    lassign $item x y
    dict lappend quadrants [expr {$y < $middle_y ? "s" : "n"}][expr {$x < $middle_x ? "w" : "e"}] $item
}

set trunk_count 0
set levels 0
set quadrant_drivers {}
set inset [expr {5 * $dbu}]
dict for {quadrant items} $quadrants {
    if {![llength $items]} {
        continue
    }
    set level 0
    set span $group_span
    while {[llength $items] > 1} {
        set parts [split_by_place $items $fanout $span]
        set span [expr {2 * $span}]
        if {[llength $parts] == [llength $items]} {
            continue
        }
        set next {}
        set index 0
        foreach part $parts {
            set driver [enable_buffer $group_master scan_enable_trunk_${quadrant}_${level}_$index $root $part]
            lappend planned $driver
            set input [$driver findITerm A]
            lappend next [list {*}[term_place $input] $input]
            incr index
            incr trunk_count
        }
        set items $next
        incr level
    }
    set levels [expr {max($levels, $level)}]

    set x [expr {[string index $quadrant 1] eq "w" ? $middle_x - $inset : $middle_x + $inset}]
    set y [expr {[string index $quadrant 0] eq "s" ? $middle_y - $inset : $middle_y + $inset}]
    set driver [enable_buffer_at $group_master scan_enable_quadrant_$quadrant $root $items $x $y]
    lappend planned $driver
    set input [$driver findITerm A]
    lappend quadrant_drivers [list {*}[term_place $input] $input]
    incr trunk_count
}

# The centre buffer stands a little below the middle, so that the root net
# from the south edge keeps clear of half the die's height (169.8 um of
# 171.7 um at the middle).
set centre [enable_buffer_at $group_master scan_enable_centre $root $quadrant_drivers $middle_x [expr {$middle_y - $inset}]]
set port_box [$port getBBox]
set core [$block getCoreArea]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[$core yMin] + [$group_master getHeight]}]
set input [$centre findITerm A]
set root_buffer [enable_buffer_at $group_master scan_enable_root $root [list [list {*}[term_place $input] $input]] $root_x $root_y]
lappend planned $centre $root_buffer
incr trunk_count 2

foreach inst $planned {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
}
$root setDoNotTouch 1
global_connect

# Largest net of the tree, by its pins' extent along x and along y
proc net_extent {net} {
    set boxes [lmap term [$net getITerms] {$term getBBox}]
    lappend boxes {*}[lmap term [$net getBTerms] {$term getBBox}]
    set xs {}
    set ys {}
    foreach box $boxes {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set widest {0 0}
foreach net [concat $root [lmap inst $planned {[$inst findITerm Y] getNet}]] {
    lassign [net_extent $net] dx dy
    if {$dx + $dy > [tcl::mathop::+ {*}$widest]} {
        set widest [list $dx $dy]
    }
}
utl::info FLW 961 [format "Scan enable: %d pins under %d leaf buffers, %d group drivers and %d trunk buffers, up to %d levels in a quadrant; widest net %.1f by %.1f um." \
    [llength $loads] $leaf_count $group_count $trunk_count $levels [expr {[lindex $widest 0] / double($dbu)}] [expr {[lindex $widest 1] / double($dbu)}]]
