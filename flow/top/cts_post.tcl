# BRANCH BALANCE
# The tiles' registers see the clock at the tile pin plus the tile's own
# tree, which its views give as min_ and max_clock_tree_path. Each branch
# is delayed by a chain of buffers ahead of its root until its registers'
# mean latency at SS comes within half a buffer of the latest branch.
# Balancing the early latency at FF instead moved the branches by a few ps
# only, saved no hold cells and made the tree 60 ps longer at SS.
global top_clock

proc table_value {text template values slew} {
    set values [split [string map {" " ""} $values] ,]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]*)"\)}]
    regexp $pattern $text -> index
    set index [split [string map {" " ""} $index] ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# The tile's own tree at its clock pin, from the view of a corner
proc tile_tree_delay {view kind slew} {
    global top_clock
    if {![info exists top_clock(view,$view)]} {
        set file [open $view]
        set top_clock(view,$view) [read $file]
        close $file
    }
    set text $top_clock(view,$view)
    set start [string first {pin("clk")} $text]
    set section [string range $text $start [expr {$start + 4000}]]
    set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
    if {![regexp $pattern $section -> template values]} {
        return 0.0
    }
    table_value $text $template $values $slew
}

# Late arrival at SS and early arrival at FF, with the pin's slew there
proc pin_timing {inst_name term_name} {
    set pin [sta::db_to_sta_pin [[[ord::get_db_block] findInst $inst_name] findITerm $term_name]]
    list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
        [get_property $pin slew_max_rise] [get_property $pin slew_min_rise]
}

# Register clock pins below a net, through buffers and clock gates
proc register_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master]} {
            lappend pins [list [$inst getName] [[$term getMTerm] getName]]
        } elseif {[string match ICG* $master] && ![string match spare_* [$inst getName]]} {
            lappend pins {*}[register_pins [[$inst findITerm GCLK] getNet]]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            lappend pins {*}[register_pins [[$inst findITerm Y] getNet]]
        }
    }
    return $pins
}

# Mean latency of a branch at SS and at FF
proc branch_latency {branch} {
    global top_clock
    set slow 0.0
    set fast 0.0
    foreach pin $top_clock(pins,$branch) {
        lassign [pin_timing {*}$pin] late early late_slew early_slew
        if {$branch eq "tiles"} {
            set late [expr {$late + [tile_tree_delay $::env(TOP_TILE_SLOW_VIEW) max $late_slew]}]
            set early [expr {$early + [tile_tree_delay $::env(TOP_TILE_FAST_VIEW) min $early_slew]}]
        }
        set slow [expr {$slow + $late}]
        set fast [expr {$fast + $early}]
    }
    set count [llength $top_clock(pins,$branch)]
    list [expr {$slow / $count}] [expr {$fast / $count}]
}

# Branches: the tiles, the ungated registers of each strip, and each clock
# gate
set block [ord::get_db_block]
set branches tiles
set roots(tiles) {{clock_center A}}
set top_clock(pins,tiles) $top_clock(tile_pins)
foreach strip $top_clock(strips) {
    lappend branches $strip
    set roots($strip) [list [list clock_registers_$strip A]]
    set top_clock(pins,$strip) [register_pins [$block findNet clock_registers_${strip}_net]]
}
foreach gate $top_clock(gates) {
    lappend branches $gate
    set roots($gate) [list [list $gate CLK]]
    set top_clock(pins,$gate) [register_pins [[[$block findInst $gate] findITerm GCLK] getNet]]
}

# A chain of pad buffers ahead of the roots, until the latest of the
# members comes within half a buffer of the target at SS
proc latest {members} {
    global top_clock
    tcl::mathfunc::max {*}[lmap member $members {lindex $top_clock(latency,$member) 0}]
}

# Each root of a branch gets a pad of its own beside it. A pad that would
# leave the branch further past the target than it was short of it is
# taken out again. The tiles' pad drives only the H-tree's centre buffer.
proc root_pin {root} {
    [[ord::get_db_block] findInst [lindex $root 0]] findITerm [lindex $root 1]
}

proc pad_before {label roots members target} {
    global top_clock
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set step 0
    set pad 20.0
    while {$target - [latest $members] > $pad / 2 && $step < 32} {
        set index 0
        foreach root $roots {
            set box [[$block findInst [lindex $root 0]] getBBox]
            set name clock_pad_[regsub -all {[^A-Za-z0-9]+} $label _]_${step}_$index
            insert_buffer -buffer_cell $::env(TOP_CLOCK_PAD_CELL) -load_pins [sta::db_to_sta_pin [root_pin $root]] \
                -location [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]] \
                -buffer_name $name -net_name ${name}_net
            incr index
        }
        estimate_parasitics -placement
        set before [latest $members]
        foreach member $members {
            set previous($member) $top_clock(latency,$member)
            set top_clock(latency,$member) [branch_latency $member]
        }
        set pad [expr {[latest $members] - $before}]
        if {[latest $members] - $target > $target - $before} {
            foreach root $roots {
                set inst [[[[root_pin $root] getNet] getFirstOutput] getInst]
                set input [[$inst findITerm A] getNet]
                set output [[$inst findITerm Y] getNet]
                foreach term [$output getITerms] {
                    if {[$term isInputSignal]} {
                        $term disconnect
                        $term connect $input
                    }
                }
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
            }
            estimate_parasitics -placement
            foreach member $members {
                set top_clock(latency,$member) $previous($member)
            }
            break
        }
        incr step
    }
    return $step
}

estimate_parasitics -placement
foreach branch $branches {
    set top_clock(latency,$branch) [branch_latency $branch]
    puts [format "Clock branch %s before balance: %.1f ps at SS, %.1f ps at FF" $branch {*}$top_clock(latency,$branch)]
}
set target [latest $branches]

# The input port registers are clocked ahead of the rest, which takes hold
# padding off the port paths, whose minimum input delay is 0 ps from the
# mean arrival. Sign-off keeps port registers within 5% of the period
# (41.7 ps) of the mean. The target lies some 8 ps above the mean, and a
# branch lands up to half a pad from its target with its leaves spread
# about that, so an offset of 20 ps put 42 port registers 42.3 ps early at SS.
foreach branch $branches {
    set branch_target $target
    if {$branch in $top_clock(port_strips)} {
        set branch_target [expr {$target - $::env(TOP_PORT_CLOCK_EARLY)}]
    }
    set count [pad_before $branch $roots($branch) [list $branch] $branch_target]
    puts [format "Clock branch %s: %d pad buffers, %.1f ps at SS, %.1f ps at FF against %.1f ps" $branch $count {*}$top_clock(latency,$branch) $branch_target]
}
detailed_placement

# The repair steps keep the buffers of our own tree as they stand.
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
foreach net [$block getNets] {
    if {[string match clock_pad_* [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

source [file join [file dirname [info script]] scan_order.tcl]

# Spare gates and registers are on their leaves and chains now
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# PORT BUDGETS AFTER THE TREE
# The constraints are read again with the tree built, so that port delays
# count from the mean clock arrival at the registers, and timing is
# repaired only then, for setup and hold at both corners. The port budgets
# take as reference the register whose arrival is the mean when they are
# read, so the wires are estimated first, as sign-off extracts them before
# it reads the constraints. Read ahead of the wires, the reference sat
# 14 ps early at FF, and hold repair padded every input port 14 ps too far.
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(TOP_SDC)
estimate_parasitics -placement
source [file join [file dirname [info script]] port_reference.tcl]

estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 80
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency
report_worst_slack -max
report_worst_slack -min
