# Timing ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FDE_ROOT)/flow/modes.tcl
source $::env(FDE_ROOT)/flow/parasitics.tcl
source $::env(FDE_ROOT)/flow/stage_report.tcl
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

# Time the routed layout on its extracted parasitics
read_corner_parasitics $results/5_route.spef $::env(OBJECTS_DIR)
slack_report $reports/5_4_eco_before.txt

# Capacitance is repaired with a margin of 5%. The sign-off extracts the
# layout itself, and read 300.9 fF on a bank port's read data net where this
# extraction read 298.9 fF against the 300 fF limit of its register.
set ::cap_margin 5
set ::env(CAP_MARGIN) $::cap_margin

# Count what is left to repair in either mode, a pin within the capacitance
# margin of its limit included
proc misses {} {
    set count 0
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        foreach side {max min} {
            incr count [llength [find_timing_paths -scenes $scene -path_delay $side -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0]]
        }
    }
    incr count [sta::max_slew_violation_count]
    incr count [sta::max_capacitance_violation_count]
    incr count [sta::max_fanout_violation_count]
    if {[sta::max_capacitance_check_slack_limit] < $::cap_margin / 100.0} {
        incr count
    }
    return $count
}
# Write the constraints as read, ahead of the repair margin below
orfs_write_sdc $results/5_4_eco.sdc

# Take the input ports' early arrival 0.15 ns sooner while repairing
# The sign-off times one corner at a time, and its port budgets count from
# the register nearest that corner's own mean clock arrival. With both
# corners loaded the reference register can be a later one at the fast
# corner, which hid a 7 ps hold miss from scan_in[1].
proc port_min_delays {delay} {
    foreach mode {func shift} {
        set_mode $mode
        set eq_reference [at_mean_arrival eq_clk]
        set hclk_reference [at_mean_arrival hclk]
        set eq_inputs [get_ports {chip_in_data[*] chip_in_carrier chip_in_valid weight_in_data[*] weight_in_addr[*]
            weight_in_valid chip_out_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
        set hclk_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[7]}]
        set_input_delay {*}$eq_reference -min $delay -add_delay $eq_inputs
        set_input_delay {*}$hclk_reference -min $delay -add_delay $hclk_inputs
    }
    set_mode func
}
port_min_delays -0.15

set before [misses]
puts "ECO: $before setup, hold, slew, capacitance and fanout misses"

# Repair, legalize and route the changed nets again
# Fillers come out first so that new cells find room, and go back at the end.
if {$before} {
    remove_fillers
    global_route -start_incremental
    repair_design_helper
    repair_timing_helper
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $reports/5_4_eco_congestion.rpt
    detailed_route -output_drc $reports/5_4_eco_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    check_antennas -report_file $reports/5_4_eco_antennas.log
}

# Set the port budgets back, and save the database and its DEF before any
# extraction, which drops the router's patches
port_min_delays 0.0
orfs_write_db $results/5_4_eco.odb
write_def $results/5_4_eco.def

# Time the result on fresh parasitics
if {$before} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $results/5_4_eco.spef
    read_corner_parasitics $results/5_4_eco.spef $::env(OBJECTS_DIR)
}
slack_report $reports/5_4_eco_after.txt
puts "ECO: [misses] misses left of $before"
report_design_area
