foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Microns per pixel
if {![info exists ::env(PICTURE_RESOLUTION)]} {
    set ::env(PICTURE_RESOLUTION) 0.25
}

gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
} false
