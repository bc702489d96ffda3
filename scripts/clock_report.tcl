# eq_clk insertion delay and skew, and clock-tree slew against the SDC's limit

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set max_insertion 2.7
set max_skew 0.6
set failures 0

# Clock-path slew limit of the mode's constraints, if they set one
set sdc_file $::env(FDE_ROOT)/constraints/fde_$mode.sdc
if {$mode eq "func" && [info exists ::env(FDE_FUNC_SDC)]} {
    set sdc_file $::env(FDE_FUNC_SDC)
}
if {![file exists $sdc_file]} {
    puts "clock report: FAIL, no constraints $sdc_file"
    exit 1
}
set slew_limit ""
set slew_clocks {eq_clk hclk}
set sdc [open $sdc_file]
foreach line [split [read $sdc] \n] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
        foreach word [lrange $line 1 end] {
            if {[string is double -strict $word]} {
                set slew_limit $word
                break
            }
        }
        if {$slew_limit eq ""} {
            puts "clock report: FAIL, unread line: $line"
            exit 1
        }
        if {[regexp {get_clocks\s+\{?([^\]\}]+)} $line -> names]} {
            set slew_clocks $names
        }
    }
}
close $sdc
if {$slew_limit eq ""} {
    puts "clock report: $sdc_file sets no set_max_transition -clock_path, so clock-tree slew is not checked"
    if {$corner ne "slow" || $mode ne "func"} {
        exit 0
    }
}

source [file dirname [info script]]/load_layout.tcl

# Insertion delay and skew are judged at the slow corner in functional mode
if {$corner eq "slow" && $mode eq "func"} {
    if {!$tree_built} {
        puts "clock report: FAIL, $def_file has no clock tree (a clock net drives $clock_fanout pins)"
        incr failures
    }
    set_propagated_clock [all_clocks]

    # Every register and SRAM clock pin of eq_clk
    set sinks [all_registers -clock eq_clk -clock_pins]
    set srams [llength [lsearch -all [lmap pin $sinks { get_property $pin lib_pin_name }] A_CLK]]
    set expected_srams [expr {[info exists ::env(MACRO_COUNT)] ? $::env(MACRO_COUNT) : 8}]
    if {$srams != $expected_srams} {
        puts "clock report: FAIL, $srams of $expected_srams SRAM clock pins are on eq_clk"
        incr failures
    }
    set arrivals [lsort -real -index 1 [lmap pin $sinks { list [get_full_name $pin] [get_property $pin arrival_max_rise] }]]
    if {![llength $arrivals]} {
        puts "clock report: FAIL, no clock pins on eq_clk"
        exit 1
    }
    set earliest [lindex $arrivals 0]
    set latest [lindex $arrivals end]
    set insertion [lindex $latest 1]
    set skew [expr {$insertion - [lindex $earliest 1]}]
    puts [format "eq_clk at %d clock pins (%d SRAMs), slow corner, late arrivals with the SDC's derates" [llength $arrivals] $srams]
    puts [format "  insertion delay %.3f ns (limit %.1f) at %s" $insertion $max_insertion [lindex $latest 0]]
    puts [format "  skew            %.3f ns (limit %.1f), earliest %.3f ns at %s" $skew $max_skew [lindex $earliest 1] [lindex $earliest 0]]
    foreach item [lrange $arrivals end-4 end] {
        puts [format "    %.3f ns  %s" [lindex $item 1] [lindex $item 0]]
    }
    # Lead of each SRAM clock pin over the earliest of its capture registers,
    # and the skew of the registers alone
    set register_arrivals {}
    set leads_found [dict create]
    foreach item $arrivals {
        if {![string match */A_CLK [lindex $item 0]]} {
            lappend register_arrivals [lindex $item 1]
        }
    }
    puts [format "  skew of the registers alone %.3f ns" [expr {[lindex $register_arrivals end] - [lindex $register_arrivals 0]}]]
    foreach item $arrivals {
        if {![string match */A_CLK [lindex $item 0]]} continue
        set unit [lindex [split [lindex $item 0] .] 0]
        set captures [lmap pin [get_pins -quiet ${unit}_port.read_data_q*/CLK] { get_property $pin arrival_max_rise }]
        if {![llength $captures]} continue
        set lead [expr {[tcl::mathfunc::min {*}$captures] - [lindex $item 1]}]
        puts [format "  lead of %s over its capture registers %.3f ns" [lindex $item 0] $lead]

        # Hold the leading SRAMs that the build names to its window
        if {[info exists ::env(CLOCK_LEAD_UNITS)] && $unit in $::env(CLOCK_LEAD_UNITS)} {
            lassign $::env(CLOCK_LEAD_WINDOW) lead_low lead_high
            dict set leads_found $unit 1
            if {$lead < $lead_low || $lead > $lead_high} {
                puts [format "clock report: FAIL, the lead of %s is %.3f ns, outside %s to %s ns" $unit $lead $lead_low $lead_high]
                incr failures
            }
        }
    }
    if {[info exists ::env(CLOCK_LEAD_UNITS)]} {
        foreach unit $::env(CLOCK_LEAD_UNITS) {
            if {![dict exists $leads_found $unit]} {
                puts "clock report: FAIL, no lead measured for $unit"
                incr failures
            }
        }
    }
    if {$insertion > $max_insertion} {
        puts "clock report: FAIL, insertion delay above $max_insertion ns"
        incr failures
    }
    if {$skew > $max_skew} {
        puts "clock report: FAIL, skew above $max_skew ns"
        incr failures
    }
}

# Slew at every pin of the clock trees
if {$slew_limit ne ""} {
    set worst {0 none}
    set over 0
    set clock_pins [lindex [clock_network $slew_clocks] 0]
    foreach iterm $clock_pins {
        # Database names keep the escapes that the timer's patterns need
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {![llength $pin]} {
            puts "clock report: FAIL, the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            exit 1
        }
        set slew [get_property $pin slew_max]
        if {$slew > [lindex $worst 0]} {
            set worst [list $slew [get_full_name $pin]]
        }
        if {$slew > $slew_limit} {
            incr over
        }
    }
    puts [format "clock-tree slew of %s, %s corner, %s mode: %d pins, worst %.3f ns at %s (limit %s)" \
        $slew_clocks $corner $mode [llength $clock_pins] {*}$worst $slew_limit]
    if {$over} {
        puts "clock report: FAIL, $over clock-tree pins above $slew_limit ns"
        incr failures
    }
}

if {$failures} {
    puts "clock report ($corner, $mode): FAIL"
    exit 1
}
puts "clock report ($corner, $mode): PASS"
