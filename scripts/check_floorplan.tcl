# Floorplan and scan check

source [file dirname [info script]]/../flow/scan_cells.tcl
source $::env(OUTLINE)
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc result {name passed detail} {
    global failures
    puts [format "%-4s %-34s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr failures
    }
}

# Outline: 1.6:1, long side east-west, 53% from the synthesized scan netlist
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_width / $core_height}]
result outline [expr {abs($ratio - 1.6) <= 0.01}] [format "core %.2f x %.2f um, %.3f:1" $core_width $core_height $ratio]
set start [expr {($::outline(cell_area) + $::outline(macro_area)) / ($core_width * $core_height)}]
result "starting utilization" [expr {abs($start - $::outline(utilization)) <= 0.005}] [format "%.1f%% of the core" [expr {100 * $start}]]

# Placed utilization, counted as the sign-off does
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set placed [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
result "placed utilization" [expr {$placed <= 0.60}] [format "%.1f%% of the core (at most 60%%)" [expr {100 * $placed}]]

# Cell density by channel, for the record
foreach {label y1 y2} [list \
    "south strip" $::outline(margin_y) $::outline(ring_y) \
    "channel B" [expr {$::outline(ring_y) + $::outline(wide_height)}] $::outline(weight_y) \
    "channel A" [expr {$::outline(lane_b_y) + $::outline(narrow_height)}] $::outline(lane_a_y)] {
    set area 0.0
    foreach inst $cells {
        set y [um [lindex [$inst getLocation] 1]]
        if {$y >= $y1 && $y < $y2} {
            set master [$inst getMaster]
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    puts [format "     %-34s %.0f um2 of cells, %.0f%% of its area" $label $area [expr {100 * $area / ($y2 - $y1) / $core_width}]]
}

# Every instance is placed
set unplaced [llength [lmap inst [$block getInsts] { if {[$inst isPlaced]} continue; set inst }]]
result placement [expr {$unplaced == 0}] "$unplaced unplaced instances"

# Macros: unrotated, and their signal pins face a logic channel
set channel_depth 20.0
set channels [list \
    B [expr {round(($::outline(ring_y) + $::outline(wide_height)) * $dbu)}] [expr {round($::outline(weight_y) * $dbu)}] \
    A [expr {round(($::outline(lane_b_y) + $::outline(narrow_height)) * $dbu)}] [expr {round($::outline(lane_a_y) * $dbu)}]]
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set pins_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set pins_y [expr {$pins_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set facing [expr {$pins_y / $count > ([$box yMin] + [$box yMax]) / 2.0 ? "up" : "down"}]
    if {$facing eq "up"} {
        set y1 [$box yMax]
        set y2 [expr {$y1 + round($channel_depth * $dbu)}]
    } else {
        set y2 [$box yMin]
        set y1 [expr {$y2 - round($channel_depth * $dbu)}]
    }
    set channel ""
    foreach {label low high} $channels {
        if {$y1 >= $low && $y2 <= $high} {
            set channel $label
        }
    }
    set expected [expr {$facing eq "up" ? "MX" : "R0"}]
    result "macro $name" [expr {$orient in {R0 MX} && $channel ne "" && $orient eq $expected}] \
        "$orient, pins face $facing into [expr {$channel eq "" ? "no logic channel" : "channel $channel"}]"
}

# Keep-outs: no cell near a macro or inside a hard blockage, only buffers in soft ones
set halo_x [expr {round(4.8 * $dbu) - 1}]
set halo_y [expr {round(7.56 * $dbu) - 1}]
set near 0
set inside 0
set soft_used 0.0
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMax] > [$mbox xMin] - $halo_x && [$box xMin] < [$mbox xMax] + $halo_x &&
            [$box yMax] > [$mbox yMin] - $halo_y && [$box yMin] < [$mbox yMax] + $halo_y} {
            incr near
        }
    }
    foreach blockage [$block getBlockages] {
        set bbox [$blockage getBBox]
        if {[$box xMax] > [$bbox xMin] && [$box xMin] < [$bbox xMax] && [$box yMax] > [$bbox yMin] && [$box yMin] < [$bbox yMax]} {
            if {![$blockage isSoft]} {
                incr inside
            } elseif {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
                set soft_used [expr {$soft_used + [um [$box getDX]] * [um [$box getDY]]}]
            }
        }
    }
}
set hard 0
set soft 0
set soft_area 0.0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
        set bbox [$blockage getBBox]
        set soft_area [expr {$soft_area + [um [$bbox getDX]] * [um [$bbox getDY]]}]
    } else {
        incr hard
    }
}
result "macro keep-outs" [expr {$near == 0}] "$near cells within 4.8 um across or 7.56 um along a macro edge"
result "hard blockages" [expr {$hard >= 2 && $inside == 0}] "$hard blockages, $inside cells inside"
set soft_fill [expr {$soft_area > 0 ? 100 * $soft_used / $soft_area : 100}]
result "soft blockages" [expr {$soft >= 7 && $soft_fill <= 5}] [format "%d blockages, %.1f%% filled with logic (at most 5%%)" $soft $soft_fill]

# Pin sides
set die [$block getDieArea]
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc edge_of {x y} {
    set die [[ord::get_db_block] getDieArea]
    if {$y <= [$die yMin] + 1000} { return south }
    if {$y >= [$die yMax] - 1000} { return north }
    if {$x <= [$die xMin] + 1000} { return west }
    return east
}
set channel_b [list [expr {round(($::outline(ring_y) + $::outline(wide_height)) * $dbu)}] [expr {round($::outline(weight_y) * $dbu)}]]
set channel_a [list [expr {round(($::outline(lane_b_y) + $::outline(narrow_height)) * $dbu)}] [expr {round($::outline(lane_a_y) * $dbu)}]]
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_place $name] x y
    set edge [edge_of $x $y]
    if {[string match chip_in_* $name]} {
        set good [expr {$edge eq "west" && $y >= [lindex $channel_b 0] && $y <= [lindex $channel_b 1]}]
    } elseif {[string match chip_out_* $name]} {
        set good [expr {$edge eq "east" && $y >= [lindex $channel_a 0] && $y <= [lindex $channel_a 1]}]
    } elseif {$name in {eq_clk eq_rst_n}} {
        set good [expr {$edge in {south west} && $x + $y <= round(50.0 * $dbu)}]
    } else {
        set good [expr {$edge eq "south"}]
    }
    if {!$good} {
        lappend misplaced "$name ($edge)"
    }
}
result "pin sides" [expr {![llength $misplaced]}] "[llength [$block getBTerms]] pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# Supply: TopMetal1 pins, no TopMetal2 anywhere, signals up to the limits' top layer
set layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            dict set layers [[$wire getTechLayer] getName] 1
        }
    }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set supply_pins [[$box getTechLayer] getName] 1
        }
    }
}
result "supply layers" [expr {![dict exists $layers TopMetal2] && [dict keys $supply_pins] eq "TopMetal1"}] \
    "grid on [lsort [dict keys $layers]], supply pins on [dict keys $supply_pins]"
set limits [read [open $::env(LIMITS)]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
set config [read [open $::env(CONFIG)]]
foreach {line included} [regexp -all -inline -line {^include\s+\$\(FDE_ROOT\)/(\S+)} $config] {
    append config \n [read [open $included]]
}
if {![regexp {MAX_ROUTING_LAYER\s*=\s*(\w+)} $config -> max_layer]} {
    set max_layer "none in $::env(CONFIG)"
}
result "routing layers" [expr {$max_layer eq $top_layer}] "flow routes up to $max_layer, the limit is $top_layer"

# Scan: every flip-flop is a scan flip-flop
set plain 0
set scan {}
set scan_masters [dict values $::scan_twin]
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[dict exists $::scan_twin $master]} {
        incr plain
    } elseif {$master in $scan_masters} {
        dict set scan [$inst getName] 0
    }
}
result "scan flip-flops" [expr {$plain == 0 && [dict size $scan] > 0}] "[dict size $scan] scan, $plain plain"

# Follow a net through buffers to the scan inputs and output ports it reaches
proc next_stops {net} {
    set flops {}
    set ports {}
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set onward {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend ports [$bterm getName]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend flops [$iterm getInst]
                } elseif {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                    lappend onward [[[$iterm getInst] findITerm X] getNet]
                }
            }
        }
        set nets $onward
    }
    list $flops $ports
}

proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# Chains: 0 to 6 on eq_clk, 7 on hclk, none across clocks, none ending on a first stage
set on_chains 0
for {set chain 0} {$chain < 8} {incr chain} {
    set expected [expr {$chain < 7 ? "eq_clk" : "hclk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    set end ""
    set forks 0
    while {$net ne "NULL" && $length <= [dict size $scan]} {
        lassign [next_stops $net] flops ports
        if {![llength $flops]} {
            set end $ports
            break
        }
        incr forks [expr {[llength $flops] > 1}]
        set last [lindex $flops 0]
        dict incr scan [$last getName]
        dict set clocks [clock_port $last] 1
        incr length
        set net [[$last findITerm Q] getNet]
    }
    incr on_chains $length
    set good [expr {"scan_out\[$chain\]" in $end && [dict keys $clocks] eq $expected && !$forks}]
    set ends_on_first [expr {$last ne "" && [string match {*.stage1_q*} [$last getName]]}]
    result "scan chain $chain" [expr {$good && !$ends_on_first && $length > 0}] \
        "$length flip-flops on [dict keys $clocks], ends at [lindex $end 0][expr {$ends_on_first ? " from a synchronizer's first stage" : ""}][expr {$forks ? ", $forks forks" : ""}]"
}
set stray [llength [lmap {name count} $scan { if {$count == 1} continue; set name }]]
result "chain membership" [expr {$stray == 0 && $on_chains == [dict size $scan]}] "$on_chains of [dict size $scan] scan flip-flops, $stray on no chain or on two"

puts [expr {$failures ? "Floorplan check: $failures failed" : "Floorplan check: all passed"}]
exit [expr {$failures ? 1 : 0}]
