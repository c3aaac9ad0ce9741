# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold, under the
# same name. SDFH has QN only, like DFFHQN, so data pins and polarity stay.
# The cells differ in pins, so each flop is made anew rather than remastered.
# SI stays open until the chains are stitched after global placement.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach flop [$block getInsts] {
    set master [[$flop getMaster] getName]
    if {![regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} $master -> drive suffix]} {
        continue
    }
    set twin [$db findMaster SDFH${drive}_$suffix]
    if {$twin eq "NULL"} {
        utl::error FLW 911 "No scan twin for $master."
    }

    set name [$flop getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    odb::dbInst_destroy $flop

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set leftover [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
if {$leftover > 0} {
    utl::error FLW 912 "$leftover flops have no scan twin."
}
utl::info FLW 913 "Swapped $swapped flops for scan flops."
