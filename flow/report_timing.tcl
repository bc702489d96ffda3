# Placed timing by mode and corner

set mode $::env(MODE)
set out $::env(OUT)

# Both corners, SRAM views included
define_corners slow fast
set platform $::env(PLATFORM_DIR)
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach view $::env(SRAM_VIEWS) {
    read_liberty -corner [expr {[string match *_slow_* $view] ? "slow" : "fast"}] $view
}
read_db $::env(ODB_FILE)
set sdc $::env(FDE_ROOT)/constraints/fde_$mode.sdc
if {$mode eq "func" && [info exists ::env(FDE_FUNC_SDC)]} {
    set sdc $::env(FDE_FUNC_SDC)
}
read_sdc $sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Unit and pipeline stage of a path's end, from the instance and register names
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return port
    }
    set inst [string range $name 0 [string last / $name]-1]
    set dot [string first . $inst]
    expr {$dot < 0 ? "top" : [string range $inst 0 $dot-1]}
}

proc stage_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return port
    }
    set pin_name [string range $name [string last / $name]+1 end]
    set inst [string range $name 0 [string last / $name]-1]
    if {[string match A_* $pin_name]} {
        return [expr {[string match A_DIN* $pin_name] ? "C (SRAM data)" : "A (SRAM control)"}]
    }
    set register [lindex [split $inst .] end]
    foreach {pattern stage} {b_* B m_* M c_* C read_data_q* R} {
        if {[string match $pattern $register]} {
            return $stage
        }
    }
    return other
}

# Slack at each end, worst first
proc ends {corner side} {
    find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack
}

set summary [open $out/$mode.txt w]
foreach {corner side} {slow max fast min} {
    set paths [ends $corner $side]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts $summary [format "%-6s %-5s %-5s WNS %8.3f ns  TNS %10.3f ns  %6d failing of %d ends" \
        $mode $corner $check $worst $total $failing [llength $paths]]

    # Worst end of each unit and stage
    if {$side ne "max"} continue
    set groups [dict create]
    foreach path $paths {
        set end [get_property $path endpoint]
        set key [list [unit_of $end] [stage_of $end]]
        if {![dict exists $groups $key]} {
            dict set groups $key [list $path 0]
        }
        if {[get_property $path slack] < 0} {
            dict set groups $key [list [lindex [dict get $groups $key] 0] [expr {[lindex [dict get $groups $key] 1] + 1}]]
        }
    }
    puts $summary [format "  %-18s %-18s %8s %7s  %s" unit stage slack failing "worst path"]
    set detail [open $out/${mode}_${corner}_paths.txt w]
    foreach key [lsort -real -index 1 [lmap key [dict keys $groups] { list $key [get_property [lindex [dict get $groups $key] 0] slack] }]] {
        lassign [dict get $groups [lindex $key 0]] path count
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $summary [format "  %-18s %-18s %8.3f %7d  %s -> %s" {*}[lindex $key 0] [get_property $path slack] $count $start $end]
        puts $detail "# [lindex $key 0]"
        with_output_to_variable text [list report_checks -path_delay max -corner $corner \
            -from [get_property $path startpoint] -to [get_property $path endpoint] -fields {fanout cap slew} -digits 3]
        puts $detail $text
    }
    close $detail
}
close $summary
