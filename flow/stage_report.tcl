# Stage figures: clock tree and slack

# Late arrival at every register and SRAM clock pin of a clock, worst corner
proc clock_arrivals {clock} {
    set pins [all_registers -clock $clock -clock_pins]
    if {$clock eq "eq_clk"} {
        foreach pin [get_pins -quiet */A_CLK] {
            if {[lsearch -exact $pins $pin] < 0} {
                lappend pins $pin
            }
        }
    }
    lsort -real -index 1 [lmap pin $pins { list [get_full_name $pin] [get_property $pin arrival_max_rise] }]
}

proc clock_tree_report {file} {
    set out [open $file w]
    foreach clock {eq_clk hclk} {
        set arrivals [clock_arrivals $clock]
        if {![llength $arrivals]} {
            puts $out "$clock: no clock pins"
            continue
        }
        set macros [llength [lsearch -all -glob [lmap item $arrivals { lindex $item 0 }] */A_CLK]]
        lassign [lindex $arrivals 0] early_pin early
        lassign [lindex $arrivals end] late_pin late
        set line [format "%-6s %5d pins (%d SRAMs)  insertion %.3f ns  skew %.3f ns  earliest %.3f ns" \
            $clock [llength $arrivals] $macros $late [expr {$late - $early}] $early]
        puts $line
        puts $out $line
        puts $out "  latest   $late_pin"
        puts $out "  earliest $early_pin"
        foreach item [lsearch -all -inline -glob -index 0 $arrivals */A_CLK] {
            puts $out [format "  SRAM     %.3f ns  %s" [lindex $item 1] [lindex $item 0]]
        }
    }
    close $out
}

# Worst slack, total negative slack and failing ends of each mode and corner
proc slack_report {file} {
    set out [open $file w]
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        foreach side {max min} {
            set ends [find_timing_paths -scenes $scene -path_delay $side -group_path_count 100000 \
                -endpoint_path_count 1 -sort_by_slack]
            set slacks [lmap path $ends { get_property $path slack }]
            set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 0.0}]
            set total 0.0
            set failing 0
            foreach slack $slacks {
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                    incr failing
                }
            }
            set line [format "%-10s %-5s WNS %7.3f ns  TNS %9.3f ns  %5d failing of %d ends" $scene \
                [expr {$side eq "max" ? "setup" : "hold"}] $worst $total $failing [llength $slacks]]
            puts $line
            puts $out $line
        }
    }
    close $out
}
