# Timing and electrical repair of release 3.1's ECO

source $::env(SCRIPTS_DIR)/load.tcl
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
load_design $from.odb $from.sdc
source $::env(FDE_ROOT)/flow/modes.tcl
source $::env(FDE_ROOT)/flow/parasitics.tcl
source $::env(FDE_ROOT)/flow/stage_report.tcl
source $::env(FDE_ROOT)/eco/fill.tcl
source $::env(FDE_ROOT)/lp_eco/hold.tcl
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]

# Time the routed ECO on the sign-off's extraction of its DEF
read_corner_parasitics $results/$from.spef $::env(OBJECTS_DIR)
slack_report $reports/${to}_before.txt

# Repair capacitance with a margin of 5%, as for release 1.0
set ::cap_margin 5
set ::env(CAP_MARGIN) $::cap_margin

# Keep 0.45 ns of setup slack
# A new path through the lanes' rebuilt sums is then at most 92% of the
# period with the clock's 0.25 ns of uncertainty, as the stage table holds
# the pipelines' own stages. Every path of release 3.0 has more.
set setup_margin 0.45

# Count setup, hold, slew, capacitance and fanout misses in every scene
proc misses {} {
    set count 0
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        foreach {side margin} [list max $::setup_margin min 0] {
            incr count [llength [find_timing_paths -scenes $scene -path_delay $side -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $margin]]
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
orfs_write_sdc $results/$to.sdc

# Take the input ports' early arrival 0.15 ns sooner while repairing
# The sign-off counts port budgets from the register nearest each corner's
# own mean clock arrival, as the release 1.0 repair allowed for.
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

# Find the endpoints whose hold slack is below the margin in any scene
proc hold_endpoints {margin} {
    set pins [dict create]
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $margin] {
            set pin [get_property $path endpoint]
            dict set pins [get_full_name $pin] $pin
        }
    }
    return [dict values $pins]
}

# Repair the new cells and nets alone, every cell of release 3.0 held as it is
# Hold is mended with a delay cell ahead of each endpoint that misses, with
# the input ports 0.15 ns early, as in release 1.1's ECO. The repair leaves the
# clock tree as it stands.
set added [dict create]
foreach file $::env(ECO_CHANGES) {
    set changes [open $results/$file]
    foreach line [split [read $changes] "\n"] {
        lassign [split $line " "] kind name
        if {$kind eq "added"} {
            dict set added $name 1
        }
    }
    close $changes
}
set start_names [lmap inst [$block getInsts] {$inst getName}]
set start_cells [dict create]
foreach name $start_names {
    if {![dict exists $added $name]} {
        dict set start_cells $name 1
    }
}
set hold_margin 0.0
set hold_cells 0
if {$before} {
    fill_save
    global_route -start_incremental
    hold_start $start_cells
    repair_design_helper
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning -skip_last_gasp -verbose
    release_start
    for {set round 1} {$round <= 4} {incr round} {
        set endpoints [hold_endpoints $hold_margin]
        puts "ECO: hold round $round, [llength $endpoints] endpoints below $hold_margin ns"
        if {![llength $endpoints]} {
            break
        }
        foreach pin $endpoints {
            set net [get_nets -of_objects $pin]
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            set location [lmap value [$inst getLocation] {expr {$value / 1000.0}}]
            incr hold_cells
            set number 1
            while {[$block findInst eco_hold_$number] ne "NULL"} {
                incr number
            }
            insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net $net -load_pins $pin -location $location \
                -buffer_name eco_hold_$number -net_name eco_hold_net_$number
        }
    }
    if {[llength [hold_endpoints $hold_margin]]} {
        error "hold below $hold_margin ns remains after four rounds of delay cells"
    }
    set locked {}
    foreach name [dict keys $start_cells] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    fill_restore
    global_connect
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $reports/${to}_congestion.rpt
    detailed_route -output_drc $reports/${to}_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    if {[check_antennas -report_file $reports/${to}_antennas.log]} {
        error "antenna violations after the repair, see $reports/${to}_antennas.log"
    }
    if {![design_is_routed]} {
        error "the repair left nets unrouted"
    }
}
puts "ECO: $hold_cells delay cells for hold"

# Write the cells that the repair added
set out [open $results/${to}_changes.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] && ![dict exists $added $name] && [[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
        puts $out "added $name [[$inst getMaster] getName]"
    }
}
close $out

# Save before any extraction, which drops the router's patches
orfs_write_db $results/$to.odb
write_def $results/$to.def

# Estimate the result on the router's own extraction
# The next stage times it on the sign-off's extraction of the DEF.
if {$before} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OBJECTS_DIR)/${to}_router.spef
    read_corner_parasitics $::env(OBJECTS_DIR)/${to}_router.spef $::env(OBJECTS_DIR)
}
slack_report $reports/${to}_after.txt
puts "ECO: [misses] misses left of $before on the router's extraction"
report_design_area
