# Scan chains stitched by location

source [file dirname [info script]]/scan_cells.tcl
set block [ord::get_db_block]

# Chains per clock, numbered as the scan ports
set chain_clocks {eq_clk 7 hclk 1}
set first_stages {*.stage1_q*}

# Follow a clock pin back through gates and buffers to its port
proc clock_port {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Split a list of {inst x y} into parts of near-equal size by recursive bisection
proc bisect {items parts} {
    if {$parts == 1} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $items]
    set low [expr {$parts / 2}]
    set cut [expr {round(double([llength $items]) * $low / $parts)}]
    concat [bisect [lrange $sorted 0 $cut-1] $low] [bisect [lrange $sorted $cut end] [expr {$parts - $low}]]
}

# Order a part as a serpentine of bands across its longer side
proc serpentine {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0}]
    set along [expr {$width >= $height ? 1 : 2}]
    set across [expr {3 - $along}]
    set band [expr {max(3.78, sqrt($width * $height / [llength $items]))}]
    set origin [tcl::mathfunc::min {*}[lmap item $items { lindex $item $across }]]
    set bands {}
    foreach item $items {
        dict lappend bands [expr {int(([lindex $item $across] - $origin) / $band)}] $item
    }
    set ordered {}
    set forward 1
    foreach key [lsort -integer [dict keys $bands]] {
        set row [lsort -real -index $along [dict get $bands $key]]
        lappend ordered {*}[expr {$forward ? $row : [lreverse $row]}]
        set forward [expr {!$forward}]
    }
    return $ordered
}

# The net that carries a scan input into the core, past any port buffer
proc scan_source {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
    }
    return $net
}

# The pin that takes a scan output, past any port buffer; constant drivers go
proc scan_sink {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set input [$inst findITerm A]
                set old [$input getNet]
                $input disconnect
                if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && ![llength [$old getBTerms]]} {
                    foreach tie [$old getITerms] { odb::dbInst_destroy [$tie getInst] }
                    odb::dbNet_destroy $old
                }
                return [list iterm $input]
            }
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
                $bterm disconnect
                if {[llength [$net getITerms]] <= 1} {
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $net
                }
                return [list bterm $bterm]
            }
        }
        $bterm disconnect
    }
    return [list bterm $bterm]
}

# Whether a reset pin is driven, past buffers, by a reset rather than a tie cell
proc reset_driven {iterm} {
    if {$iterm eq "NULL"} {
        return 0
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return 1
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master]} {
            return [expr {![string match sg13g2_tie* $master]}]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Registers in the input cone of a register, or "data" where the cone reaches a macro
proc cone {inst} {
    set scan_masters [dict values $::scan_twin]
    set sources {}
    set seen [dict create]
    set nets [list [[$inst findITerm D] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            if {[[$source getMaster] isBlock]} {
                return data
            }
            if {[[$source getMaster] getName] in $scan_masters} {
                lappend sources $source
                continue
            }
            foreach input [$source getITerms] {
                if {[$input isInputSignal]} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return $sources
}

# Collect the scan flip-flops by clock
set scan_masters [dict values $::scan_twin]
set domains [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $chain_clocks $clock]} {
        utl::error FLW 911 "Scan flip-flop [$inst getName] is clocked from '$clock', which has no chains"
    }
    set box [$inst getBBox]
    dict lappend domains $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Whether SRAM data can reach a register, through any registers before it
# A register with a reset can still take unknown data in functional mode (the
# output slots load SRAM words), and its scan output is then unknown after
# reset, so chains end only on registers that SRAM data never reaches.
set ::cones [dict create]
proc loads_data {inst} {
    set waiting [list $inst]
    set seen [dict create $inst 1]
    while {[llength $waiting]} {
        set waiting [lassign $waiting register]
        if {![dict exists $::cones $register]} {
            dict set ::cones $register [cone $register]
        }
        set sources [dict get $::cones $register]
        if {$sources eq "data"} {
            return 1
        }
        foreach source $sources {
            if {![dict exists $seen $source]} {
                dict set seen $source 1
                lappend waiting $source
            }
        }
    }
    return 0
}

proc distance {from to} {
    expr {abs([lindex $from 1] - [lindex $to 1]) + abs([lindex $from 2] - [lindex $to 2])}
}

# Stitch each chain from its scan input to its scan output
set chain 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach {clock count} $chain_clocks {
    if {![dict exists $domains $clock]} {
        utl::error FLW 912 "No scan flip-flops on $clock"
    }
    foreach part [bisect [dict get $domains $clock] $count] {
        set order [serpentine $part]

        # Start at the end nearer the scan ports on the south edge
        if {[lindex $order 0 2] > [lindex $order end 2]} {
            set order [lreverse $order]
        }

        # End on a register that the reset clears and that loads no data, never
        # on a synchronizer's first stage, taken from where it adds least wire
        set last [lindex $order end]
        set candidates {}
        for {set at 0} {$at < [llength $order]} {incr at} {
            set item [lindex $order $at]
            set inst [lindex $item 0]
            if {[string match $first_stages [$inst getName]] || ![reset_driven [$inst findITerm RESET_B]] ||
                [reset_driven [$inst findITerm SET_B]]} continue
            set added [distance $last $item]
            if {$at > 0 && $at < [llength $order] - 1} {
                set before [lindex $order $at-1]
                set after [lindex $order $at+1]
                set added [expr {$added + [distance $before $after] - [distance $before $item] - [distance $item $after]}]
            }
            lappend candidates [list $at $added]
        }
        set end ""
        foreach candidate [lsort -real -index 1 $candidates] {
            if {![loads_data [lindex $order [lindex $candidate 0] 0]]} {
                set end [lindex $candidate 0]
                break
            }
        }
        if {$end eq ""} {
            utl::error FLW 913 "Scan chain $chain on $clock has no flip-flop that the reset clears to end on"
        }
        set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

        set net [scan_source "scan_in\[$chain\]"]
        foreach item $order {
            set inst [lindex $item 0]
            [$inst findITerm SCD] connect $net
            set q [$inst findITerm Q]
            set net [$q getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
                $q connect $net
            }
        }
        lassign [scan_sink "scan_out\[$chain\]"] kind sink
        $sink connect $net
        puts [format "Scan chain %d on %s: %d flip-flops, %s to %s" $chain $clock [llength $order] \
            [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
        puts $report "$chain $clock [llength $order] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]"
        incr chain
    }
}
close $report
