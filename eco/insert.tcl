# Patched cones in the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_0_start.odb 7_0_start.sdc
source $::env(FDE_ROOT)/flow/scan_cells.tcl
source $::env(FDE_ROOT)/eco/fill.tcl
source $::env(ECO_CONES)
set db [ord::get_db]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set max_fanout 8

# Report and stop
proc fail {message} {
    puts "ECO: FAIL, $message"
    exit 1
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Names in the layout escape the brackets of bus bits
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Index the registers by their name without the cell suffix
set registers [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict lappend registers [string map {\\ {}} [lindex [split [$inst getName] "\$"] 0]] $inst
    }
}
proc register {base} {
    if {![dict exists $::registers $base]} {
        fail "no register $base in the layout"
    }
    set insts [dict get $::registers $base]
    foreach inst $insts {
        if {![string match *_copy* [$inst getName]]} {
            return $inst
        }
    }
    return [lindex $insts 0]
}

# Keep the start's cells in place
# Only the cells of the patch are placed, and the repair may resize others.
set start_names [lmap inst [$block getInsts] {$inst getName}]
set touched_nets [dict create]
proc touch {net} {
    dict set ::touched_nets [$net getName] $net
}

fill_save
source $::env(FASTROUTE_TCL)
source $::env(FDE_ROOT)/flow/route_pre.tcl
global_route -start_incremental

# Create the new registers as scan flip-flops, and their output nets
set new_registers {}
foreach entry $eco_registers {
    lassign $entry name master kind data reset siblings
    set base [lindex [split $name "\$"] 0]
    if {$kind eq "new"} {
        if {[dict exists $registers $base]} {
            fail "register $base is in the layout already"
        }
        set inst [odb::dbInst_create $block [$db findMaster [dict get $::scan_twin $master]] [escaped $name]]
        set net [odb::dbNet_create $block [escaped $base]]
        if {$net eq "NULL"} {
            fail "net $base exists already"
        }
        [$inst findITerm Q] connect $net
        dict set registers $base [list $inst]
        lappend new_registers $inst $reset $siblings
    }
}
puts "ECO: [expr {[llength $new_registers] / 3}] registers added"

# Create the copied gates
set new_insts {}
foreach entry $eco_cells {
    lassign $entry name master pins
    if {[$block findInst [escaped $name]] ne "NULL"} {
        fail "cell $name is in the layout already"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
    if {$inst eq "NULL"} {
        fail "cell $name of $master could not be created"
    }
    lappend new_insts $inst
}
puts "ECO: [llength $new_insts] gates added"

# Find the layout's net for a reference of the cones
proc reference_net {reference} {
    lassign $reference kind value
    switch $kind {
        new {
            set net [$::block findNet [escaped $value]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block [escaped $value]]
            }
            return $net
        }
        q {
            set net [[[register $value] findITerm Q] getNet]
            if {$net eq "NULL"} {
                fail "register $value drives no net"
            }
            return $net
        }
        port {
            if {[dict exists $::port_nets $value]} {
                return [dict get $::port_nets $value]
            }
            set bterm [$::block findBTerm $value]
            if {$bterm eq "NULL"} {
                fail "no port $value"
            }
            set net [$bterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $value]
                $bterm connect $net
            }

            # Load a port only through its input buffer, as the flow does
            foreach iterm [$net getITerms] {
                if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                    set out [[[$iterm getInst] findITerm X] getNet]
                    dict set ::port_nets $value $out
                    return $out
                }
            }
            set number [expr {[dict size $::port_nets] + 1}]
            set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_1] "eco_input_$number"]
            set out [odb::dbNet_create $::block "eco_input_net_$number"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $out
            set box [$bterm getBBox]
            dict set ::port_centers [$buffer getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}]]
            lappend ::port_buffers $buffer
            dict set ::port_nets $value $out
            return $out
        }
        default {
            fail "reference $reference is not handled"
        }
    }
}

# Connect the copied gates
set port_nets [dict create]
set port_centers [dict create]
set port_buffers {}
foreach entry $eco_cells inst $new_insts {
    foreach {pin reference} [concat {*}[lindex $entry 2]] {
        set net [reference_net $reference]
        [$inst findITerm $pin] connect $net
        touch $net
    }
}

# Connect the data inputs, and keep the changed registers' old cones
set old_nets {}
foreach entry $eco_registers {
    lassign $entry name master kind data
    set base [lindex [split $name "\$"] 0]
    set net [reference_net $data]
    foreach inst [dict get $registers $base] {
        set iterm [$inst findITerm D]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $iterm disconnect
            lappend old_nets $old
            touch $old
        }
        $iterm connect $net
        touch $net
    }
}

# Remove the gates that no longer drive anything
set removed {}
while {[llength $old_nets]} {
    set net [lindex $old_nets 0]
    set old_nets [lrange $old_nets 1 end]
    if {[loads $net] > 0} {
        continue
    }
    set iterm [driver $net]
    if {$iterm ne ""} {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_sdf* [$master getName]]} {
            continue
        }
        foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net ne "NULL" && [$other isInputSignal]} {
                lappend old_nets $other_net
                touch $other_net
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
}
puts "ECO: [llength $removed] gates removed: $removed"

# Place each new cell at the mean of the cells it connects to
# Nets of more than 16 pins say little about the place and are left out.
set centers [dict create]
foreach name $start_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        dict set centers $name [inst_center $inst]
    }
}
set centers [dict merge $centers $port_centers]
proc spread {cells} {
    for {set pass 0} {$pass < 30} {incr pass} {
        foreach inst $cells {
            set xs 0
            set ys 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                set pin [[$iterm getMTerm] getName]
                if {$net eq "NULL" || $pin in {CLK RESET_B SCE SCD} || [llength [$net getITerms]] > 16} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_name [[$other getInst] getName]
                    if {$other_name ne [$inst getName] && [dict exists $::centers $other_name]} {
                        lassign [dict get $::centers $other_name] x y
                        incr xs $x
                        incr ys $y
                        incr count
                    }
                }
            }
            if {$count} {
                dict set ::centers [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}]]
            }
        }
    }
}
set new_flops [lmap {inst reset siblings} $new_registers {set inst}]
spread [concat $new_flops $new_insts]

# Choose the nearest net with a free load among candidates
proc nearest_net {candidates center what} {
    set best ""
    set best_distance 0
    foreach net $candidates {
        if {[loads $net] >= $::max_fanout} {
            continue
        }
        set iterm [driver $net]
        if {$iterm eq ""} {
            continue
        }
        set here [inst_center [$iterm getInst]]
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal] && [distance [inst_center [$sink getInst]] $center] < [distance $here $center]} {
                set here [inst_center [$sink getInst]]
            }
        }
        set gap [distance $here $center]
        if {$best eq "" || $gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        fail "no $what net with a free load near $center"
    }
    return $best
}

# Find the free site nearest a point, in rows of the start's cells
# Left to the legalizer, two registers aimed at one crowded spot ended 180
# and 200 um from their leaves.
set row_spans [dict create]
set row_ys {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_spans [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] {}]
    lappend row_ys [$box yMin]
    set row_height [expr {[$box yMax] - [$box yMin]}]
}
set row_ys [lsort -integer $row_ys]
set first_row [lindex $row_ys 0]
proc occupy {x_min y_min x_max y_max} {
    set first [expr {max(0, ($y_min - $::first_row + $::row_height - 1) / $::row_height)}]
    for {set y [expr {$::first_row + $first * $::row_height}]} {$y < $y_max} {incr y $::row_height} {
        if {[dict exists $::row_spans $y]} {
            set row [dict get $::row_spans $y]
            dict set ::row_spans $y [lreplace $row 4 4 [concat [lindex $row 4] [list [list $x_min $x_max]]]]
        }
    }
}
set new_names [dict create]
foreach cell [concat $new_flops $new_insts $port_buffers] {
    dict set new_names [$cell getName] 1
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![dict exists $new_names [$inst getName]]} {
        set box [$inst getBBox]
        occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
proc free_spot {x y width {reserve 1}} {
    set best {}
    set best_distance 0
    dict for {row_y row} $::row_spans {
        if {$best ne {} && abs($row_y - $y) > $best_distance} {
            continue
        }
        lassign $row row_start row_end site orient spans
        set start $row_start
        foreach span [lsort -integer -index 0 [concat $spans [list [list $row_end $row_end]]]] {
            lassign $span span_start span_end
            if {$span_start - $start >= $width} {
                set place [expr {min(max($x - $width / 2, $start), $span_start - $width)}]
                set place [expr {$row_start + (($place - $row_start + $site - 1) / $site) * $site}]
                if {$place + $width <= $span_start} {
                    set gap [expr {abs($place + $width / 2 - $x) + abs($row_y - $y)}]
                    if {$best eq {} || $gap < $best_distance} {
                        set best [list $place $row_y $orient]
                        set best_distance $gap
                    }
                }
            }
            set start [expr {max($start, $span_end)}]
        }
    }
    if {$best eq {}} {
        fail "no free site near $x $y"
    }
    lassign $best place row_y
    if {$reserve} {
        occupy $place $row_y [expr {$place + $width}] [expr {$row_y + 1}]
    }
    return $best
}

# Move each new register among the sinks of the nearest leaf of its branch
# A register left where its logic pulls it lay 190 um from its leaf, and
# the added wire took the leaf's clock slew to 198 ps against 150.
set clock_of [dict create]
foreach {inst reset siblings} $new_registers {
    set clock_nets [dict create]
    foreach base $siblings {
        foreach sibling [dict get $registers $base] {
            set net [[$sibling findITerm CLK] getNet]
            if {$net ne "NULL"} {
                dict set clock_nets [$net getName] $net
            }
        }
    }
    # Take, of the six nearest leaves, the one that the register loads least
    # from the free site nearest its sinks, a sink counting as 15 um of wire
    set center [dict get $centers [$inst getName]]
    set width [[$inst getMaster] getWidth]
    set leaves [lsort -integer -index 1 [lmap net [dict values $clock_nets] {
        if {[loads $net] >= $max_fanout || [driver $net] eq ""} continue
        list $net [distance [inst_center [[driver $net] getInst]] $center]
    }]]
    set best ""
    foreach leaf [lrange $leaves 0 5] {
        set net [lindex $leaf 0]
        set xs 0
        set ys 0
        set count 0
        set pins [list [inst_center [[driver $net] getInst]]]
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal]} {
                lassign [inst_center [$sink getInst]] x y
                lappend pins [list $x $y]
                incr xs $x
                incr ys $y
                incr count
            }
        }
        set spot [free_spot [expr {$xs / $count}] [expr {$ys / $count}] $width 0]
        set here [list [expr {[lindex $spot 0] + $width / 2}] [lindex $spot 1]]
        set wire [tcl::mathfunc::min {*}[lmap pin $pins {distance $pin $here}]]
        set cost [expr {$wire + [distance $here $center] / 10 + 15000 * [loads $net]}]
        if {$best eq "" || $cost < [lindex $best 2]} {
            set best [list $net $spot $cost]
        }
    }
    if {$best eq ""} {
        fail "no clock leaf with a free load for [$inst getName]"
    }
    lassign $best clock spot
    set spot [free_spot [lindex $spot 0] [lindex $spot 1] $width]
    lassign $spot x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    dict set centers [$inst getName] [inst_center $inst]
    [$inst findITerm CLK] connect $clock
    touch $clock
    dict set clock_of [$inst getName] $clock
}

# Place the gates again around the registers
spread $new_insts
set placed [concat $new_flops $new_insts $port_buffers]
foreach inst [concat $new_insts $port_buffers] {
    if {![dict exists $centers [$inst getName]]} {
        fail "no place found for [$inst getName]"
    }
    lassign [dict get $centers [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Clock, reset and scan enable from the nearest leaf of the register's branch
set chain_links {}
foreach {inst reset siblings} $new_registers {
    set center [dict get $centers [$inst getName]]
    set reset_nets [dict create]
    set enable_nets [dict create]
    set chain_flops {}
    foreach base $siblings {
        foreach sibling [dict get $registers $base] {
            foreach {pin table} {RESET_B reset_nets SCE enable_nets} {
                set net [[$sibling findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    dict set $table [$net getName] $net
                }
            }
            lappend chain_flops $sibling
        }
    }
    if {$reset eq "tie"} {
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "[$inst getName]_tie"]
        set tie_net [odb::dbNet_create $block "[$inst getName]_reset"]
        [$tie findITerm L_HI] connect $tie_net
        [$inst findITerm RESET_B] connect $tie_net
        $tie setLocation {*}$center
        $tie setPlacementStatus PLACED
        dict set centers [$tie getName] $center
        lappend placed $tie
    } else {
        set reset_net [nearest_net [dict values $reset_nets] $center "reset"]
        [$inst findITerm RESET_B] connect $reset_net
        touch $reset_net
    }
    set enable [nearest_net [dict values $enable_nets] $center "scan enable"]
    [$inst findITerm SCE] connect $enable
    touch $enable

    # Stitch into the chain ahead of the nearest flip-flop of the same clock
    set next ""
    foreach flop $chain_flops {
        if {$next eq "" || [distance [inst_center $flop] $center] < [distance [inst_center $next] $center]} {
            set next $flop
        }
    }
    set next_scan [$next findITerm SCD]
    set scan_net [$next_scan getNet]
    $next_scan disconnect
    [$inst findITerm SCD] connect $scan_net
    $next_scan connect [[$inst findITerm Q] getNet]
    touch $scan_net
    lappend chain_links "[$inst getName] ahead of [$next getName]"
}
puts "ECO: stitched [join $chain_links {; }]"

# Connect the supplies of the new cells
global_connect
foreach inst $placed {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
        }
    }
}
orfs_write_db $results/7_1_cones.odb

# Legalize the new cells alone
set locked {}
foreach name $start_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst [concat $locked $new_flops] {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst $placed {
    lassign [dict get $centers [$inst getName]] x y
    lassign [$inst getLocation] px py
    set moved [expr {max($moved, abs($px - $x) + abs($py - $y))}]
}
puts "ECO: [llength $placed] cells legalized, largest step [expr {$moved / 1000.0}] um"
fill_restore
global_connect
check_placement -verbose
orfs_write_db $results/7_2_place.odb

# Route the touched nets again
foreach net [dict values $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched_nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/7_3_congestion.rpt
repair_antennas
check_placement -verbose
write_guides $results/7_3_route.guide
orfs_write_db $results/7_3_grt.odb
orfs_write_sdc $results/7_3_grt.sdc

# Write what the ECO changed
set out [open $results/7_changes.txt w]
foreach inst $placed {
    puts $out "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name [concat $removed $::dropped_fillers] {
    puts $out "removed $name"
}
foreach link $chain_links {
    puts $out "stitched $link"
}
close $out
