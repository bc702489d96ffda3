# Layout picture

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Draw cells, macros, pins, regions and blockages, without wires
proc draw_layout {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Regions" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Layers/TopMetal1" visible true
    gui::fit
    set block [ord::get_db_block]
    set width [ord::dbu_to_microns [[$block getDieArea] dx]]
    save_image -resolution [expr {$width / 800.0}] $::env(IMAGE)
}
gui::show draw_layout false
