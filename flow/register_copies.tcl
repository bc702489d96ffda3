# Register copies for the fanout limit

set block [ord::get_db_block]
set limit 24

# Buffers and inverters by their Liberty function
set ::repeaters [dict create]
foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer]} {
        dict set ::repeaters [get_name $cell] 0
    } elseif {[get_property $cell is_inverter]} {
        dict set ::repeaters [get_name $cell] 1
    }
}

# Registers held to the limit: every register but the synchronizer stages
source [file dirname [info script]]/register_classes.tcl
proc judged {name} {
    register_judged $name
}

# Loads of a net as {pin inverted}, through buffer and inverter trees, and the
# repeaters passed on the way
proc loads {net inverted} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list $bterm $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![dict exists $::repeaters $master]} {
            lappend found [list $iterm $inverted]
            continue
        }
        lappend ::passed $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[loads [$output getNet] [expr {$inverted ^ [dict get $::repeaters $master]}]]
            }
        }
    }
    return $found
}

proc centre {pin} {
    set box [expr {[string match *dbBTerm* $pin] ? [$pin getBBox] : [[$pin getInst] getBBox]}]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split a list of {pin inverted x y} into parts of near-equal size by recursive bisection
proc split_loads {items parts} {
    if {$parts == 1} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 2 }]
    set ys [lmap item $items { lindex $item 3 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 2 : 3}] $items]
    set low [expr {$parts / 2}]
    set cut [expr {round(double([llength $items]) * $low / $parts)}]
    concat [split_loads [lrange $sorted 0 $cut-1] $low] [split_loads [lrange $sorted $cut end] [expr {$parts - $low}]]
}

# Place a new cell at the centroid of the given pins, inside its region guide
proc place_at {inst items group} {
    set x [expr {round([tcl::mathop::+ 0.0 {*}[lmap item $items { lindex $item 2 }]] / [llength $items])}]
    set y [expr {round([tcl::mathop::+ 0.0 {*}[lmap item $items { lindex $item 3 }]] / [llength $items])}]
    set master [$inst getMaster]
    set x [expr {$x - [$master getWidth] / 2}]
    set y [expr {$y - [$master getHeight] / 2}]
    if {$group ne "NULL"} {
        $group addInst $inst
        set box [lindex [[$group getRegion] getBoundaries] 0]
        set x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Registers over the limit, with their loads
# Each register and each copy will also drive one scan input once the chains
# are stitched, so a part holds at most one load less than the limit.
set share [expr {$limit - 1}]
set report [open $::env(REPORTS_DIR)/register_copies.txt w]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set copies 0
set buffers 0
set inverters 0
set removed 0
set registers 0

# Copy in rounds until no register is over
# A copy's data input adds a load to the register that drives it, so a
# register feeding copied registers can pass the limit only after they are
# copied.
for {set round 1} {$round <= 4} {incr round} {
    set over {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*df* [[$inst getMaster] getName]] || ![judged [string map {\\ {}} [$inst getName]]]} continue
        set ::passed {}
        set found {}
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[loads [$output getNet] [string match *_N [[$output getMTerm] getName]]]
            }
        }
        if {[llength $found] > $share} {
            lappend over [list $inst $found $::passed]
        }
    }

    # Copy each register, split its loads by location and give each part a driver
    foreach entry $over {
        lassign $entry inst found passed
        set name [$inst getName]
        set master [$inst getMaster]
        set group [$inst getGroup]
        set q [$inst findITerm Q]
        set net [$q getNet]

        # Take the loads off the old tree, then remove its buffers and inverters
        set inverter_master ""
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && $output ne $q} {
                $output disconnect
            }
        }
        foreach item $found {
            [lindex $item 0] disconnect
        }
        foreach repeater $passed {
            if {[dict get $::repeaters [[$repeater getMaster] getName]]} {
                set inverter_master [$repeater getMaster]
            }
            set outputs [lmap output [$repeater getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                $output getNet
            }]
            odb::dbInst_destroy $repeater
            foreach old $outputs {
                odb::dbNet_destroy $old
            }
            incr removed
        }

        # Parts by location, the one nearest the register kept by it
        # Loads that the build names stay with a capture register at its
        # SRAM's pins, so that they never read a copy.
        set items [lmap item $found { concat $item [centre [lindex $item 0]] }]
        set kept {}
        set capture 0
        if {[info exists ::env(FDE_PIN_CAPTURE)]} {
            foreach pattern $::env(FDE_PIN_CAPTURE) {
                if {[string match $pattern [string map {\\ {}} $name]]} {
                    set capture 1
                }
            }
        }
        if {$capture && [info exists ::env(FDE_COPY_KEEP_LOADS)]} {
            set rest {}
            foreach item $items {
                set pin [lindex $item 0]
                set load_name [expr {[string match *dbBTerm* $pin] ? "" : [string map {\\ {}} [[$pin getInst] getName]]}]
                set keep 0
                foreach pattern $::env(FDE_COPY_KEEP_LOADS) {
                    if {$load_name ne "" && [string match $pattern $load_name]} {
                        set keep 1
                    }
                }
                if {$keep} {
                    lappend kept $item
                } else {
                    lappend rest $item
                }
            }
            set items $rest
        }
        set parts [split_loads $items [expr {([llength $items] + [llength $kept] + $share - 1) / $share}]]
        lassign [centre $q] register_x register_y
        set parts [lsort -integer -index 0 [lmap part $parts {
            set x [expr {[tcl::mathop::+ 0.0 {*}[lmap item $part { lindex $item 2 }]] / [llength $part]}]
            set y [expr {[tcl::mathop::+ 0.0 {*}[lmap item $part { lindex $item 3 }]] / [llength $part]}]
            list [expr {round(abs($x - $register_x) + abs($y - $register_y))}] $part
        }]]
        if {[llength $kept]} {
            lset parts 0 1 [concat [lindex $parts 0 1] $kept]
        }

        # A capture register that the build names stays at its SRAM's output
        # pins with every copy, so that the read stage keeps no wire
        set at_pins 0
        if {[info exists ::env(FDE_PIN_CAPTURE)]} {
            foreach pattern $::env(FDE_PIN_CAPTURE) {
                if {[string match $pattern [string map {\\ {}} $name]]} {
                    set at_pins 1
                }
            }
        }

        set index 0
        set made {}
        foreach part [lmap part $parts { lindex $part 1 }] {
            set driver $inst
            set part_net $net

            # Copy with the same master, data, clock and reset
            if {$index > 0} {
                set suffix $index
                while {[$block findInst "${name}_copy$suffix"] ne "NULL"} {
                    incr suffix
                }
                set driver [odb::dbInst_create $block $master "${name}_copy$suffix"]
                foreach iterm [$inst getITerms] {
                    if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        [$driver findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                    }
                }
                set part_net [odb::dbNet_create $block "[$net getName]_copy$suffix"]
                [$driver findITerm Q] connect $part_net
                if {$at_pins} {
                    $driver setLocation {*}[$inst getLocation]
                    $driver setPlacementStatus PLACED
                    if {$group ne "NULL"} {
                        $group addInst $driver
                    }
                } else {
                    place_at $driver $part $group
                }
                lappend made $driver
                incr copies
            }

            # Connect the loads, those of inverted polarity through one inverter
            set inverted [lmap item $part { if {![lindex $item 1]} continue; set item }]
            if {[llength $inverted]} {
                set inverter [odb::dbInst_create $block $inverter_master "[$driver getName]_inverter"]
                set inverted_net [odb::dbNet_create $block "[$part_net getName]_inverted"]
                foreach iterm [$inverter getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $part_net
                    } elseif {[$iterm isOutputSignal]} {
                        $iterm connect $inverted_net
                    }
                }
                set first [lindex $inverted 0 0]
                place_at $inverter $inverted [expr {[string match *dbBTerm* $first] ? "NULL" : [[$first getInst] getGroup]}]
                incr inverters
            }
            foreach item $part {
                [lindex $item 0] connect [expr {[lindex $item 1] ? $inverted_net : $part_net}]
            }
            incr index
        }

        # Drive the copies' data inputs through one buffer beside the data source
        # The copies stand up to a few hundred microns from the source, and the
        # repair at placement buffers only nets that break a limit, which leaves a
        # small gate to drive the whole wire.
        set data [[$inst findITerm D] getNet]
        set source [lindex [lmap iterm [$data getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
        if {$source ne "" && !$at_pins} {
            # A register copied again in a later round gets a second buffer
            set buffer_name "${name}_copies_data"
            set suffix 1
            while {[$block findInst $buffer_name] ne "NULL"} {
                incr suffix
                set buffer_name "${name}_copies_data$suffix"
            }
            set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
            set copies_data [odb::dbNet_create $block "${buffer_name}_net"]
            [$buffer findITerm A] connect $data
            [$buffer findITerm X] connect $copies_data
            foreach copy $made {
                set pin [$copy findITerm D]
                $pin disconnect
                $pin connect $copies_data
            }
            place_at $buffer [list [concat $source 0 [centre $source]]] [[$source getInst] getGroup]
            incr buffers
        }
        puts $report "[string map {\\ {}} $name] [llength $found] [expr {$index - 1}]"
    }
    incr registers [llength $over]
    if {![llength $over]} break
}
if {[llength $over]} {
    error "register copies: [llength $over] registers still over $share loads after four rounds"
}
close $report
puts "Register copies: $registers registers over $share loads besides the scan output, $copies copies,\
    $inverters inverters and $buffers buffers added, $removed buffers and inverters removed"
