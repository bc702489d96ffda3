# After global routing

# Route again in full behind the repairs
# The incremental routes that follow repair and legalization only reroute
# the nets they touched, and leave the odd edge a track over beside the new
# hold buffers at the SRAM pins. A full route settles them.
set block [ord::get_db_block]
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
}
set report $::env(REPORTS_DIR)/5_1_overflow.rpt
file delete $report
global_route -congestion_report_file $report {*}$::env(GLOBAL_ROUTE_ARGS)
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing

# Stop on any overflow
# The router lets edges pass their adjusted capacity where real tracks are
# free. Detailed routing starts only from a route without any overflow. Its
# markers count, since a clean route leaves the old report file in place.
set category [$block findMarkerCategory "Global route"]
set overflow [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "Global route: $overflow gcell edges over capacity"
if {$overflow} {
    error "global route left $overflow gcell edges over capacity, see $report"
}

# Report the figures of the global route
source $::env(FDE_ROOT)/flow/stage_report.tcl
clock_tree_report $::env(REPORTS_DIR)/5_1_clock_tree.txt
slack_report $::env(REPORTS_DIR)/5_1_slack.txt
report_design_area
