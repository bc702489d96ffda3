# Detailed route of the ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_3_grt.odb 7_3_grt.sdc
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
source $::env(FDE_ROOT)/flow/modes.tcl
set_propagated_clock [all_clocks]

# Route with the flow's detailed route settings
set route_args [list -output_drc $reports/7_4_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
detailed_route {*}$route_args

# Repair antennas with diodes and route again, at most three rounds
for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/7_4_antennas_$round.log]} {incr round} {
    puts "ECO: antenna round $round"
    repair_antennas
    detailed_route {*}$route_args
}
if {[check_antennas -report_file $reports/7_4_antennas.log]} {
    error "antenna violations remain after three rounds, see $reports/7_4_antennas.log"
}
if {![design_is_routed]} {
    error "the ECO left nets unrouted"
}
orfs_write_db $results/7_4_route.odb
orfs_write_sdc $results/7_4_route.sdc
write_def $results/7_4_route.def
