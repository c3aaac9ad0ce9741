# SCAN STITCHING
# Chain c takes the c-th of equal strips of flops sorted by x. It runs up the
# west half of its strip and back down the east half, in serpentine bands,
# so that both ends lie near the scan pins on the south edge. All flops run
# on the rising edge of clk, and scan_en opens every clock gate, so no lockup
# latch is needed. SDFH passes QN, so each stage inverts the chain.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set band [expr {round(2.0 * $micron)}]
set core [$block getCoreArea]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

set chain_count [llength [get_ports {scan_in[*]}]]
set flops {}
foreach flop [$block getInsts] {
    if {[string match SDFH* [[$flop getMaster] getName]]} {
        lassign [$flop getLocation] x y
        lappend flops [list $x $y $flop]
    }
}
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set strip [lrange $flops $first $last]
    set middle [expr {[llength $strip] / 2}]

    # Up the west half, down the east half
    set order {}
    foreach half [list [lrange $strip 0 $middle-1] [lrange $strip $middle end]] direction {1 -1} {
        set keyed {}
        foreach entry $half {
            lassign $entry x y flop
            set row [expr {$y / $band}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list [expr {$direction * $row}] $along $flop]
        }
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend order [lindex $entry 2]
        }
    }

    # Stitch scan_in, the flops and scan_out
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # scan_out gets a buffer of its own at the pin, in place of the tie
    # cell and buffers that held it low
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_out getNet]
    set tied $port_net
    while {$tied ne "NULL"} {
        set driver ""
        foreach pin [$tied getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || ([llength [$tied getITerms]] > 1 && $tied ne $port_net)} {
            break
        }
        if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
            utl::error FLW 922 "scan_out\[$chain\] is driven by [$driver getName], not by a tie cell."
        }
        set upstream NULL
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal]} {
                set upstream [$pin getNet]
            }
        }
        odb::dbInst_destroy $driver
        if {$tied ne $port_net} {
            odb::dbNet_destroy $tied
        }
        set tied $upstream
    }

    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [$core yMin]
    $buffer setPlacementStatus PLACED

    utl::info FLW 921 "Scan chain $chain: [llength $order] flops."
}
