# Power estimate on the workload

package require json::write

set platform $::env(PLATFORM_DIR)
set def_file $::env(DEF_FILE)
set out_dir $::env(OUT_DIR)
set min_share [expr {[info exists ::env(MIN_ANNOTATED)] ? $::env(MIN_ANNOTATED) : 0.95}]
set spef_file [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
set guide_file [expr {[info exists ::env(GUIDE_FILE)] ? $::env(GUIDE_FILE) : ""}]
file mkdir $out_dir

proc fail {message} {
    puts "power estimate: FAIL, $message"
    exit 1
}

# Stop on a missing input
foreach input [list $def_file $::env(ACTIVITY_FILE) $::env(SDC_FILE) {*}$spef_file {*}$guide_file] {
    if {![file exists $input]} {
        fail "no file $input"
    }
}

# Read the typical views of the cells and SRAMs
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
    read_liberty $platform/lib/${macro}_typ_1p20V_25C.lib
}

# Read the layout
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $def_file
puts "power estimate: layout $def_file"

# Read the functional constraints, with scan_en and test_mode held at 0
unset -nocomplain ::env(FDE_TEST_FREE)
read_sdc $::env(SDC_FILE)

# Propagate the clocks once the tree is built, so that clock pins see the
# tree's slews. Before the tree the port drives every sink and clocks stay ideal.
set clock_loads [llength [[[[ord::get_db_block] findBTerm eq_clk] getNet] getITerms]]
if {$clock_loads <= 32} {
    set_propagated_clock [all_clocks]
    set clock_state "propagated clocks"
} else {
    set clock_state "ideal clocks, eq_clk drives $clock_loads pins"
}

# Read or estimate the parasitics
source $platform/setRC.tcl
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "extracted, [file tail $spef_file]"
} elseif {$guide_file ne ""} {
    read_guides $guide_file
    estimate_parasitics -global_routing
    set parasitics "estimated from global route guides, [file tail $guide_file]"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "power estimate: $parasitics, $clock_state"

# Read the workload's activity
# OpenSTA matches SAIF instance names as they stand, while the simulator
# writes them with Verilog escapes (u_lane0\.count_q\[3\]). Copy the file
# with the escapes taken out of the instance lines.
set activity_file $::env(ACTIVITY_FILE)
if {[file extension $activity_file] ne ".saif"} {
    fail "$activity_file is not a SAIF file"
}
set saif_in [open $activity_file]
set saif_text [read $saif_in]
close $saif_in
if {![regexp {\(DURATION\s+([0-9.eE+]+)\)} $saif_text -> duration]
    || ![regexp {\(TIMESCALE\s+([0-9]+)\s*([munpf]?s)\)} $saif_text -> scale unit]} {
    fail "$activity_file has no DURATION or TIMESCALE"
}
set unit_ns [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]
set workload_ns [expr {$duration * $scale * $unit_ns}]
set plain_file [file join $out_dir activity_names.saif]
set saif_out [open $plain_file w]
foreach line [split $saif_text "\n"] {
    if {[string match "(INSTANCE *" $line]} {
        set line [string map {\\ {}} $line]
    }
    puts $saif_out $line
}
close $saif_out
unset saif_text
read_saif -scope $::env(ACTIVITY_SCOPE) $plain_file
puts [format "power estimate: workload of %.2f ns from %s" $workload_ns [file tail $activity_file]]

# Count the pins that the simulation gave no activity, clock pins and ports included
sta::with_output_to_variable annotation {report_activity_annotation -report_unannotated}
if {![regexp {unannotated\s+([0-9]+)} $annotation -> unannotated]} {
    fail "no annotation counts after read_saif"
}
if {![regexp {saif\s+([0-9]+)} $annotation -> annotated]} {
    set annotated 0
}
set missing_out [open [file join $out_dir unannotated.txt] w]
set listing [string first "Unannotated pins:" $annotation]
foreach line [lrange [split [string range $annotation $listing end] "\n"] 1 end] {
    set pin [string trim $line]
    if {$pin ne ""} {
        puts $missing_out [regsub {/([^/]*)$} $pin {.\1}]
    }
}
close $missing_out
set pin_count [expr {$annotated + $unannotated}]
if {$pin_count == 0} {
    fail "the layout has no pins"
}
set share [expr {double($annotated) / $pin_count}]
puts [format "power estimate: %d of %d pins (%.2f%%) have activity from the simulation" $annotated $pin_count \
    [expr {100.0 * $share}]]
if {$share < $min_share} {
    fail [format "under %.0f%% of the pins are annotated, see %s" [expr {100.0 * $min_share}] \
        [file join $out_dir unannotated.txt]]
}

# Write the activity of every instance pin, as the power calculation uses it
# Propagation never reaches pins behind a cell that is neither logic nor a
# register, such as the SRAM read data. They keep no activity, although the
# simulation gave them one, and are listed apart.
set activity_out [open [file join $out_dir activity.tsv] w]
set unused_out [open [file join $out_dir unpropagated.txt] w]
puts $activity_out "pin\ttoggles_per_s\tduty"
set unused 0
foreach pin [get_pins -hierarchical *] {
    set name [get_full_name $pin]
    set slash [string last / $name]
    set name "[string range $name 0 [expr {$slash - 1}]].[string range $name [expr {$slash + 1}] end]"
    lassign [get_property $pin activity] density duty origin
    puts $activity_out "$name\t$density\t$duty"
    if {$origin eq "unknown"} {
        puts $unused_out $name
        incr unused
    }
}
close $activity_out
close $unused_out
puts "power estimate: $unused pins keep no activity in the propagation, see [file join $out_dir unpropagated.txt]"

# Write the power of every instance
set scene [sta::cmd_scene]
set instances_out [open [file join $out_dir instances.tsv] w]
puts $instances_out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    puts $instances_out [join [list [get_full_name $inst] [get_property $inst ref_name] $internal $switching $leakage $total] "\t"]
}
close $instances_out

# Sum the design power by OpenSTA's groups, in mW
report_power
set groups {total sequential combinational clock macro pad}
set values [sta::design_power $scene]
set figures [dict create]
foreach group $groups {
    set values [lassign $values internal switching leakage total]
    if {$group eq "total"} {
        dict set figures power_mw [expr {$total * 1e3}]
        dict set figures internal_power_mw [expr {$internal * 1e3}]
        dict set figures switching_power_mw [expr {$switching * 1e3}]
        dict set figures leakage_power_mw [expr {$leakage * 1e3}]
    } else {
        dict set figures ${group}_power_mw [expr {$total * 1e3}]
    }
}
dict set figures workload_ns $workload_ns
dict set figures workload_energy_nj [expr {[dict get $figures power_mw] * $workload_ns * 1e-3}]
dict set figures annotated_share $share

# Write the figures and what they rest on
set fields {}
dict for {key value} $figures {
    lappend fields $key $value
}
lappend fields def [json::write string $def_file] parasitics [json::write string $parasitics] \
    clocks [json::write string $clock_state] activity [json::write string $activity_file]
set json_out [open [file join $out_dir figures.json] w]
puts $json_out [json::write object {*}$fields]
close $json_out
puts [format "power estimate: %.3f mW (clock %.3f, sequential %.3f, combinational %.3f, macro %.3f, leakage %.4f)" \
    [dict get $figures power_mw] [dict get $figures clock_power_mw] [dict get $figures sequential_power_mw] \
    [dict get $figures combinational_power_mw] [dict get $figures macro_power_mw] [dict get $figures leakage_power_mw]]
puts "power estimate: wrote $out_dir/figures.json, instances.tsv and activity.tsv"
