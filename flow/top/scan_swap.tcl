# SCAN FLOPS
# The kit's scan flop has more pins than the plain one, so odb can't swap the
# master in place. Each flop is rebuilt under its own name on the same nets,
# with its enable on scan_en and in its placement group. SI stays open until
# the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach term {CLK D QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $term] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    incr swapped
}

puts "Scan swap: $swapped flops"
