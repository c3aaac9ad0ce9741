# SCAN ORDER AFTER THE TREE
# The chains were stitched by place before the tree (scan_stitch.tcl), so
# neighbours in a chain often hang on different clock gates, whose clocks
# part early: in release 1.3 hold repair padded 1,136 shift paths (Q to SI)
# for that skew. With the tree built, each chain keeps its flops and its
# ends but takes them again by branch: the flops of one clock gate follow
# each other, and within a gate those of one leaf buffer, so that most
# shift paths start and end on one leaf. Gates and leaves come in the order
# of their first flop along the old chain, and each leaf's flops in their old
# order, so the chain still runs the way its strip was laid out.
set block [ord::get_db_block]

proc tile_scan_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

# The leaf buffer that clocks a flop, and the clock gate (or the clock port)
# above it, through the tree's buffers
proc tile_scan_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    set leaf [tile_scan_driver $net]
    if {$leaf eq ""} {
        return [list [$net getName] [$net getName]]
    }
    set driver $leaf
    while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
        set driver [tile_scan_driver $net]
    }
    set gate [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
    return [list $gate [$leaf getName]]
}

set chain_count [llength [get_ports {scan_in[*]}]]
set shift_paths 0
set same_leaf 0
set same_gate 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    # The old chain, from its scan_in port to its scan_out buffer
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set tail [[$block findInst "scan_out_buffer$chain"] findITerm A]
    set flops {}
    set net $head
    while {1} {
        set next ""
        foreach term [$net getITerms] {
            if {[[$term getMTerm] getName] eq "SI" && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
                set next [$term getInst]
            }
        }
        if {$next eq ""} {
            break
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    if {$net ne [$tail getNet]} {
        utl::error FLW 931 "Scan chain $chain does not reach scan_out_buffer$chain from scan_in\[$chain\]."
    }

    # Gates, then leaves, in the order of their first flop
    set gates [dict create]
    foreach inst $flops {
        lassign [tile_scan_branch $inst] gate leaf
        dict update gates $gate leaves {
            dict lappend leaves $leaf $inst
        }
    }
    set order {}
    dict for {gate leaves} $gates {
        dict for {leaf members} $leaves {
            lappend order {*}$members
        }
    }
    if {[llength $order] != [llength $flops]} {
        utl::error FLW 932 "Scan chain $chain: [llength $order] flops ordered of [llength $flops]."
    }

    set previous $head
    set previous_branch {}
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        set branch [tile_scan_branch $inst]
        if {$previous_branch ne {}} {
            incr shift_paths
            if {[lindex $branch 0] eq [lindex $previous_branch 0]} {
                incr same_gate
                if {[lindex $branch 1] eq [lindex $previous_branch 1]} {
                    incr same_leaf
                }
            }
        }
        set previous_branch $branch
    }
    $tail connect $previous
    utl::info FLW 933 "Scan chain $chain: [llength $order] flops on [dict size $gates] clock gates."
}
utl::info FLW 934 "Scan order: $shift_paths shift paths between flops, $same_gate within one clock gate, $same_leaf of them within one leaf."
