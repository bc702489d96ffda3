# Picture of the ECO layout with its new cells

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Read the cells that the ECO added
set added {}
set changes [open $::env(CHANGES_FILE)]
foreach line [split [read $changes] "\n"] {
    lassign [split $line " "] kind name
    if {$kind eq "added"} {
        lappend added $name
    }
}
close $changes

# Draw cells and macros without wires, the new cells highlighted
proc draw_layout {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach name $::added {
        gui::highlight_inst $name 0
    }
    gui::fit
    set block [ord::get_db_block]
    set width [ord::dbu_to_microns [[$block getDieArea] dx]]
    save_image -resolution [expr {$width / 800.0}] $::env(IMAGE)
}
gui::show draw_layout false
