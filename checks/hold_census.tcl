# DESIGN
# The routed top at the fast corner alone, as sign-off reads hold, so that
# the port budgets count from the mean arrival at FF.
define_corners fast
foreach lib $::env(CENSUS_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(CENSUS_DB)
set ::clock_tree_built 1
read_spef $::env(CENSUS_SPEF)
read_sdc $::env(CENSUS_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set hold_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        lappend hold_buffers [$inst getName]
    }
}
if {![llength $hold_buffers]} {
    error "no hold buffers in $::env(CENSUS_DB)"
}
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
        incr cell_count
    }
}

# CLASSES
set classes {ports launch_to_tile tile_to_drain scan_shift ring other}
array set title {
    ports "port to port register"
    launch_to_tile "launch register to tile pin"
    tile_to_drain "tile pin to drain capture"
    scan_shift "scan shift"
    ring "ring"
    other "other"
}

proc is_tile_pin {pin} {
    expr {![get_property $pin is_port] && [get_property [get_cells -of_objects $pin] is_macro]}
}

# The class of a hold path, from its first point and its end
proc path_class {start end end_clock mode} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {$mode eq "shift" || [regexp {/SI$|scan_in|scan_out} $end_name] || [regexp {^scan_in} $start_name]} {
        return scan_shift
    }
    if {$end_clock eq "ring_clk" || [regexp {^ring_|^u_ring_node\.} $start_name]} {
        return ring
    }
    if {[regexp {^(a_valid|a_data|b_valid|b_data|res_credit)} $start_name]} {
        return ports
    }
    if {[is_tile_pin $end] && ![is_tile_pin $start]} {
        return launch_to_tile
    }
    if {[is_tile_pin $start] && [string match u_drain.* $end_name]} {
        return tile_to_drain
    }
    return other
}

# CLOCK ARRIVALS
# Launch is the early clock at the first register of the path (a tile's
# clock pin for a tile output, whose view holds the tile's own tree), or,
# for a port, its arrival at the pin: the reference register's early clock
# plus the minimum input delay and the driving cell's 1 ps. Capture is the
# late clock at the end's register or tile pin, less the credit for their
# common clock path. Launch less capture is the clock difference that the
# buffers pad, and the hold requirement (the library's, or the tile view's
# at a tile pin) and the uncertainty come on top.

# The tile's own tree at FF, from its view's min_clock_tree_path (rise)
proc tile_tree {slew} {
    global tile_tree_table
    if {![info exists tile_tree_table]} {
        set file [open $::env(CENSUS_TILE_VIEW)]
        set text [read $file]
        close $file
        set section [string range $text [string first {pin("clk")} $text] end]
        regexp {min_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $section -> template values
        regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"\)} $template] $text -> index
        set tile_tree_table [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
    }
    lassign $tile_tree_table index values
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc launch_arrival {start} {
    if {[get_property $start is_port]} {
        return ""
    }
    set inst [get_cells -of_objects $start]
    if {[get_property $inst is_macro]} {
        set clock_pin [get_pins [get_full_name $inst]/clk]
        return [expr {[get_property $clock_pin arrival_min_rise] + [tile_tree [get_property $clock_pin slew_min_rise]]}]
    }
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {[llength $clock_pin]} {
        return [get_property $clock_pin arrival_min_rise]
    }
    return ""
}

proc classify {names mode} {
    global census
    set left {}
    foreach name $names {
        set path_end [lindex [find_timing_paths -path_delay min -through [get_pins $name/Y]] 0]
        if {$path_end eq "" || [$path_end is_unconstrained]} {
            lappend left $name
            continue
        }
        set start [[lindex [$path_end points] 0] pin]
        set end [$path_end pin]
        set end_clock [get_name [$path_end target_clk]]
        set class [path_class $start $end $end_clock $mode]
        set launch [launch_arrival $start]
        if {$launch eq ""} {
            set launch [expr {[[lindex [$path_end points] 0] arrival] * 1e12}]
        }
        set capture [expr {[$path_end target_clk_arrival] + [$path_end check_crpr]}]
        set census($name) [list $class [get_full_name $start] [get_full_name $end] \
            $launch [expr {$capture * 1e12}] [expr {[$path_end margin] * 1e12}] \
            [expr {[$path_end slack] * 1e12}] $mode]
    }
    return $left
}

# CENSUS
# Paths through the buffers in func first, then in shift for the rest.
set left [classify $hold_buffers func]
set_case_analysis 1 [get_ports scan_en]
set left [classify $left shift]

set list_file [open $::env(CENSUS_LIST) w]
set members {}
puts $list_file "buffer class mode start end launch_ps capture_ps requirement_ps slack_ps"
foreach name [lsort -dictionary [array names census]] {
    lassign $census($name) class start end launch capture requirement slack mode
    puts $list_file [format "%s %s %s %s %s %.1f %.1f %.1f %.1f" $name $class $mode $start $end $launch $capture $requirement $slack]
    dict lappend members $class $name
}
foreach name $left {
    puts $list_file "$name unconstrained"
}
close $list_file

proc average {values} {
    expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}

set report [open $::env(CENSUS_REPORT) w]
puts $report [format "hold buffers %d of %d placed cells (%s)" [llength $hold_buffers] $cell_count [file tail $::env(CENSUS_DB)]]
puts $report [format "%-28s %7s %9s %22s %12s %10s" class buffers endpoints "launch-capture ps" "requirement" "slack ps"]
puts $report [format "%-28s %7s %9s %22s %12s %10s" "" "" "" "mean (min to max)" "mean ps" "mean"]
foreach class $classes {
    set names [expr {[dict exists $members $class] ? [dict get $members $class] : {}}]
    if {![llength $names]} {
        puts $report [format "%-28s %7d" $title($class) 0]
        continue
    }
    set ends {}
    set gaps {}
    set requirements {}
    set slacks {}
    foreach name $names {
        lassign $census($name) - start end launch capture requirement slack
        if {![dict exists $ends $end]} {
            dict set ends $end 1
            lappend gaps [expr {$launch - $capture}]
            lappend requirements $requirement
            lappend slacks $slack
        }
    }
    puts $report [format "%-28s %7d %9d %8.1f (%5.1f to %5.1f) %12.1f %10.1f" $title($class) [llength $names] [dict size $ends] \
        [average $gaps] [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps] [average $requirements] [average $slacks]]
}
puts $report [format "%-28s %7d" unconstrained [llength $left]]

# Register groups of the other class, by start and end with indices dropped
proc register_group {name} {
    regsub -all {\[\d+\]|\d+|\$_DFF\w*|/\w+$} $name "" group
    return $group
}
set groups {}
foreach name [expr {[dict exists $members other] ? [dict get $members other] : {}}] {
    lassign $census($name) - start end
    dict incr groups "[register_group $start] to [register_group $end]"
}
puts $report "\nother, by register group:"
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
    puts $report [format "  %6d  %s" $count $group]
}
close $report
