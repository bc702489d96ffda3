# Picture of the routed layout

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Draw cells, macros and the signal layers, without fill and supply straps
proc draw_layout {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::fit
    set block [ord::get_db_block]
    set width [ord::dbu_to_microns [[$block getDieArea] dx]]
    save_image -resolution [expr {$width / 800.0}] $::env(IMAGE)
}
gui::show draw_layout false
