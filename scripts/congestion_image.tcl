# Congestion map of a placed layout

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Route globally with the settings of the routing stage
source $::env(FDE_ROOT)/flow/fastroute.tcl
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
global_route -allow_congestion -verbose

# Draw the cells and the routing congestion map
proc draw_map {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    gui::fit
    set block [ord::get_db_block]
    set width [ord::dbu_to_microns [[$block getDieArea] dx]]
    save_image -resolution [expr {$width / 800.0}] $::env(IMAGE)
}
gui::show draw_map false
