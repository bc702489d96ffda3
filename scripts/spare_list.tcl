# Spare cell list

set reach 150.0
set leaf_limit 8
set least_share 1.0
set most_share 2.0
set tie_values {L_LO 0 L_HI 1}
set repeater_pattern {^sg13g2_(buf_|dlygate|inv_)}

proc say {text} {
    puts "spare list: $text"
    flush stdout
}

set failures {}
proc fail {text} {
    lappend ::failures $text
    say "FAIL, $text"
}

# Read the layout
foreach name {LEFS DEF_FILE OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        say "FAIL, $name is not set"
        exit 1
    }
}
set def_file $::env(DEF_FILE)
if {![file exists $def_file]} {
    say "FAIL, no layout $def_file"
    exit 1
}
say "reading $def_file"
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Output pin that drives a net, or an input port
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

proc loads {net} {
    set found [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found $bterm
        }
    }
    return $found
}

proc pin_name {pin} {
    if {[string match *dbBTerm* $pin]} {
        return [$pin getName]
    }
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# Value of a tie cell that drives a net, or "" for any other driver
proc tie_value {net} {
    if {$net eq "NULL"} {
        return ""
    }
    set source [driver $net]
    if {$source eq "" || [string match *dbBTerm* $source]} {
        return ""
    }
    set pin [[$source getMTerm] getName]
    expr {[dict exists $::tie_values $pin] ? [dict get $::tie_values $pin] : ""}
}

# Pins that a net reaches past buffers, delay cells and inverters
proc end_loads {net depth} {
    set found {}
    foreach load [loads $net] {
        if {![string match *dbBTerm* $load] && [regexp $::repeater_pattern [[[$load getInst] getMaster] getName]]} {
            if {$depth >= 16} {
                lappend found $load
                continue
            }
            foreach output [[$load getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[end_loads [$output getNet] [expr {$depth + 1}]]
                }
            }
        } else {
            lappend found $load
        }
    }
    return $found
}

# Collect the spares and the design's cells
set spares {}
set registers {}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        incr cells
    }
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    } elseif {[string match sg13g2_*df* [$master getName]]} {
        lappend registers $inst
    }
}
if {![llength $spares]} {
    say "FAIL, no spare cell (no instance named spare_*) in $def_file"
    exit 1
}

# Sort the spares into islands and kinds
set islands [dict create]
set kind_of [dict create]
set kinds [dict create flop 0 gate 0 tie 0]
foreach inst $spares {
    set name [$inst getName]
    if {![regexp {^(spare_[^_]+)_.} $name -> island]} {
        fail "$name names no island"
        continue
    }
    dict lappend islands $island $inst
    set master [[$inst getMaster] getName]
    set outputs [lmap mterm [[$inst getMaster] getMTerms] { if {[$mterm getIoType] ne "OUTPUT"} continue; $mterm getName }]
    if {[string match sg13g2_*df* $master]} {
        dict set kind_of $inst flop
    } elseif {[llength $outputs] == 1 && [dict exists $tie_values [lindex $outputs 0]]} {
        dict set kind_of $inst tie
    } else {
        dict set kind_of $inst gate
    }
    dict incr kinds [dict get $kind_of $inst]
}
say [format "%d spares in %d islands: %d flip-flops, %d gates, %d ties" [llength $spares] [dict size $islands] \
    [dict get $kinds flop] [dict get $kinds gate] [dict get $kinds tie]]

# Check every input, then the outputs, data and reset by kind
say "checking the connections of the spares"
set rows {}
set leaf_most 0
foreach inst $spares {
    set name [$inst getName]
    set kind [dict get $kind_of $inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "$name input $pin is not connected"
        } elseif {[driver $net] eq ""} {
            fail "$name input $pin is on net [$net getName], which has no driver"
        }
    }

    if {$kind eq "gate"} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set found [loads [$iterm getNet]]
            if {[llength $found]} {
                fail "$name output [[$iterm getMTerm] getName] drives [llength $found] loads, [pin_name [lindex $found 0]] first"
            }
        }
    }

    set leaf ""
    set leaf_driver ""
    set leaf_loads ""
    if {$kind eq "flop"} {
        # Output only into scan inputs of other flip-flops or a scan output
        set q [$inst findITerm Q]
        set chained 0
        if {$q ne "NULL" && [$q getNet] ne "NULL"} {
            foreach load [end_loads [$q getNet] 0] {
                if {[string match *dbBTerm* $load]} {
                    set good [string match {scan_out\[*\]} [$load getName]]
                } else {
                    set good [expr {[[$load getMTerm] getName] in {SCD SI} && [$load getInst] ne $inst &&
                        [string match sg13g2_*df* [[[$load getInst] getMaster] getName]]}]
                }
                if {!$good} {
                    fail "$name output Q drives [pin_name $load], not a scan input or scan output"
                }
                incr chained $good
            }
        }
        if {!$chained} {
            fail "$name is on no scan chain: its output Q reaches no scan input or scan output"
        }

        # Data tied low, reset tied high
        foreach {pin value} {D 0 RESET_B 1} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [tie_value [$iterm getNet]] ne $value} {
                fail "$name $pin is not tied [expr {$value ? "high" : "low"}]"
            }
        }

        # Clock from a leaf of the eq_clk tree, through buffers and inverters alone
        set clock [$inst findITerm CLK]
        set net [expr {$clock eq "NULL" ? "NULL" : [$clock getNet]}]
        if {$net eq "NULL"} {
            fail "$name CLK is not connected"
        } else {
            set leaf [$net getName]
            set source [driver $net]
            set leaf_driver [expr {$source eq "" ? "none" : [string match *dbBTerm* $source] ? "port [$source getName]" :
                "[[$source getInst] getName] ([[[$source getInst] getMaster] getName])"}]
            set leaf_loads [llength [loads $net]]
            set leaf_most [expr {max($leaf_most, $leaf_loads)}]
            if {$leaf_loads > $leaf_limit} {
                fail "$name clock leaf $leaf has $leaf_loads loads, over $leaf_limit"
            }
            set root "a path of more than 64 cells"
            for {set depth 0} {$depth < 64} {incr depth} {
                set source [driver $net]
                if {$source eq ""} {
                    set root "net [$net getName] with no driver"
                    break
                }
                if {[string match *dbBTerm* $source]} {
                    set root [$source getName]
                    break
                }
                set master [[[$source getInst] getMaster] getName]
                if {![regexp $repeater_pattern $master]} {
                    set root "[[$source getInst] getName] ($master)"
                    break
                }
                set net [[[$source getInst] findITerm A] getNet]
                if {$net eq "NULL"} {
                    set root "[[$source getInst] getName] with its input open"
                    break
                }
            }
            if {$root ne "eq_clk"} {
                fail "$name CLK is not on a tree of eq_clk: its clock comes from $root"
            }
        }
    }
    lappend rows [list [lindex [regexp -inline {^spare_[^_]+} $name] 0] $name [[$inst getMaster] getName] \
        [format %.2f [expr {[lindex [$inst getLocation] 0] / double($dbu)}]] \
        [format %.2f [expr {[lindex [$inst getLocation] 1] / double($dbu)}]] $leaf $leaf_driver $leaf_loads]
}
if {[dict get $kinds flop]} {
    say "clock leaves of the spare flip-flops hold up to $leaf_most loads"
}

# Island centres, and the distance of each register to the nearest
say "measuring [llength $registers] registers against [dict size $islands] islands"
set centres [dict create]
dict for {island members} $islands {
    set xs [lmap inst $members { lindex [centre $inst] 0 }]
    set ys [lmap inst $members { lindex [centre $inst] 1 }]
    dict set centres $island [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set worst {0.0 "" ""}
foreach inst $registers {
    lassign [centre $inst] x y
    set best 1e300
    set nearest ""
    dict for {island point} $centres {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $island
        }
    }
    if {$best > [lindex $worst 0]} {
        set worst [list $best [$inst getName] $nearest]
    }
}
lassign $worst worst_distance worst_register worst_island
say [format "worst register-to-island distance %.1f um, %s to %s" $worst_distance $worst_register $worst_island]
if {$worst_distance > $reach} {
    fail [format "register %s is %.1f um from the nearest island %s, over %.0f um" $worst_register $worst_distance \
        $worst_island $reach]
}

# Share of the design's cells
set share [expr {100.0 * [llength $spares] / $cells}]
say [format "%d spare cells of %d cells, %.2f%%" [llength $spares] $cells $share]
if {$share < $least_share || $share > $most_share} {
    fail [format "the islands hold %.2f%% of the cells, outside %.0f to %.0f%%" $share $least_share $most_share]
}

# Write the list
file mkdir [file dirname $::env(OUT)]
set out [open $::env(OUT) w]
puts $out "island,instance,kind,x_um,y_um,clock_leaf,leaf_driver,leaf_loads"
foreach row [lsort -index 1 $rows] {
    puts $out [join $row ,]
}
close $out
say "wrote [llength $rows] spares to $::env(OUT)"

if {[llength $failures]} {
    say "FAIL, [llength $failures] problems"
    exit 1
}
say [format "PASS, %d spares in %d islands (%d flip-flops, %d gates, %d ties), %.2f%% of %d cells, worst register %.1f um from an island, clock leaves up to %d loads" \
    [llength $spares] [dict size $islands] [dict get $kinds flop] [dict get $kinds gate] [dict get $kinds tie] $share $cells \
    $worst_distance $leaf_most]
