# Per-stage table of the butterfly, twiddle and weight pipelines

source [file dirname [info script]]/load_layout.tcl

# Uncertainty is margin, not stage delay: with it at zero a stage's delay is
# the period less its setup slack (data path, clock skew and setup)
set_clock_uncertainty 0 [all_clocks]

# Crossings between the clocks are bounded by maximum delays, so the
# warning that they share no period says nothing here
suppress_message STA 1010
set period [get_property [get_clocks eq_clk] period]
set low 55.0
set high 92.0

# Registers and macros by unit, from their names
set registers {}
set macros {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {[string match RM_IHPSG13_* $master]} {
        dict lappend macros [lindex [split $name .] 0] $cell
    } elseif {[string match sg13g2_*df* $master]} {
        set unit [lindex [split $name .] 0]
        set leaf [lindex [split [regsub {\[[^\]]*\]} $name ""] .] end]
        dict lappend registers $unit [list $cell $leaf]
    }
}
puts "[dict size $macros] SRAM wrappers, registers in [dict size $registers] units"

proc cells_of {units pattern} {
    set found {}
    foreach unit $units {
        if {![dict exists $::registers $unit]} continue
        foreach item [dict get $::registers $unit] {
            if {[string match $pattern [lindex $item 1]]} {
                lappend found [lindex $item 0]
            }
        }
    }
    return $found
}

proc macro_pins {units pattern} {
    set found {}
    foreach unit $units {
        if {![dict exists $::macros $unit]} continue
        foreach cell [dict get $::macros $unit] {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[string match $pattern [get_property $pin lib_pin_name]]} {
                    lappend found $pin
                }
            }
        }
    }
    return $found
}

# Worst setup path between the given objects, as {delay start end}; "all"
# starts from every eq_clk register
proc worst {from to} {
    if {![llength $to] || ($from ne "all" && ![llength $from])} {
        return {}
    }
    if {$from eq "all"} {
        set from [get_clocks eq_clk]
    }
    set options [list -path_delay max -from $from -to $to -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set best {}
    foreach path [find_timing_paths {*}$options] {
        set delay [expr {$::period - [get_property $path slack]}]
        if {![llength $best] || $delay > [lindex $best 0]} {
            set best [list $delay [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    return $best
}

# Measure each stage
set rows {}
proc measure {stage unit judged from to} {
    set found [worst $from $to]
    lappend ::rows [list $stage $unit $judged $found]
    if {[llength $found]} {
        puts [format "  %-2s %-9s %6.3f ns %5.1f%%" $stage $unit [lindex $found 0] [expr {100.0 * [lindex $found 0] / $::period}]]
    } else {
        puts [format "  %-2s %-9s no path" $stage $unit]
    }
}

set lane_banks {u_lane0_bank_a u_lane0_bank_b u_lane1_bank_a u_lane1_bank_b}
set all_macros [dict keys $macros]
puts [format "stage delays at the %s corner, eq_clk %.3f ns" $corner $period]
measure A sequencer 0 [cells_of u_sequencer *] [macro_pins $all_macros A_ADDR*]
foreach {unit banks} {rings {u_ring0 u_ring1 u_ring} lane0 {u_lane0_bank_a u_lane0_bank_b}
                      lane1 {u_lane1_bank_a u_lane1_bank_b} weight {u_weight_row0 u_weight_row1 u_weight}} {
    measure R $unit 1 [macro_pins $banks A_CLK] [cells_of [lmap bank $banks { string cat $bank _port }] read_data_q*]
}
foreach {unit instance} {lane0 u_lane0 lane1 u_lane1 weight u_weight_unit} {
    measure B $unit 1 all [cells_of $instance b_*]
    measure M $unit 1 all [cells_of $instance m_*]

    # Stage C ends at re-pairing registers and at the lane banks' pins
    set to_registers [worst all [cells_of $instance c_*]]
    set to_banks [worst [cells_of $instance *] [macro_pins $lane_banks A_*]]
    set found [lindex [lsort -real -decreasing -index 0 [lsearch -all -inline -not [list $to_registers $to_banks] {}]] 0]
    lappend rows [list C $unit 1 $found]
    if {[llength $found]} {
        puts [format "  %-2s %-9s %6.3f ns %5.1f%%" C $unit [lindex $found 0] [expr {100.0 * [lindex $found 0] / $period}]]
    } else {
        puts [format "  %-2s %-9s no path" C $unit]
    }
}

# Memory self-test stages, where the layout has them, both reported only:
# from the collars' registers through their muxes to the macros' pins (A),
# and from each capture register through the compare to its collar's fail
# registers (K)
set collar_ports [lmap unit [dict keys $macros] { string cat $unit _port }]
if {[llength [cells_of $collar_ports bist_fail*]]} {
    measure A collars 0 [cells_of $collar_ports bist_*] [macro_pins $all_macros A_*]
    foreach unit [lsort [dict keys $macros]] {
        measure K [string map {u_ "" _bank ""} $unit] 0 [cells_of ${unit}_port read_data_q*] [cells_of ${unit}_port bist_fail*]
    }
}

# Release 3.1's inverse saturation report, where the layout has it: from the
# lanes to the pulse registers, a stage of the lanes' pipeline, and on to the
# sticky bits, which is reported only
set pulses [get_cells -quiet inverse_saturation_q*]
if {[llength $pulses]} {
    measure S lanes 1 all $pulses
    measure S flags 0 $pulses [get_cells -quiet u_ahb_regs.u_eq_regs.inverse_saturated_q*]
}

# Forward saturation registers of the RTL, where the layout has them: the
# pulse pair beside each lane is a stage of the lanes, the sticky flags are
# reported only
set forward_pulses [get_cells -quiet forward_pulse*_q*]
if {[llength $forward_pulses]} {
    foreach lane {0 1} {
        measure S "forward lane$lane" 1 all [get_cells -quiet forward_pulse${lane}_q*]
    }
    measure S forward_flags 0 $forward_pulses [get_cells -quiet u_ahb_regs.u_eq_regs.forward_saturated_q*]
}

# Forward saturation registers of a metal-only ECO sit in spare cells, so
# they are taken by their use in the spare list, not by name: the pulse
# registers (S) are a stage of the lanes, the sticky flags are reported only
if {[info exists ::env(SPARE_LIST)]} {
    set spare_file $::env(SPARE_LIST)
    if {![file exists $spare_file]} {
        puts "stage table: FAIL, no spare list $spare_file"
        exit 1
    }
    set in [open $spare_file]
    set header [split [string trimright [gets $in] "\r"] ,]
    set columns [lmap column {island instance state use} { lsearch -exact $header $column }]
    if {-1 in $columns} {
        close $in
        puts "stage table: FAIL, $spare_file has no island, instance, state and use columns"
        exit 1
    }
    lassign $columns island_column instance_column state_column use_column
    set spare_uses [dict create]
    set spare_islands [dict create]
    while {[gets $in line] >= 0} {
        set fields [split [string trimright $line "\r"] ,]
        if {[lindex $fields $state_column] eq "used" && [lindex $fields $use_column] in {S flags}} {
            dict set spare_uses [lindex $fields $instance_column] [lindex $fields $use_column]
            dict set spare_islands [lindex $fields $instance_column] [lindex $fields $island_column]
        }
    }
    close $in

    # Find the listed cells by name, escapes aside
    set forward_cells [dict create S {} flags {}]
    set pulse_islands [dict create]
    set found_names {}
    foreach cell [get_cells *] {
        set name [string map {\\ ""} [get_full_name $cell]]
        if {[dict exists $spare_uses $name]} {
            dict lappend forward_cells [dict get $spare_uses $name] $cell
            if {[dict get $spare_uses $name] eq "S"} {
                dict lappend pulse_islands [dict get $spare_islands $name] $cell
            }
            lappend found_names $name
        }
    }
    foreach name [dict keys $spare_uses] {
        if {$name ni $found_names} {
            puts "stage table: FAIL, $spare_file lists $name, which the layout lacks"
            exit 1
        }
    }
    puts "spare list $spare_file: [llength [dict get $forward_cells S]] forward pulse and\
        [llength [dict get $forward_cells flags]] flag registers"
    measure S forward 1 all [dict get $forward_cells S]
    foreach island [lsort [dict keys $pulse_islands]] {
        measure S "forward $island" 1 all [dict get $pulse_islands $island]
    }
    measure S forward_flags 0 [dict get $forward_cells S] [dict get $forward_cells flags]
}

# Table beside the layout
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : [file dirname $def_file]}]
set table_file $out_dir/stage_table.csv
set table [open $table_file w]
puts $table "stage,unit,delay_ns,period_pct,limit_pct,result,startpoint,endpoint"
set failures 0
foreach row $rows {
    lassign $row stage unit judged found
    if {![llength $found]} {
        puts $table "$stage,$unit,,,$low-$high,no path,,"
        incr failures
        continue
    }
    lassign $found delay start end
    set share [expr {100.0 * $delay / $period}]
    set result [expr {!$judged ? "reported" : ($share >= $low && $share <= $high ? "pass" : "FAIL")}]
    if {$result eq "FAIL"} {
        incr failures
    }
    puts $table [format "%s,%s,%.3f,%.1f,%s,%s,%s,%s" $stage $unit $delay $share \
        [expr {$judged ? "$low-$high" : ""}] $result $start $end]
}
close $table
puts "stage table ($layout_stage): $table_file"
if {$failures} {
    puts [format "stage table: FAIL, %d stages outside %.0f to %.0f%% of %.3f ns or not found" $failures $low $high $period]
    exit 1
}
puts "stage table: PASS"
