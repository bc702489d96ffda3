# Floorplan and scan check

source [file dirname [info script]]/../flow/scan_cells.tcl
foreach name {OUTLINE DEF_FILE CONFIG LIMITS} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL: $name names no readable file"
        puts "Floorplan check: 1 failed"
        exit 1
    }
}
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

# Read a layout settings file, each include in its place, so that a later
# setting wins as it does in make
set root [expr {[info exists ::env(FDE_ROOT)] ? $::env(FDE_ROOT) : [file normalize [file dirname [info script]]/..]}]
set settings [dict create]
set settings_files {}
proc read_settings {path depth} {
    global settings settings_files root
    if {$depth > 8 || ![file readable $path]} {
        error "cannot read $path"
    }
    lappend settings_files [string map [list $root/ ""] $path]
    set channel [open $path]
    set text [regsub -all {\\\n} [read $channel] " "]
    close $channel
    foreach line [split $text \n] {
        regsub {#.*} $line "" line
        if {[regexp {^\s*(-?)include\s+(.+?)\s*$} $line -> optional paths]} {
            foreach included [string map [list {$(FDE_ROOT)} $root] $paths] {
                if {$optional eq "-" && ([string match {*$(*} $included] || ![file exists $included])} continue
                read_settings $included [expr {$depth + 1}]
            }
        } elseif {[regexp {^\s*(?:export\s+)?([A-Za-z_]\w*)\s*([:?+]?=)\s*(.*?)\s*$} $line -> name operator value]} {
            if {$operator eq "?=" && [dict exists $settings $name]} continue
            if {$operator eq "+=" && [dict exists $settings $name]} {
                set value "[dict get $settings $name] $value"
            }
            dict set settings $name $value
        }
    }
}
if {[catch {read_settings $::env(CONFIG) 0} problem]} {
    result "flow settings" 0 "$::env(CONFIG): $problem"
} else {
    result "flow settings" 1 [join $settings_files ", "]
}
proc setting {name} {
    if {![dict exists $::settings $name]} {
        return ""
    }
    dict get $::settings $name
}
set spine_south_open [string is true -strict [setting FDE_SPINE_SOUTH_OPEN]]

# The six-macro outline has three macro rows: the 1024x64 row, whose top
# closes the spine's south end, then the lane banks b, whose backs end
# channel B (weight_y), and the lane banks a. It has no back gap.
set six_rows [expr {[info exists ::outline(layout)] && $::outline(layout) eq "six"}]

# Outline: 1.6:1, long side east-west, at the scan netlist's utilization
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_width / $core_height}]
result outline [expr {abs($ratio - 1.6) <= 0.01}] [format "core %.2f x %.2f um, %.3f:1" $core_width $core_height $ratio]
set start [expr {($::outline(cell_area) + $::outline(macro_area)) / ($core_width * $core_height)}]
result "starting utilization" [expr {abs($start - $::outline(utilization)) <= 0.005}] [format "%.1f%% of the core" [expr {100 * $start}]]

# Placed utilization, counted as the sign-off does, at most 60% unless the
# build gives PLACED_CAP in percent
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
set placed_cap 60
if {[info exists ::env(PLACED_CAP)] && $::env(PLACED_CAP) ne ""} {
    set placed_cap $::env(PLACED_CAP)
}
if {![string is double -strict $placed_cap]} {
    result "placed utilization" 0 "PLACED_CAP is \"$placed_cap\", not a percentage"
} else {
    result "placed utilization" [expr {100 * $placed <= $placed_cap}] \
        [format "%.1f%% of the core (at most %g%%)" [expr {100 * $placed}] $placed_cap]
}

# Cell density by channel, over the rows less the blockages, the spine
# between macro rows and the back gap
proc box_set {x1 y1 x2 y2} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    odb::newSetFromRect {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
}
proc set_area {shapes} {
    set area 0.0
    foreach rect [odb::getRectangles $shapes] {
        set area [expr {$area + [um [$rect dx]] * [um [$rect dy]]}]
    }
    return $area
}
set core_x1 [um [$core xMin]]
set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]
set west_x $::outline(west_macro_x)
set east_x $::outline(east_macro_x)
set spine_x [expr {$west_x + $::outline(macro_width)}]
set east_edge [expr {$east_x + $::outline(macro_width)}]
set ring_top [expr {$::outline(ring_y) + $::outline(wide_height)}]
set weight_top [expr {$::outline(weight_y) + $::outline(wide_height)}]
set lane_b_top [expr {$::outline(lane_b_y) + $::outline(narrow_height)}]

# Collect the rows, then what no cell may take
set open_area [odb::newSetFromRect 0 0 0 0]
foreach row [$block getRows] {
    set box [$row getBBox]
    set open_area [odb::orSet $open_area [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
set closed {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend closed [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set bank_spine_x1 $spine_x
set bank_spine_x2 $east_x
if {$six_rows} {
    set bank_spine_x1 [expr {$::outline(bank_west_x) + $::outline(macro_width)}]
    set bank_spine_x2 $::outline(bank_east_x)
}
lappend closed \
    [list $bank_spine_x1 $::outline(weight_y) $bank_spine_x2 $lane_b_top] \
    [list $bank_spine_x1 $::outline(lane_a_y) $bank_spine_x2 $core_y2]
if {!$six_rows} {
    lappend closed \
        [list $west_x $weight_top $spine_x $::outline(lane_b_y)] \
        [list $east_x $weight_top $east_edge $::outline(lane_b_y)]
}
if {!$spine_south_open} {
    lappend closed [list $spine_x $::outline(ring_y) $east_x $ring_top]
}
foreach box $closed {
    set open_area [odb::subtractSet $open_area [box_set {*}$box]]
}

# Channels, south to north, then the side columns
set channels [list \
    "south strip" [list $core_x1 $core_y1 $core_x2 $::outline(ring_y)] \
    "spine's south end" [list $spine_x $::outline(ring_y) $east_x $ring_top] \
    "channel B" [list $west_x $ring_top $east_edge $::outline(weight_y)] \
    "channel A" [list $west_x $lane_b_top $east_edge $::outline(lane_a_y)] \
    "west column" [list $core_x1 $::outline(ring_y) $west_x $core_y2] \
    "east column" [list $east_edge $::outline(ring_y) $core_x2 $core_y2]]
if {$six_rows} {
    set channels [list \
        "south strip" [list $core_x1 $core_y1 $core_x2 $::outline(ring_y)] \
        "spine's south end" [list $spine_x $::outline(ring_y) $east_x $ring_top] \
        "channel B" [list $core_x1 $ring_top $core_x2 $::outline(weight_y)] \
        "channel A" [list $core_x1 $lane_b_top $core_x2 $::outline(lane_a_y)] \
        "west column" [list $core_x1 $::outline(ring_y) $west_x $ring_top] \
        "east column" [list $east_edge $::outline(ring_y) $core_x2 $ring_top]]
}

# Sum the cells by their centres, physical-only cells left out
set cells_in [dict create]
set cells_closed 0.0
set cells_elsewhere 0.0
foreach inst $cells {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set inside 0
    foreach closed_box $closed {
        lassign $closed_box x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            set inside 1
            break
        }
    }
    if {$inside} {
        set cells_closed [expr {$cells_closed + $area}]
        continue
    }
    set channel ""
    foreach {label channel_box} $channels {
        lassign $channel_box x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            set channel $label
            break
        }
    }
    if {$channel eq ""} {
        set cells_elsewhere [expr {$cells_elsewhere + $area}]
    } else {
        dict set cells_in $channel [expr {([dict exists $cells_in $channel] ? [dict get $cells_in $channel] : 0.0) + $area}]
    }
}

# Judge each channel against the settings' cap, or print it where none is set
set cap [setting FDE_CHANNEL_DENSITY_CAP]
if {$cap ne "" && !([string is double -strict $cap] && $cap > 0 && $cap <= 1)} {
    result "channel density cap" 0 "FDE_CHANNEL_DENSITY_CAP is \"$cap\", not a fraction of the area"
    set cap ""
}
set total_cells 0.0
set total_open 0.0
foreach {label channel_box} $channels {
    set open [set_area [odb::andSet $open_area [box_set {*}$channel_box]]]
    set area [expr {[dict exists $cells_in $label] ? [dict get $cells_in $label] : 0.0}]
    set total_cells [expr {$total_cells + $area}]
    set total_open [expr {$total_open + $open}]
    if {$open <= 0} {
        if {$label in {"south strip" "channel B" "channel A"} || ($label eq "spine's south end" && $spine_south_open)} {
            result "$label density" 0 "no area where cells can go"
        }
        continue
    }
    set density [expr {100 * $area / $open}]
    set figures [format "%.0f um2 of cells in %.0f um2 where cells can go, %.1f%%" $area $open $density]
    if {$cap eq ""} {
        puts [format "     %-34s %s" "$label density" $figures]
    } else {
        result "$label density" [expr {$density <= 100 * $cap}] [format "%s (at most %g%%)" $figures [expr {100 * $cap}]]
    }
}
set rest [expr {$cells_elsewhere > 0 ? [format ", %.0f um2 outside the channels" $cells_elsewhere] : ""}]
puts [format "     %-34s %.0f um2 of cells in %.0f um2, %.1f%%, and %.0f um2 of cells in blockages%s" "all channels" \
    $total_cells $total_open [expr {100 * $total_cells / max($total_open, 1.0)}] $cells_closed $rest]
if {[setting FDE_CHANNEL_DENSITY_CAP] eq ""} {
    puts [format "     %-34s %s" "channel density cap" "none in the settings (FDE_CHANNEL_DENSITY_CAP), figures only"]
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
set hard_expected [expr {$six_rows ? 0 : 2}]
result "hard blockages" [expr {$hard >= $hard_expected && $inside == 0}] "$hard blockages, $inside cells inside"
set soft_fill [expr {$soft_area > 0 ? 100 * $soft_used / $soft_area : 100}]
set soft_expected [expr {$spine_south_open ? 5 : 7}]
result "soft blockages" [expr {$soft >= $soft_expected && $soft_fill <= 5}] [format "%d blockages, %.1f%% filled with logic (at most 5%%)" $soft $soft_fill]

# Side columns of the six-macro outline: rows beside the macro rows reach
# the grid only inside their column, so a column with rows holds a VSS and a
# VDD strap of TopMetal1, each with vias down to the rails
if {$six_rows} {
    set straps {}
    set top_vias {}
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    set via [$wire getTechVia]
                    if {$via eq "NULL"} {
                        set via [$wire getBlockVia]
                    }
                    if {$via ne "NULL" && [[$via getTopLayer] getName] eq "TopMetal1"} {
                        lappend top_vias [list $net_name [um [expr {([$wire xMin] + [$wire xMax]) / 2}]]]
                    }
                } elseif {[[$wire getTechLayer] getName] eq "TopMetal1"} {
                    lappend straps [list $net_name [um [$wire xMin]] [um [$wire xMax]]]
                }
            }
        }
    }
    foreach {label x1 x2} [list "west column" $core_x1 $west_x "east column" $east_edge $core_x2] {
        set rows 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[um [$box xMax]] > $x1 && [um [$box xMin]] < $x2 && [um [$box yMin]] >= $::outline(ring_y) - 0.01} {
                incr rows
            }
        }
        set held {}
        foreach strap $straps {
            lassign $strap net_name strap_x1 strap_x2
            if {$strap_x1 < $x1 || $strap_x2 > $x2} continue
            set cuts 0
            foreach via $top_vias {
                lassign $via via_net via_x
                if {$via_net eq $net_name && $via_x >= $strap_x1 && $via_x <= $strap_x2} {
                    incr cuts
                }
            }
            if {$cuts} {
                dict set held $net_name [format "%.1f" [expr {($strap_x1 + $strap_x2) / 2}]]
            }
        }
        set pair [expr {[dict exists $held VDD] && [dict exists $held VSS]}]
        set detail [format "%.2f um wide, %d rows beside the macro rows, " [expr {$x2 - $x1}] $rows]
        if {[dict size $held]} {
            append detail "straps with vias at [join [lmap {net_name x} $held { string cat $net_name " " $x }] {, }] um"
        } else {
            append detail "no strap with vias"
        }
        result "$label grid" [expr {$rows == 0 || $pair}] $detail
    }
}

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
set max_layer [setting MAX_ROUTING_LAYER]
if {$max_layer eq ""} {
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
