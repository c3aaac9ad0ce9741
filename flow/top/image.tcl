# DESIGN
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# A spare that a metal-only patch took drives one of its nets.
proc patched {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [string match patch_* [[$term getNet] getName]]} {
            return 1
        }
    }
    return 0
}

# PICTURE
# The top's cells are coloured by the strip they belong to, and the spare
# cells in a colour of their own, those that a patch took in another. The
# patch's nets are highlighted.
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Shape Types/Pins" visible true
    set layers {M4 M5}
    if {[info exists ::env(IMAGE_LAYERS)]} {
        set layers $::env(IMAGE_LAYERS)
        foreach control {Nets/Signal Nets/Clock "Shape Types/Routing/*"} {
            gui::set_display_controls $control visible true
        }
        foreach control {Nets/Power Nets/Ground} {
            gui::set_display_controls $control visible false
        }
        foreach layer [[ord::get_db_tech] getLayers] {
            if {[$layer getType] in {ROUTING CUT} && [lsearch $layers [$layer getName]] < 0} {
                gui::set_display_controls "Layers/[$layer getName]" visible false
            }
        }
    }
    foreach layer $layers {
        gui::set_display_controls "Layers/$layer" visible true
    }

    # A close view of a patch shows the cells and only the patch's wires.
    if {[info exists ::env(IMAGE_PATCH)]} {
        gui::set_display_controls "Instances/StdCells/*" visible true
        foreach layer [[ord::get_db_tech] getLayers] {
            if {[$layer getType] in {ROUTING CUT}} {
                gui::set_display_controls "Layers/[$layer getName]" visible true
            }
        }
        foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground "Shape Types/Pins"} {
            gui::set_display_controls $control visible false
        }
    }
    gui::set_display_controls "Misc/Scale bar" visible true

    set colours {g_west 0 g_north 1 u_drain 2 u_sequencer 3 u_a_control 3 u_b_control 3 u_config_receiver 3 u_ring_node 4 u_core_reset 5 u_ring_reset 5}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        regexp {^[^.\\\[]+} $name module
        if {[string match spare_* $name] && [patched $inst]} {
            gui::highlight_inst $name 6
        } elseif {[string match spare_* $name]} {
            gui::highlight_inst $name 7
        } elseif {[dict exists $colours $module]} {
            gui::highlight_inst $name [dict get $colours $module]
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[string match patch_* [$net getName]]} {
            gui::highlight_net [$net getName] 1
        }
    }
    if {[info exists ::env(IMAGE_AREA)]} {
        save_image -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
    } else {
        save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
    }
} false
