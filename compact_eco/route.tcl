# Detailed route of the rewired spares

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_3_grt.odb 7_3_grt.sdc
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Route with the flow's detailed route settings
# No antenna repair follows, because a metal-only change can add no diode.
detailed_route -output_drc $reports/7_4_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set antennas [check_antennas -report_file $reports/7_4_antennas.log]
puts "ECO: $antennas antenna violations, see $reports/7_4_antennas.log"
if {![design_is_routed]} {
    error "the ECO left nets unrouted"
}
orfs_write_db $results/7_4_route.odb
orfs_write_sdc $results/7_4_route.sdc
write_def $results/7_4_route.def
