# Congestion of the placed design

read_db $::env(ODB_FILE)
source $::env(FDE_ROOT)/flow/fastroute.tcl

# Route once without saving, and report the overflow by layer and the worst spots
global_route -allow_congestion -congestion_report_file $::env(OUT)/congestion.rpt -verbose
