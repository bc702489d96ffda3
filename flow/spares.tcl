# Spare-cell islands

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Island contents
set spare_cells {
    flop_0  sg13g2_sdfrbpq_1
    flop_1  sg13g2_sdfrbpq_1
    nand2_0 sg13g2_nand2_1
    nor2_0  sg13g2_nor2_1
    inv_0   sg13g2_inv_1
    inv_1   sg13g2_inv_2
    a21oi_0 sg13g2_a21oi_1
    o21ai_0 sg13g2_o21ai_1
    mux2_0  sg13g2_mux2_1
    xor2_0  sg13g2_xor2_1
    buf_0   sg13g2_buf_2
    buf_1   sg13g2_buf_4
}
set spare_flop sg13g2_sdfrbpq_1
set tie_masters {lo {sg13g2_tielo L_LO} hi {sg13g2_tiehi L_HI}}

# Each tie cell drives at most 8 pins, since the sign-off holds tie cells to
# the kit's fanout limit as well. An island then needs three low ties and one
# high tie.
set tie_fanout 8

# Check the masters against the library and the flow's dont_use list
# The flip-flop is the scan twin that the floorplan puts in for every
# register. Synthesis bars the scan cells only so that it maps plain ones.
foreach master [concat [dict values $spare_cells] [lmap {level tie} $tie_masters { lindex $tie 0 }]] {
    if {[$db findMaster $master] eq "NULL"} {
        utl::error FLW 931 "Spare cell $master is not in the library"
    }
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $master]} {
            utl::error FLW 932 "Spare cell $master is a dont_use cell ($pattern)"
        }
    }
}

# Pins to tie, tie cells, cells and area of an island
set low_pins 0
set high_pins 0
set island_area 0.0
foreach {kind master} $spare_cells {
    set cell [$db findMaster $master]
    set island_area [expr {$island_area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
    if {$master eq $spare_flop} {
        incr low_pins
        incr high_pins
        continue
    }
    foreach mterm [$cell getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            incr low_pins
        }
    }
}
set per_island [dict size $spare_cells]
foreach {level pins} [list lo $low_pins hi $high_pins] {
    set ties [expr {($pins + $tie_fanout - 1) / $tie_fanout}]
    set cell [$db findMaster [lindex [dict get $tie_masters $level] 0]]
    incr per_island $ties
    set island_area [expr {$island_area + $ties * double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
}

# Count the cells and collect the register centres
set cells 0
set ::spare_registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        incr cells
    }
    if {[string match sg13g2_*df* [$master getName]]} {
        set box [$inst getBBox]
        lappend ::spare_registers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}
if {![llength $::spare_registers]} {
    utl::error FLW 933 "No registers to place spare islands by"
}

# Legal area: the core less the macros with their halos and the placement
# blockages, all by a margin of half an island's fence (below)
set fence_half [expr {sqrt(2.0 * $island_area) / 2}]
set margin [expr {ceil($fence_half)}]
set core [$block getCoreArea]
set ::spare_core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set ::spare_core [list [expr {[$core xMin] / double($dbu) + $margin}] [expr {[$core yMin] / double($dbu) + $margin}] \
    [expr {[$core xMax] / double($dbu) - $margin}] [expr {[$core yMax] / double($dbu) - $margin}]]
set ::spare_taken {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set sides [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
    lassign $sides left bottom right top
    lappend ::spare_taken [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] [expr {[$box xMax] + $right}] \
        [expr {[$box yMax] + $top}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::spare_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::spare_obstacles [lmap box $::spare_taken {
    lassign $box x1 y1 x2 y2
    list [expr {$x1 / double($dbu) - $margin}] [expr {$y1 / double($dbu) - $margin}] [expr {$x2 / double($dbu) + $margin}] \
        [expr {$y2 / double($dbu) + $margin}]
}]

proc spare_legal {x y} {
    lassign $::spare_core x1 y1 x2 y2
    if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} {
        return 0
    }
    foreach box $::spare_obstacles {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return 0
        }
    }
    return 1
}

# Nearest legal point: into the core, then out of each obstacle over the
# nearest edge, up to two obstacles deep; empty where none is found
proc spare_snap {x y {depth 0}} {
    lassign $::spare_core x1 y1 x2 y2
    set x [expr {min(max($x, $x1), $x2)}]
    set y [expr {min(max($y, $y1), $y2)}]
    if {[spare_legal $x $y]} {
        return [list $x $y]
    }
    if {$depth > 1} {
        return ""
    }
    set candidates {}
    foreach box $::spare_obstacles {
        lassign $box x1 y1 x2 y2
        if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
        lappend candidates [list [expr {$x - $x1}] [expr {$x1 - 0.01}] $y] [list [expr {$x2 - $x}] [expr {$x2 + 0.01}] $y] \
            [list [expr {$y - $y1}] $x [expr {$y1 - 0.01}]] [list [expr {$y2 - $y}] $x [expr {$y2 + 0.01}]]
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        set point [spare_snap [lindex $candidate 1] [lindex $candidate 2] [expr {$depth + 1}]]
        if {$point ne ""} {
            return $point
        }
    }
    return ""
}

# Farthest register from its nearest island, as {distance x y}, and for each
# island the farthest of the registers nearest to it
proc spare_reach {islands} {
    set farthest [lrepeat [llength $islands] {-1.0 0 0}]
    set worst {-1.0 0 0}
    foreach register $::spare_registers {
        lassign $register x y
        set best 0
        set best_square 1e300
        set index 0
        foreach island $islands {
            set square [expr {([lindex $island 0] - $x) ** 2 + ([lindex $island 1] - $y) ** 2}]
            if {$square < $best_square} {
                set best_square $square
                set best $index
            }
            incr index
        }
        if {$best_square > [lindex $farthest $best 0]} {
            lset farthest $best [list $best_square $x $y]
        }
        if {$best_square > [lindex $worst 0]} {
            set worst [list $best_square $x $y]
        }
    }
    lset worst 0 [expr {sqrt([lindex $worst 0])}]
    list $worst $farthest
}

# Move each island a shrinking step toward its farthest register, which
# narrows the largest distance as a minimax centre does
proc spare_refine {islands steps} {
    for {set step 0} {$step < $steps} {incr step} {
        set farthest [lindex [spare_reach $islands] 1]
        set share [expr {1.0 / ($step + 2)}]
        set islands [lmap island $islands far $farthest {
            lassign $island x y
            lassign $far square far_x far_y
            if {$square >= 0} {
                set point [spare_snap [expr {$x + ($far_x - $x) * $share}] [expr {$y + ($far_y - $y) * $share}]]
                if {$point ne ""} {
                    set island $point
                }
            }
            set island
        }]
    }
    return $islands
}

# Island count from the share of the design's cells
# The islands start at 1.25% of the cells, and are added one by one where a
# register is left more than 140 um from its island, up to 1.9%. That leaves
# room for repair, which adds cells, and for legalization, which moves the
# islands' cells by a few microns, under the limits of 1 to 2% and 150 um.
set first_count [expr {max(1, int(ceil($cells * 0.0125 / $per_island)))}]
set most_count [expr {int(floor($cells * 0.019 / $per_island))}]
set reach 140.0

# Start from the register nearest the registers' centroid, then take each
# time the register farthest from the islands so far
set count [llength $::spare_registers]
set centre_x [expr {[tcl::mathop::+ 0.0 {*}[lmap register $::spare_registers { lindex $register 0 }]] / $count}]
set centre_y [expr {[tcl::mathop::+ 0.0 {*}[lmap register $::spare_registers { lindex $register 1 }]] / $count}]
set first [lindex [lsort -real -index 0 [lmap register $::spare_registers {
    list [expr {hypot([lindex $register 0] - $centre_x, [lindex $register 1] - $centre_y)}] {*}$register
}]] 0]
set islands [list [lrange $first 1 2]]
set nearest [lmap register $::spare_registers {
    expr {hypot([lindex $register 0] - [lindex $first 1], [lindex $register 1] - [lindex $first 2])}
}]
while {[llength $islands] < $first_count} {
    set far [lindex [lsort -real -decreasing -indices $nearest] 0]
    lassign [lindex $::spare_registers $far] far_x far_y
    lappend islands [list $far_x $far_y]
    set nearest [lmap distance $nearest register $::spare_registers {
        expr {min($distance, hypot([lindex $register 0] - $far_x, [lindex $register 1] - $far_y))}
    }]
}

# Pull each start to a legal point, a register's own where none is near
set islands [lmap island $islands {
    set point [spare_snap {*}$island]
    expr {$point eq "" ? $island : $point}
}]

# Refine, then add islands at the farthest register until all are in reach
set islands [spare_refine $islands 40]
set worst [lindex [spare_reach $islands] 0]
while {[lindex $worst 0] > $reach && [llength $islands] < $most_count} {
    set point [spare_snap [lindex $worst 1] [lindex $worst 2]]
    lappend islands [expr {$point eq "" ? [lrange $worst 1 2] : $point}]
    set islands [spare_refine $islands 20]
    set worst [lindex [spare_reach $islands] 0]
}
if {[lindex $worst 0] > 150.0} {
    utl::error FLW 934 [format "Spare islands: the register at (%.1f, %.1f) is %.1f um from the nearest of %d islands" \
        [lindex $worst 1] [lindex $worst 2] [lindex $worst 0] [llength $islands]]
}

# Nets of the flip-flops: scan enable past its port buffer, and the free eq_clk
set scan_enable [[$block findBTerm scan_en] getNet]
set clock [[$block findBTerm eq_clk] getNet]
if {$scan_enable eq "NULL" || $clock eq "NULL"} {
    utl::error FLW 935 "scan_en or eq_clk has no net for the spare flip-flops"
}
foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set scan_enable [[[$iterm getInst] findITerm X] getNet]
    }
}

# hclk flip-flops per island beside the AHB slave, where the build asks for them
set hclk_flops 0
if {[info exists ::env(FDE_HCLK_SPARE_FLOPS)] && $::env(FDE_HCLK_SPARE_FLOPS) ne ""} {
    set hclk_flops $::env(FDE_HCLK_SPARE_FLOPS)
}
if {![string is integer -strict $hclk_flops] || $hclk_flops < 0} {
    utl::error FLW 937 "FDE_HCLK_SPARE_FLOPS is '$hclk_flops', not a count of flip-flops"
}
if {$hclk_flops > 0} {
    set hclk_reach [expr {[info exists ::env(FDE_HCLK_SPARE_REACH)] ? $::env(FDE_HCLK_SPARE_REACH) : ""}]
    if {![string is double -strict $hclk_reach] || $hclk_reach <= 0} {
        utl::error FLW 937 "FDE_HCLK_SPARE_REACH is '$hclk_reach', not a distance in um"
    }
    set hclk [[$block findBTerm hclk] getNet]
    if {$hclk eq "NULL"} {
        utl::error FLW 935 "hclk has no net for the spare flip-flops"
    }

    # Find the slave's hclk registers by the clock pins on the hclk net
    # There is no tree yet, so the net reaches them directly or through
    # buffers. The slave's eq_clk half (u_ahb_regs.u_eq_regs) never shows up
    # here, and the hresetn synchronizer is left out by name.
    set ::hclk_registers {}
    set nets [list $hclk]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf_|inv_)} $master]} {
                set output [$inst findITerm [expr {[string match *inv_* $master] ? "Y" : "X"}]]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } elseif {[string match sg13g2_*df* $master] && [[$iterm getMTerm] getName] eq "CLK" &&
                [string match u_ahb_regs.* [$inst getName]]} {
                set box [$inst getBBox]
                lappend ::hclk_registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            }
        }
    }
    if {![llength $::hclk_registers]} {
        utl::error FLW 938 "No register of u_ahb_regs is clocked from hclk"
    }
    set count [llength $::hclk_registers]
    set hclk_centre [list [expr {[tcl::mathop::+ 0.0 {*}[lmap register $::hclk_registers { lindex $register 1 }]] / $count}] \
        [expr {[tcl::mathop::+ 0.0 {*}[lmap register $::hclk_registers { lindex $register 2 }]] / $count}]]
    puts [format "hclk spares: %d hclk registers of u_ahb_regs, centre (%.1f, %.1f), %d flip-flops per island within %.1f um" \
        $count {*}$hclk_centre $hclk_flops $hclk_reach]

    # Island area with the hclk flip-flops, for its fence
    set flop_master [$db findMaster $spare_flop]
    set hclk_fence_half [expr {sqrt(2.0 * ($island_area + $hclk_flops * double([$flop_master getWidth]) *
        [$flop_master getHeight] / $dbu / $dbu)) / 2}]
}

# Nearest hclk register of the slave to a point, as {distance name}
proc hclk_nearest {x y} {
    set best {1e300 ""}
    foreach register $::hclk_registers {
        lassign $register name register_x register_y
        set distance [expr {hypot($register_x - $x, $register_y - $y)}]
        if {$distance < [lindex $best 0]} {
            set best [list $distance $name]
        }
    }
    return $best
}

# Region guides, so that a cell joins the guide its island lies in
# Detailed placement keeps every cell out of a guide it is not a member of.
set guides {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
        lappend guides [list $group [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend ::spare_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc spare_clear {box} {
    lassign $box x1 y1 x2 y2
    lassign $::spare_core_box core_x1 core_y1 core_x2 core_y2
    if {$x1 < $core_x1 || $y1 < $core_y1 || $x2 > $core_x2 || $y2 > $core_y2} {
        return 0
    }
    foreach other $::spare_taken {
        lassign $other other_x1 other_y1 other_x2 other_y2
        if {$x1 < $other_x2 && $x2 > $other_x1 && $y1 < $other_y2 && $y2 > $other_y1} {
            return 0
        }
    }
    return 1
}

# Fence box about a point, moved the least that clears the macros, the
# blockages, the guides and the other fences; empty where no move clears them
proc spare_fence {x y half} {
    set box [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    if {[spare_clear $box]} {
        return $box
    }
    lassign $box x1 y1 x2 y2
    lassign $::spare_core_box core_x1 core_y1 core_x2 core_y2
    set moves [list [list [expr {$core_x1 - $x1}] 0] [list [expr {$core_x2 - $x2}] 0] \
        [list 0 [expr {$core_y1 - $y1}]] [list 0 [expr {$core_y2 - $y2}]]]
    foreach other $::spare_taken {
        lassign $other other_x1 other_y1 other_x2 other_y2
        lappend moves [list [expr {$other_x2 - $x1}] 0] [list [expr {$other_x1 - $x2}] 0] \
            [list 0 [expr {$other_y2 - $y1}]] [list 0 [expr {$other_y1 - $y2}]]
    }
    set moves [lmap move $moves { list [expr {abs([lindex $move 0]) + abs([lindex $move 1])}] {*}$move }]
    foreach move [lsort -integer -index 0 $moves] {
        lassign $move length dx dy
        set moved [list [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
        if {[spare_clear $moved]} {
            return $moved
        }
    }
    return ""
}

# Name the islands from south to north, west to east
set islands [lsort -real -index 1 [lsort -real -index 0 $islands]]
set made 0
set index 0
set placed {}
set hclk_islands {}
foreach island $islands {
    lassign $island x y
    set name [format spare_i%02d $index]
    set x_dbu [expr {round($x * $dbu)}]
    set y_dbu [expr {round($y * $dbu)}]
    set group "NULL"
    set where ""
    foreach guide $guides {
        lassign $guide guide_group region_name x1 y1 x2 y2
        if {$x_dbu >= $x1 && $x_dbu <= $x2 && $y_dbu >= $y1 && $y_dbu <= $y2} {
            set group $guide_group
            set where ", in guide $region_name"
            break
        }
    }

    # Fence an island that lies in no guide, where the guides stay
    # The legalizer moved the cells beside the guides by up to 180 um, spare
    # islands among them, while the guides stood. A region of its own holds
    # each such island in place. The fences go with the guides.
    if {$group eq "NULL" && [llength $guides]} {
        set half $fence_half
        if {$hclk_flops > 0 && [lindex [hclk_nearest $x $y] 0] <= $hclk_reach} {
            set half $hclk_fence_half
        }
        set box [spare_fence $x_dbu $y_dbu [expr {round($half * $dbu)}]]
        if {$box eq ""} {
            utl::warn FLW 936 "Spare island $name: no room for a fence at ([format %.1f $x], [format %.1f $y])"
        } else {
            set region [odb::dbRegion_create $block $name]
            $region setRegionType INCLUSIVE
            odb::dbBox_create $region {*}$box
            set group [odb::dbGroup_create $region $name]
            lappend ::spare_taken $box
            lassign $box x1 y1 x2 y2
            set x_dbu [expr {($x1 + $x2) / 2}]
            set y_dbu [expr {($y1 + $y2) / 2}]
            set where [format ", in a fence of %.1f by %.1f um" [expr {($x2 - $x1) / double($dbu)}] \
                [expr {($y2 - $y1) / double($dbu)}]]
        }
    }

    # Add the gates and flip-flops
    set insts {}
    set kept {}
    set tied {lo {} hi {}}
    foreach {kind master} $spare_cells {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$kind]
        lappend insts $inst
        if {$master eq $spare_flop} {
            dict lappend tied lo [$inst findITerm D]
            dict lappend tied hi [$inst findITerm RESET_B]
            [$inst findITerm SCE] connect $scan_enable
            [$inst findITerm CLK] connect $clock
            [$inst findITerm Q] connect [odb::dbNet_create $block ${name}_${kind}_q]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                dict lappend tied lo $iterm
            }
        }
        lappend kept $inst
    }

    # Add the hclk flip-flops where the island lies within reach of the slave
    if {$hclk_flops > 0} {
        lassign [hclk_nearest [expr {$x_dbu / double($dbu)}] [expr {$y_dbu / double($dbu)}]] distance nearest
        if {$distance <= $hclk_reach} {
            for {set flop 0} {$flop < $hclk_flops} {incr flop} {
                set inst [odb::dbInst_create $block [$db findMaster $spare_flop] ${name}_hflop_$flop]
                lappend insts $inst
                dict lappend tied lo [$inst findITerm D]
                dict lappend tied hi [$inst findITerm RESET_B]
                [$inst findITerm SCE] connect $scan_enable
                [$inst findITerm CLK] connect $hclk
                [$inst findITerm Q] connect [odb::dbNet_create $block ${name}_hflop_${flop}_q]
            }
            lappend hclk_islands $name
            puts [format "Spare island %s: %d hclk flip-flops, %.1f um from %s, %.1f um from the centre of the slave's hclk registers" \
                $name $hclk_flops $distance $nearest [expr {hypot($x_dbu / double($dbu) - [lindex $hclk_centre 0],
                $y_dbu / double($dbu) - [lindex $hclk_centre 1])}]]
        }
    }

    # Tie the inputs, a tie cell for each group of up to the fanout limit
    set ties 0
    foreach {level pins} $tied {
        lassign [dict get $tie_masters $level] tie_master tie_pin
        set tie_index 0
        for {set start 0} {$start < [llength $pins]} {incr start $tie_fanout} {
            set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${name}_tie_${level}_$tie_index]
            set net [odb::dbNet_create $block ${name}_tie_${level}_${tie_index}_net]
            [$tie findITerm $tie_pin] connect $net
            foreach iterm [lrange $pins $start [expr {$start + $tie_fanout - 1}]] {
                $iterm connect $net
            }
            lappend kept $tie $net
            lappend insts $tie
            incr tie_index
            incr ties
        }
    }

    # Keep the gates, the ties and their nets from repair, which would remove
    # or resize them; the flip-flops stay free for the clock tree builder
    foreach object $kept {
        $object setDoNotTouch 1
    }

    # Place every cell at the island point, inside its guide
    foreach inst $insts {
        set master [$inst getMaster]
        $inst setLocation [expr {$x_dbu - [$master getWidth] / 2}] [expr {$y_dbu - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        if {$group ne "NULL"} {
            $group addInst $inst
        }
    }
    puts [format "Spare island %s at (%.1f, %.1f): %d cells, %d of them ties%s" $name [expr {$x_dbu / double($dbu)}] \
        [expr {$y_dbu / double($dbu)}] [llength $insts] $ties $where]
    lappend placed [list [expr {$x_dbu / double($dbu)}] [expr {$y_dbu / double($dbu)}]]
    incr made [llength $insts]
    incr index
}
set worst [lindex [spare_reach $placed] 0]
puts [format "Spare islands: %d islands, %d cells, %.2f%% of %d cells, worst register-to-island distance %.1f um at (%.1f, %.1f)" \
    [llength $islands] $made [expr {100.0 * $made / ($cells + $made)}] [expr {$cells + $made}] {*}$worst]
if {$hclk_flops > 0} {
    if {![llength $hclk_islands]} {
        utl::error FLW 939 [format "No spare island lies within %.1f um of an hclk register of u_ahb_regs" $hclk_reach]
    }
    puts [format "hclk spares: %d flip-flops in %d islands (%s)" [expr {$hclk_flops * [llength $hclk_islands]}] \
        [llength $hclk_islands] [join $hclk_islands ", "]]
}
