# Patched cones in release 3.0's layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_0_start.odb 7_0_start.sdc
source $::env(FDE_ROOT)/flow/scan_cells.tcl
source $::env(FDE_ROOT)/flow/register_classes.tcl
source $::env(FDE_ROOT)/eco/fill.tcl
source $::env(ECO_CONES)
set db [ord::get_db]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set max_fanout 8
set max_register_loads 24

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

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# Buffers and inverters by their Liberty function
set repeaters [dict create]
foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer]} {
        dict set repeaters [get_name $cell] 0
    } elseif {[get_property $cell is_inverter]} {
        dict set repeaters [get_name $cell] 1
    }
}

# Loads of a net through buffer and inverter trees, as the fanout report counts them
proc tree_loads {net} {
    set count 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set inst [$iterm getInst]
        if {![dict exists $::repeaters [master_of $inst]]} {
            incr count
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                incr count [tree_loads [$output getNet]]
            }
        }
    }
    return $count
}

proc register_loads {inst} {
    set net [[$inst findITerm Q] getNet]
    expr {$net eq "NULL" ? 0 : [tree_loads $net]}
}

# Nets of a buffer tree, from the net at its root down
# The root is the first net above that no buffer drives: a port, a clock gate,
# a synchronizer or a multiplexer.
proc buffer_tree {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set iterm [driver $net]
        if {$iterm eq "" || ![string match sg13g2_buf_* [master_of [$iterm getInst]]]} break
        set net [[[$iterm getInst] findITerm A] getNet]
    }
    set nets [list $net]
    set waiting [list $net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [master_of $inst]]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                    lappend waiting $out
                }
            }
        }
    }
    return $nets
}

# Clock leaves of a branch: nets of its tree that reach flip-flops
proc clock_leaves {net} {
    set leaves {}
    foreach tree_net [buffer_tree $net] {
        foreach iterm [$tree_net getITerms] {
            if {[$iterm isInputSignal] && [string match sg13g2_sdf* [master_of [$iterm getInst]]]} {
                lappend leaves $tree_net
                break
            }
        }
    }
    return $leaves
}

# Clock port behind a clock pin, through buffers and gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver $net]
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

# Index the registers by their name without the cell suffix, copies included
set registers [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [master_of $inst]]} {
        dict lappend registers [plain [lindex [split [$inst getName] "\$"] 0]] $inst
    }
}
proc register {base} {
    if {![dict exists $::registers $base]} {
        fail "no register $base in the layout"
    }
    foreach inst [dict get $::registers $base] {
        if {![string match *_copy* [$inst getName]]} {
            return $inst
        }
    }
    return [lindex [dict get $::registers $base] 0]
}

# Trace the scan chains from their inputs, past buffers, delay cells and
# pairs of inverters
proc scan_next {net} {
    set waiting [list [list $net 0]]
    while {[llength $waiting]} {
        set waiting [lassign $waiting item]
        lassign $item net inverted
        if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "OUTPUT"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
                return $inst
            }
            if {![dict exists $::repeaters [master_of $inst]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend waiting [list [$output getNet] [expr {$inverted ^ [dict get $::repeaters [master_of $inst]]}]]
                }
            }
        }
    }
    return ""
}
set chains [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
    set flops {}
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set inst [scan_next $net]
        if {$inst eq ""} break
        lappend flops $inst
        set net [[$inst findITerm Q] getNet]
    }
    dict set chains $chain $flops
}
set chain_ports [dict create]
dict for {chain flops} $chains {
    set port [clock_port [[lindex $flops 0] findITerm CLK]]
    dict set chain_ports $chain $port
    puts "ECO: chain $chain on $port, [llength $flops] flip-flops"
}

# Record the start's cells
source $::env(FDE_ROOT)/lp_eco/hold.tcl
set start_names [lmap inst [$block getInsts] {$inst getName}]
set start_cells [dict create]
foreach name $start_names {
    dict set start_cells $name 1
}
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
    if {$kind ne "new"} continue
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
    set clock_net [[[register [lindex $siblings 0]] findITerm CLK] getNet]
    lappend new_registers [list $inst $reset $siblings $clock_net]
}
puts "ECO: [llength $new_registers] registers added"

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

# Count the new loads on each register of the start
set register_demand [dict create]
foreach entry $eco_cells {
    foreach {pin reference} [concat {*}[lindex $entry 2]] {
        lassign $reference kind value
        if {$kind eq "q"} {
            dict incr register_demand $value
        }
    }
}

# Drive the new loads of each register from an instance with room under the
# register load limit, or from a new copy where none has room
# A copy takes its original's cell, data, clock branch and reset, as the
# placement stage's copies do.
set driver_of [dict create]
set added_loads [dict create]
set copies {}
dict for {base demand} $register_demand {
    set best ""
    set best_room 0
    foreach inst [dict get $registers $base] {
        if {![dict exists $start_cells [$inst getName]]} {
            set best $inst
            break
        }
        set room [expr {$max_register_loads - [register_loads $inst]}]
        if {![register_judged $base]} {
            set room $max_register_loads
        }
        if {$room >= $demand && ($best eq "" || $room > $best_room)} {
            set best $inst
            set best_room $room
        }
    }
    if {$best eq ""} {
        set original [register $base]
        set suffix 1
        while {[$block findInst "[$original getName]_copy$suffix"] ne "NULL"} {
            incr suffix
        }
        set best [odb::dbInst_create $block [$original getMaster] "[$original getName]_copy$suffix"]
        set net [odb::dbNet_create $block "[[[$original findITerm Q] getNet] getName]_copy$suffix"]
        [$best findITerm Q] connect $net
        set data_net [[$original findITerm D] getNet]
        [$best findITerm D] connect $data_net
        touch $data_net
        dict lappend added_loads [$data_net getName] [$best findITerm D]
        set clock_net [[$original findITerm CLK] getNet]
        lappend new_registers [list $best copy [list $base] $clock_net]
        lappend copies $best
        puts "ECO: [plain [$best getName]] copied for $demand loads, every instance of $base at the limit"
    }
    dict set driver_of $base $best
}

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
            set inst [expr {[dict exists $::driver_of $value] ? [dict get $::driver_of $value] : [register $value]}]
            set net [[$inst findITerm Q] getNet]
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
                if {[string match sg13g2_buf_* [master_of [$iterm getInst]]]} {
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
        set iterm [$inst findITerm $pin]
        $iterm connect $net
        touch $net
        if {[$iterm isInputSignal] && [lindex $reference 0] ne "new"} {
            dict lappend added_loads [$net getName] $iterm
        }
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
        if {[lindex $data 0] ne "new"} {
            dict lappend added_loads [$net getName] $iterm
        }
    }
}

# Remove the gates that no longer drive anything
set removed {}
while {[llength $old_nets]} {
    set old_nets [lassign $old_nets net]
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
    dict unset added_loads [$net getName]
    odb::dbNet_destroy $net
}
puts "ECO: [llength $removed] gates removed: $removed"

# Buffer the new loads of a net of the start that they take past the fanout limit
set fanout_buffers {}
dict for {name iterms} $added_loads {
    set net [$block findNet $name]
    if {$net eq "NULL" || [loads $net] <= $max_fanout} continue
    set number [expr {[llength $fanout_buffers] + 1}]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "eco_fanout_$number"]
    set out [odb::dbNet_create $block "eco_fanout_net_$number"]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    touch $out
    lappend fanout_buffers $buffer
    puts "ECO: [plain $name] took [llength $iterms] new loads to [expr {[loads $net] + [llength $iterms] - 1}], behind [$buffer getName]"
}

# Place each new cell at the mean of the cells it connects to
# Nets of more than 16 pins say little about the place and are left out. A
# register of the cones goes by its data input alone: the paths into it are
# the long ones, while its output feeds a gate or two before the next
# register, so the wire is better spent behind it. A copy goes by its loads,
# as the placement stage places its copies.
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
                if {[string match sg13g2_sdf* [master_of $inst]] && $pin ne ([dict exists $::copy_names [$inst getName]] ? "Q" : "D")} {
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
set copy_names [dict create]
foreach copy $copies {
    dict set copy_names [$copy getName] 1
}
set new_flops [lmap entry $new_registers {lindex $entry 0}]
set new_gates [concat $new_insts $fanout_buffers]
spread [concat $new_flops $new_gates]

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
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_spans [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] {}]
    set row_height [expr {[$box yMax] - [$box yMin]}]
}
set first_row [lindex [lsort -integer [dict keys $row_spans]] 0]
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
foreach cell [concat $new_flops $new_gates $port_buffers] {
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

# Move each new register among the sinks of a leaf of its clock branch
# Of the six leaves with a free load nearest its logic, it takes the one that
# it loads least from the free site nearest that leaf's sinks, a sink counting
# as 15 um of wire and the way back to its logic at half its length. Every
# leaf of the branch is a candidate, not only those of the registers named
# beside it.
foreach entry $new_registers {
    lassign $entry inst reset siblings clock_net
    set center [dict get $centers [$inst getName]]
    set width [[$inst getMaster] getWidth]
    set candidates [lsort -integer -index 1 [lmap net [clock_leaves $clock_net] {
        if {[loads $net] >= $max_fanout || [driver $net] eq ""} continue
        list $net [distance [inst_center [[driver $net] getInst]] $center]
    }]]
    set best ""
    foreach leaf [lrange $candidates 0 5] {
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
        set cost [expr {$wire + [distance $here $center] / 2 + 15000 * [loads $net]}]
        if {$best eq "" || $cost < [lindex $best 2]} {
            set best [list $net $spot $cost]
        }
    }
    if {$best eq ""} {
        fail "no clock leaf with a free load for [$inst getName]"
    }
    puts "ECO: [plain [$inst getName]]: [llength $candidates] leaves of its branch with a free load, the nearest\
        [expr {[lindex $candidates 0 1] / 1000.0}] um from its logic" 
    lassign $best clock spot
    set spot [free_spot [lindex $spot 0] [lindex $spot 1] $width]
    lassign $spot x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    dict set centers [$inst getName] [inst_center $inst]
    [$inst findITerm CLK] connect $clock
    touch $clock
    puts "ECO: [plain [$inst getName]] on clock leaf [plain [$clock getName]] ([loads $clock] loads),\
        [expr {[distance [inst_center $inst] $center] / 1000.0}] um from its logic"
}

# Place the gates again around the registers
spread $new_gates
set placed [concat $new_flops $new_gates $port_buffers]
foreach inst [concat $new_gates $port_buffers] {
    if {![dict exists $centers [$inst getName]]} {
        fail "no place found for [$inst getName]"
    }
    lassign [dict get $centers [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Buffer the new wires that run far
# Unbuffered, the wire of about 650 um from a lane's saturation check to the
# pulse register took 1.45 ns behind a sg13g2_nor2_1. The repair reaches only
# the new cells and nets.
hold_start $start_cells
estimate_parasitics -placement
repair_design -max_wire_length 250 -slew_margin $::env(SLEW_MARGIN) -cap_margin 5
release_start
set repair_buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![dict exists $new_names [$inst getName]] && [$inst getMaster] ne "NULL"} {
        lappend repair_buffers $inst
        dict set centers [$inst getName] [inst_center $inst]
    }
}
set placed [concat $placed $repair_buffers]
puts "ECO: [llength $repair_buffers] buffers on the new wires"

# Reset and scan enable from the nearest net of their trees with a free load
foreach entry $new_registers {
    lassign $entry inst reset siblings
    set center [dict get $centers [$inst getName]]
    set sibling [register [lindex $siblings 0]]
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
        set reset_net [nearest_net [buffer_tree [[$sibling findITerm RESET_B] getNet]] $center "reset"]
        [$inst findITerm RESET_B] connect $reset_net
        touch $reset_net
    }
    set enable [nearest_net [buffer_tree [[$sibling findITerm SCE] getNet]] $center "scan enable"]
    [$inst findITerm SCE] connect $enable
    touch $enable
}

# Stitch the new registers so that the chains of each clock stay balanced
# Each chain of a clock ends within one flip-flop of the others. Among the
# ways to share the new registers out so, the one with the least wire to the
# flip-flop that each goes ahead of is taken. That flip-flop, and the one
# before it, is never a synchronizer stage.
proc stitch_point {chain center} {
    set flops [dict get $::chains $chain]
    set best ""
    for {set at 0} {$at < [llength $flops]} {incr at} {
        set flop [lindex $flops $at]
        if {![dict exists $::start_cells [$flop getName]]} continue
        set before [expr {$at > 0 ? [plain [[lindex $flops $at-1] getName]] : ""}]
        if {![register_judged [plain [$flop getName]]] || ($before ne "" && ![register_judged $before])} continue
        set gap [distance [inst_center $flop] $center]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $flop $gap]
        }
    }
    return $best
}

# Search every share of one clock's new registers for the least wire
proc share {index} {
    if {$index == [llength $::sharing]} {
        foreach need [dict values $::share_need] {
            if {$need > 0} return
        }
        if {$::best_share eq "" || $::share_cost < [lindex $::best_share 1]} {
            set ::best_share [list $::share_chains $::share_cost]
        }
        return
    }
    set left [expr {[llength $::sharing] - $index}]
    set short 0
    dict for {chain room} $::share_room {
        incr short [expr {max(0, [dict get $::share_need $chain])}]
    }
    if {$short > $left} return
    dict for {chain room} $::share_room {
        if {$room <= 0} continue
        set cost [dict get $::share_costs $index $chain]
        if {$cost eq ""} continue
        dict incr ::share_room $chain -1
        dict incr ::share_need $chain -1
        lappend ::share_chains $chain
        set ::share_cost [expr {$::share_cost + $cost}]
        share [expr {$index + 1}]
        set ::share_cost [expr {$::share_cost - $cost}]
        set ::share_chains [lrange $::share_chains 0 end-1]
        dict incr ::share_need $chain
        dict incr ::share_room $chain
    }
}

set chain_links {}
set by_port [dict create]
foreach entry $new_registers {
    set inst [lindex $entry 0]
    dict lappend by_port [clock_port [$inst findITerm CLK]] $inst
}
dict for {port insts} $by_port {
    set port_chains [lmap {chain flops} $chains {
        if {[dict get $chain_ports $chain] ne $port} continue
        set chain
    }]
    if {![llength $port_chains]} {
        fail "no scan chain on $port"
    }
    set total [llength $insts]
    foreach chain $port_chains {
        incr total [llength [dict get $chains $chain]]
    }
    set low [expr {$total / [llength $port_chains]}]
    set high [expr {$total % [llength $port_chains] ? $low + 1 : $low}]
    set ::share_room [dict create]
    set ::share_need [dict create]
    foreach chain $port_chains {
        set length [llength [dict get $chains $chain]]
        if {$length > $high} {
            fail "chain $chain on $port already holds $length flip-flops, more than the $high of a balanced share"
        }
        dict set ::share_room $chain [expr {$high - $length}]
        dict set ::share_need $chain [expr {$low - $length}]
    }
    set ::sharing $insts
    set ::share_costs [dict create]
    set index 0
    foreach inst $insts {
        foreach chain $port_chains {
            set point [stitch_point $chain [dict get $centers [$inst getName]]]
            dict set ::share_costs $index $chain [expr {$point eq "" ? "" : [lindex $point 1]}]
        }
        incr index
    }
    set ::best_share ""
    set ::share_chains {}
    set ::share_cost 0
    share 0
    if {$::best_share eq ""} {
        fail "no balanced share of the new registers among the chains on $port"
    }
    foreach inst $insts chain [lindex $::best_share 0] {
        lassign [stitch_point $chain [dict get $centers [$inst getName]]] next gap
        set flops [dict get $chains $chain]
        set at [lsearch -exact $flops $next]
        set next_scan [$next findITerm SCD]
        set scan_net [$next_scan getNet]
        $next_scan disconnect
        [$inst findITerm SCD] connect $scan_net
        $next_scan connect [[$inst findITerm Q] getNet]
        touch $scan_net
        dict set chains $chain [linsert $flops $at $inst]
        lappend chain_links "[$inst getName] ahead of [$next getName] in chain $chain, [expr {$gap / 1000.0}] um"
    }
}
puts "ECO: stitched [join $chain_links {; }]"
dict for {chain flops} $chains {
    puts "ECO: chain $chain on [dict get $chain_ports $chain], [llength $flops] flip-flops"
}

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
    puts $out "added [$inst getName] [master_of $inst]"
}
foreach name [concat $removed $::dropped_fillers] {
    puts $out "removed $name"
}
foreach link $chain_links {
    puts $out "stitched $link"
}
close $out

# Write the chains as the flow's scan report gives them
set out [open $reports/7_scan_chains.txt w]
dict for {chain flops} $chains {
    puts $out "$chain [dict get $chain_ports $chain] [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}
close $out
