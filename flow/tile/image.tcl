foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Flops only, coloured by lane, with the T0 and drain registers apart, and
# the spare cells. The other cells are left out, which keeps the picture
# small.
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/M4" visible true
    gui::set_display_controls "Layers/M5" visible true
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true

    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match spare_* $name]} {
            gui::highlight_inst $name 7
        } elseif {[regexp {^g_lane\\\[(\d)\\\]} $name -> lane]} {
            gui::highlight_inst $name $lane
        } elseif {[string match t0_* $name]} {
            gui::highlight_inst $name 4
        } elseif {[string match {drain\\\[*} $name]} {
            gui::highlight_inst $name 5
        }
    }
    save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
} false
