# Picture of the metal-only ECO: changed nets and used spares

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Read the used spares and the changed nets
set spares {}
set handle [open $::env(SPARES_FILE)]
gets $handle
while {[gets $handle line] >= 0} {
    lappend spares [lindex [split $line ","] 1]
}
close $handle
set nets {}
set handle [open $::env(NETS_FILE)]
while {[gets $handle line] >= 0} {
    if {$line ne "" && ![string match "spare_*_tie_*" $line]} {
        lappend nets $line
    }
}
close $handle
puts "ECO image: [llength $spares] spares, [llength $nets] nets"

# Draw the cells, then the changed nets and the used spares highlighted
proc draw_layout {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    foreach name $::nets {
        gui::highlight_net $name 1
    }
    foreach name $::spares {
        gui::highlight_inst $name 0
    }
    gui::fit
    set block [ord::get_db_block]
    set width [ord::dbu_to_microns [[$block getDieArea] dx]]
    save_image -resolution [expr {$width / 800.0}] $::env(IMAGE)
}
gui::show draw_layout false
