# SCAN ORDER AFTER THE TREE
# The chains were stitched by place before the tree. With the tree built,
# neighbours in a chain often hang on different branches, whose clocks
# part early, and hold repair then pads thousands of shift paths. Here
# the core chains are stitched again so that the flops of one leaf buffer
# follow each other, in the order in which the leaves first appear along
# the old chains. The ring chain stays as it is.
set block [ord::get_db_block]

# The cell that drives a net, through the buffers on the way: a flop, a
# port, or nothing
proc scan_source {net} {
    while {1} {
        foreach port [$net getBTerms] {
            return [list port [$port getName]]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        if {[string match SDFH* [[$driver getMaster] getName]]} {
            return [list flop [$driver getName]]
        }
        set net [[$driver findITerm A] getNet]
    }
}

# The pin on a flop's way to a port that takes the chain's end: the first
# buffer behind the flop, or the port itself
proc scan_tail {port} {
    set block [ord::get_db_block]
    set tail [$block findBTerm $port]
    set net [$tail getNet]
    while {1} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {[string match SDFH* [[$driver getMaster] getName]]} {
            return [list $tail [$driver getName]]
        }
        set tail [$driver findITerm A]
        set net [$tail getNet]
    }
}

set next [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set next [scan_source [[$inst findITerm SI] getNet]] [$inst getName]
    }
}

set core_flops {}
set ends {}
for {set chain 16} {$chain < 20} {incr chain} {
    set name [dict get $next [list port "scan_in\[$chain\]"]]
    set head [[[$block findInst $name] findITerm SI] getNet]
    while {1} {
        lappend core_flops [$block findInst $name]
        if {![dict exists $next [list flop $name]]} {
            break
        }
        set name [dict get $next [list flop $name]]
    }
    lassign [scan_tail "scan_out\[$chain\]"] tail last
    if {$last ne $name} {
        error "scan chain $chain ends on $name, but scan_out\[$chain\] comes from $last"
    }
    lappend ends [list $chain $head $tail]
}

# Leaves in the order of their first flop along the old chains
proc leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [[$term getInst] getName]
        }
    }
    return [$net getName]
}

set leaves {}
foreach inst $core_flops {
    if {[string match *second_stage* [$inst getName]]} {
        continue
    }
    set leaf [leaf_of $inst]
    if {![dict exists $leaves $leaf]} {
        dict set leaves $leaf {}
    }
    dict lappend leaves $leaf $inst
    if {[regsub {first_stage} [$inst getName] {second_stage} partner] && [$block findInst $partner] ne "NULL"} {
        dict lappend leaves $leaf [$block findInst $partner]
    }
}
set order [concat {*}[dict values $leaves]]

# Four equal chains, none ending on a synchronizer's first stage
set length [expr {int(ceil([llength $order] / 4.0))}]
set parts {}
set part {}
foreach inst $order {
    lappend part $inst
    if {[llength $part] >= $length && [llength $parts] < 3 && ![string match *first_stage* [$inst getName]]} {
        lappend parts $part
        set part {}
    }
}
lappend parts $part

# The old end nets let go of the chain's end; buffers left driving
# nothing on the old shift paths go.
foreach end $ends part $parts {
    lassign $end chain head tail
    set previous $head
    foreach inst $part {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }
    if {[string match *BTerm* $tail]} {
        $tail disconnect
    }
    $tail connect $previous
    puts "Scan chain $chain: [llength $part] flops, [dict size $leaves] leaves in all"
}

set removed 0
set idle 1
while {$idle} {
    set idle 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {!([string match BUF* $master] || [string match HB* $master]) || [string match clock* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set idle 1
        }
    }
}
puts "Scan order: $removed buffers left idle and removed"
