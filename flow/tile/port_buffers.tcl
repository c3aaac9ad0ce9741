# PORT BUFFERS
# The buffer of every signal port moves to the core edge beside its pin, so
# a pass-through is one strong buffer at each pin with the wire across the
# tile between them, as the feedthrough budget assumes, and the top sees a
# short pin net. Input buffers drive that wire and take a BUFx16f, output
# buffers a BUFx8. A pass-through that reaches layout as a bare wire between
# two ports (the drain chain) gets both buffers here, since the flow buffers
# no port that drives another port straight. Detailed placement legalizes
# them.

set db [ord::get_db]
set block [ord::get_db_block]
set input_buffer [$db findMaster BUFx16f_ASAP7_75t_L]
set output_buffer [$db findMaster BUFx8_ASAP7_75t_L]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc tile_beside_pin {inst bterm} {
    set core [[ord::get_db_block] getCoreArea]
    set master [$inst getMaster]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Bare pass-throughs
set inserted 0
foreach net [$block getNets] {
    if {[llength [$net getITerms]] != 0 || [llength [$net getBTerms]] != 2} {
        continue
    }
    lassign [$net getBTerms] input output
    if {[$input getIoType] ne "INPUT"} {
        lassign [list $output $input] input output
    }
    set stem [string map {[ _ ] {}} [$input getName]]
    set middle [odb::dbNet_create $block ${stem}_across]
    set tail [odb::dbNet_create $block ${stem}_exit]
    set head_buffer [odb::dbInst_create $block $input_buffer ${stem}_entry_buffer]
    set tail_buffer [odb::dbInst_create $block $output_buffer ${stem}_exit_buffer]
    [$head_buffer findITerm A] connect $net
    [$head_buffer findITerm Y] connect $middle
    [$tail_buffer findITerm A] connect $middle
    [$tail_buffer findITerm Y] connect $tail
    $output disconnect
    $output connect $tail
    tile_beside_pin $head_buffer $input
    tile_beside_pin $tail_buffer $output
    incr inserted
}

# Buffers that the flow put at the ports
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] != 1} {
        continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] || [$bterm getName] in $clock_ports} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        $buffer swapMaster $input_buffer
    } else {
        $buffer swapMaster $output_buffer
    }
    tile_beside_pin $buffer $bterm
    incr moved
}
utl::info FLW 931 "Buffered $inserted bare pass-throughs and moved $moved port buffers to their pins."

# PASS-THROUGH TAPS
# A pass-through's wire across the tile also feeds the tile's own logic (a
# T0 register, the control decode). Left to repair, that side load was cut
# off the wire by whatever rebuffering fitted, and in release 1.4 a pair of
# INVxp33 and INVxp67 in RVT on b_in[72] put that pin's setup requirement
# at SS 96 ps above its bus's median. Each such wire therefore carries its
# two port buffers and one tap buffer, which drives the side load from the
# centre of its loads. Beside the input buffer the tap ran a second wire
# along the first (6% more wire, 0.2 mW more a tile). The pin net and the
# wire are dont_touch, so repair can size these cells but adds none there.
set tap_master [$db findMaster $::env(TILE_PORT_TAP_CELL)]
set through_master [$db findMaster $::env(TILE_PORT_THROUGH_CELL)]
set tapped 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
        continue
    }
    set pin_net [$bterm getNet]
    if {$pin_net eq "NULL" || [llength [$pin_net getITerms]] != 1} {
        continue
    }
    set entry [[lindex [$pin_net getITerms] 0] getInst]
    if {![string match BUF* [[$entry getMaster] getName]]} {
        continue
    }
    set wire [[$entry findITerm Y] getNet]
    set exits {}
    set side {}
    foreach term [$wire getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set output_net [expr {[string match BUF* [[$inst getMaster] getName]] ? [[$inst findITerm Y] getNet] : "NULL"}]
        if {$output_net ne "NULL" && [llength [$output_net getBTerms]] == 1 && [[lindex [$output_net getBTerms] 0] getIoType] eq "OUTPUT"} {
            lappend exits $inst
        } else {
            lappend side $term
        }
    }
    $pin_net setDoNotTouch 1
    if {[llength $exits] != 1} {
        continue
    }

    # Both buffers of a pass-through are one fixed cell. Left to repair and
    # power recovery, entries came out as small as BUFx4f and exits as
    # BUFx3, which left the slowest pass-throughs 3.5 ps inside sign-off's
    # 82 ps bound, under its floor, since the flow reads them some 10 ps
    # faster. The wire between them already runs on M6.
    foreach buffer [list $entry [lindex $exits 0]] {
        $buffer swapMaster $through_master
        $buffer setDoNotTouch 1
    }

    if {[llength $side]} {
        set stem [string map {[ _ ] {}} [$bterm getName]]
        set tap [odb::dbInst_create $block $tap_master ${stem}_tap_buffer]
        set tap_net [odb::dbNet_create $block ${stem}_tap]
        [$tap findITerm A] connect $wire
        [$tap findITerm Y] connect $tap_net
        foreach term $side {
            $term disconnect
            $term connect $tap_net
        }
        set x 0
        set y 0
        foreach term $side {
            set box [[$term getInst] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        $tap setLocation [expr {$x / [llength $side]}] [expr {$y / [llength $side]}]
        $tap setPlacementStatus PLACED
        incr tapped
    }
    $wire setDoNotTouch 1
}
utl::info FLW 932 "Tapped the side loads of $tapped pass-through wires."
