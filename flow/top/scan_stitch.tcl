# SCAN CHAINS
# Chains 16 to 19 take the core flops in four equal parts, in order round
# the strips clockwise from the southwest; chain 20 takes the ring flops.
# Each chain runs in bands 2 um long, back and forth across the strip.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set half_width [expr {([$die xMax] - [$die xMin]) / 2.0}]
set half_height [expr {([$die yMax] - [$die yMin]) / 2.0}]
set radius [expr {($half_width + $half_height) / 2.0}]
set band [expr {2.0 * $dbu}]
set pi [expr {acos(-1)}]
set start [expr {-0.75 * $pi}]
set ring_clock [[$block findBTerm ring_clk] getNet]

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match *second_stage* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 - $center_x}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 - $center_y}]
    set turn [expr {fmod($start - atan2($y, $x) + 4 * $pi, 2 * $pi)}]
    set step [expr {int($turn * $radius / $band)}]
    set depth [expr {max(abs($x) / $half_width, abs($y) / $half_height)}]
    if {$step % 2} {
        set depth [expr {-$depth}]
    }
    set key [list $step $depth $inst]
    if {[[$inst findITerm CLK] getNet] eq $ring_clock} {
        lappend ring_flops $key
    } else {
        lappend core_flops $key
    }
}

# A synchronizer's second stage follows its first, so that the first stage
# feeds nothing but the second.
proc chain_order {keys} {
    set block [ord::get_db_block]
    set order {}
    foreach key [lsort -integer -index 0 [lsort -real -index 1 $keys]] {
        set inst [lindex $key 2]
        lappend order $inst
        if {[regsub {first_stage} [$inst getName] {second_stage} partner]} {
            lappend order [$block findInst $partner]
        }
    }
    return $order
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $output connect $net
    }
    return $net
}

# The RTL ties the unused scan outputs low; the tie cell goes when its
# port is taken over by the chain.
proc stitch {chain flops} {
    set block [ord::get_db_block]
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        foreach term [$old getITerms] {
            if {[string match TIE* [[[$term getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$term getInst]
            }
        }
        if {[llength [$old getITerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    puts "Scan chain $chain: [llength $flops] flops"
}

# A part never ends on a synchronizer's first stage.
set core_order [chain_order $core_flops]
set length [expr {int(ceil([llength $core_order] / 4.0))}]
set chain 16
set flops {}
foreach inst $core_order {
    lappend flops $inst
    if {[llength $flops] >= $length && $chain < 19 && ![string match *first_stage* [$inst getName]]} {
        stitch $chain $flops
        incr chain
        set flops {}
    }
}
stitch $chain $flops
stitch 20 [chain_order $ring_flops]
