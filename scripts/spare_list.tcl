# Spare cell list

set reach 150.0
set leaf_limit 8
set least_share 1.0
set most_share 2.0
set tie_values {L_LO 0 L_HI 1}
set repeater_pattern {^sg13g2_(buf_|dlygate|inv_)}
set hclk_chain 7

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

# hclk spare flip-flops per island, where the build places them
set hclk_flops 0
if {[info exists ::env(HCLK_SPARE_FLOPS)] && $::env(HCLK_SPARE_FLOPS) ne ""} {
    set hclk_flops $::env(HCLK_SPARE_FLOPS)
}
if {![string is integer -strict $hclk_flops] || $hclk_flops < 0} {
    say "FAIL, HCLK_SPARE_FLOPS is '$hclk_flops', not a count of flip-flops"
    exit 1
}
if {![file exists $def_file]} {
    say "FAIL, no layout $def_file"
    exit 1
}

# A used list needs the layout that the spares were placed in
set used_file [expr {[info exists ::env(USED)] ? $::env(USED) : ""}]
if {$used_file ne ""} {
    set start_file [expr {[info exists ::env(START_DEF)] ? $::env(START_DEF) : ""}]
    foreach file [list $used_file $start_file] {
        if {$file eq "" || ![file exists $file]} {
            say "FAIL, USED and START_DEF must both name existing files (USED '$used_file', START_DEF '$start_file')"
            exit 1
        }
    }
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

# Name without DEF escapes, as the used list and the timer write it
proc plain {name} {
    string map {\\ ""} $name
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

# Root of the clock on a net, past buffers, delay cells and inverters
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set source [driver $net]
        if {$source eq ""} {
            return "net [$net getName] with no driver"
        }
        if {[string match *dbBTerm* $source]} {
            return [$source getName]
        }
        set master [[[$source getInst] getMaster] getName]
        if {![regexp $::repeater_pattern $master]} {
            return "[[$source getInst] getName] ($master)"
        }
        set net [[[$source getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return "[[$source getInst] getName] with its input open"
        }
    }
    return "a path of more than 64 cells"
}

# Pin that drives a scan input past buffers, delay cells and inverters: an
# output pin, an input port, or "" where nothing drives it
proc scan_origin {iterm} {
    if {$iterm eq "NULL"} {
        return ""
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set source [driver $net]
        if {$source eq "" || [string match *dbBTerm* $source] ||
            ![regexp $::repeater_pattern [[[$source getInst] getMaster] getName]]} {
            return $source
        }
        set net [[[$source getInst] findITerm A] getNet]
    }
    return ""
}

# Whether a pin is on the hclk chain: the chain's scan port, or the output or
# scan input of a flip-flop clocked from hclk
proc hclk_chain_pin {pin port} {
    if {$pin eq ""} {
        return 0
    }
    if {[string match *dbBTerm* $pin]} {
        return [expr {[$pin getName] eq "$port\[$::hclk_chain\]"}]
    }
    set inst [$pin getInst]
    set clock [$inst findITerm CLK]
    expr {[string match sg13g2_*df* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] in {Q SCD SI} &&
        $clock ne "NULL" && [$clock getNet] ne "NULL" && [clock_root [$clock getNet]] eq "hclk"}
}

# Driver of the net on a pin, by plain name, with renamed spares under their new names
proc pin_source {iterm renamed} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return "nothing"
    }
    set source [driver [$iterm getNet]]
    if {$source eq ""} {
        return "no driver"
    }
    if {[string match *dbBTerm* $source]} {
        return "port [$source getName]"
    }
    set inst [$source getInst]
    set name [plain [$inst getName]]
    if {[dict exists $renamed $name]} {
        set name [dict get $renamed $name]
    }
    return "$name/[[$source getMTerm] getName]"
}

# Scan inputs and scan outputs that a flip-flop's Q reaches, sorted
proc scan_loads {inst renamed} {
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
        return {}
    }
    set found {}
    foreach load [end_loads [$q getNet] 0] {
        if {[string match *dbBTerm* $load]} {
            if {[string match {scan_out\[*\]} [$load getName]]} {
                lappend found "port [$load getName]"
            }
            continue
        }
        if {[[$load getMTerm] getName] ni {SCD SI} || ![string match sg13g2_*df* [[[$load getInst] getMaster] getName]]} continue
        set name [plain [[$load getInst] getName]]
        if {[dict exists $renamed $name]} {
            set name [dict get $renamed $name]
        }
        lappend found "$name/[[$load getMTerm] getName]"
    }
    lsort $found
}

# Collect the spares and the design's cells
set spares {}
set registers {}
set cells 0
set spare_of [dict create]
set state_of [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        incr cells
    }
    if {$used_file ne ""} continue
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
        dict set spare_of $inst [$inst getName]
    } elseif {[string match sg13g2_*df* [$master getName]]} {
        lappend registers $inst
    }
}

if {$used_file ne ""} {
    # Read the used list
    say "reading the used spares from $used_file"
    set used [dict create]
    set used_names [dict create]
    set in [open $used_file]
    set header [string trimright [gets $in] "\r"]
    if {$header ne "spare,instance,master,use,function"} {
        say "FAIL, $used_file begins with '$header', not spare,instance,master,use,function"
        exit 1
    }
    set line_number 1
    while {[gets $in line] >= 0} {
        incr line_number
        set line [string trimright $line "\r"]
        if {[string trim $line] eq ""} continue
        set fields [split $line ,]
        lassign $fields spare instance master use
        set function [join [lrange $fields 4 end] ,]
        if {[llength $fields] < 5 || $spare eq "" || $instance eq "" || $master eq "" || $use ni {S flags logic}} {
            fail "$used_file line $line_number is not spare,instance,master,use (S, flags or logic),function: $line"
            continue
        }
        set instance [plain $instance]
        if {[dict exists $used $spare] || [dict exists $used_names $instance]} {
            fail "$used_file line $line_number lists $spare or $instance a second time"
            continue
        }
        dict set used $spare [list $instance $master $use $function]
        dict set used_names $instance $spare
    }
    close $in
    if {![dict size $used]} {
        fail "$used_file lists no used spare"
    }

    # Read release 4.0's layout into a database of its own
    say "reading the starting layout $start_file"
    set start_db [odb::dbDatabase_create]
    foreach lef $::env(LEFS) {
        odb::read_lef $start_db $lef
    }
    odb::read_def [$start_db getTech] $start_file
    if {[$start_db getChip] eq "NULL"} {
        say "FAIL, no design read from $start_file"
        exit 1
    }
    set start_block [[$start_db getChip] getBlock]
    set start_spares [lsort [lmap inst [$start_block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        $inst getName
    }]]
    if {![llength $start_spares]} {
        say "FAIL, no spare cell (no instance named spare_*) in $start_file"
        exit 1
    }

    # Look up the layout's cells by their plain names
    set by_name [dict create]
    foreach inst [$block getInsts] {
        dict set by_name [plain [$inst getName]] $inst
    }
    set renamed [dict create]
    dict for {spare row} $used {
        if {[lindex $row 0] ne $spare} {
            dict set renamed $spare [lindex $row 0]
        }
        if {$spare ni $start_spares} {
            fail "$used_file lists $spare, which is not a spare of $start_file"
        }
    }

    # Match every starting spare to a cell of the layout
    set def_orients {R0 N R90 W R180 S R270 E MY FN MX FS MXR90 FW MYR90 FE}
    foreach spare $start_spares {
        set start_inst [$start_block findInst $spare]
        set is_used [dict exists $used $spare]
        set name [expr {$is_used ? [lindex [dict get $used $spare] 0] : $spare}]
        set label [expr {$name eq $spare ? $spare : "$name (spare $spare)"}]
        if {![dict exists $by_name $name]} {
            if {$is_used} {
                fail "used spare $label is missing from $def_file"
            } else {
                fail "spare $spare of $start_file is neither in $def_file under its name nor listed as renamed"
            }
            continue
        }
        if {[dict exists $renamed $spare] && [dict exists $by_name $spare]} {
            fail "$spare still exists after its rename to $name"
        }
        set inst [dict get $by_name $name]
        set master [[$inst getMaster] getName]
        set start_master [[$start_inst getMaster] getName]
        if {$master ne $start_master} {
            fail "$label is a $master, not a $start_master as in $start_file"
        }
        if {$is_used && [lindex [dict get $used $spare] 1] ne $start_master} {
            fail "$used_file gives $spare as a [lindex [dict get $used $spare] 1], but it is a $start_master"
        }
        lassign [$inst getLocation] x y
        lassign [$start_inst getLocation] start_x start_y
        set orient [dict get $def_orients [$inst getOrient]]
        set start_orient [dict get $def_orients [$start_inst getOrient]]
        if {$x != $start_x || $y != $start_y || $orient ne $start_orient} {
            fail [format "%s is at (%.3f, %.3f) %s, not at (%.3f, %.3f) %s as in %s" $label [expr {$x / double($dbu)}] \
                [expr {$y / double($dbu)}] $orient [expr {$start_x / double($dbu)}] [expr {$start_y / double($dbu)}] \
                $start_orient $start_file]
        }
        lappend spares $inst
        dict set spare_of $inst $spare
        dict set state_of $inst [expr {$is_used ? "used" : "free"}]
    }

    # Cells named as spares that release 4.0 did not have
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && [$inst getName] ni $start_spares} {
            fail "[$inst getName] is not a spare of $start_file"
        }
    }

    # Registers: the design's flip-flops, used spares among them
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
        if {![dict exists $state_of $inst] || [dict get $state_of $inst] eq "used"} {
            lappend registers $inst
        }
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
    set name [dict get $spare_of $inst]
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

# hclk spare flip-flops, the same number in every island that holds any
set hclk_islands [dict create]
set hclk_spares {}
if {$hclk_flops > 0} {
    foreach inst $spares {
        set name [dict get $spare_of $inst]
        if {![regexp {^(spare_[^_]+)_hflop_[0-9]+$} $name -> island]} continue
        lappend hclk_spares $inst
        dict lappend hclk_islands $island $inst
        if {[dict get $kind_of $inst] ne "flop"} {
            fail "hclk spare $name is a [[$inst getMaster] getName], not a flip-flop"
        }
    }
    if {![llength $hclk_spares]} {
        fail "no hclk spare flip-flop (no instance named spare_*_hflop_*) in $def_file"
    }
    dict for {island members} $hclk_islands {
        if {[llength $members] != $hclk_flops} {
            fail "$island holds [llength $members] hclk flip-flops, not $hclk_flops"
        }
    }
    say [format "%d hclk flip-flops in %d islands (%s)" [llength $hclk_spares] [dict size $hclk_islands] \
        [join [dict keys $hclk_islands] ", "]]
}

# Uses against kinds
set used_count [dict create flop 0 gate 0 tie 0]
set use_of [dict create]
set function_of [dict create]
foreach inst $spares {
    if {$used_file eq "" || [dict get $state_of $inst] ne "used"} continue
    set spare [dict get $spare_of $inst]
    lassign [dict get $used $spare] instance master use function
    dict set use_of $inst $use
    dict set function_of $inst $function
    set kind [dict get $kind_of $inst]
    dict incr used_count $kind
    if {$use in {S flags} && $kind ne "flop"} {
        fail "$spare is listed for use $use, but a [[$inst getMaster] getName] is no flip-flop"
    } elseif {$use eq "logic" && $kind eq "flop"} {
        fail "flip-flop $spare is listed for use logic, not S or flags"
    }
}
if {$used_file ne ""} {
    set used_total [tcl::mathop::+ {*}[dict values $used_count]]
    say [format "%d used (%d flip-flops, %d gates, %d ties), %d free" $used_total [dict get $used_count flop] \
        [dict get $used_count gate] [dict get $used_count tie] [expr {[llength $spares] - $used_total}]]
}

# Check every input, then the outputs, data and reset by kind
say "checking the connections of the spares"
set rows {}
set leaf_most 0
foreach inst $spares {
    set name [plain [$inst getName]]
    set kind [dict get $kind_of $inst]
    set is_used [expr {$used_file ne "" && [dict get $state_of $inst] eq "used"}]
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

    # Free gates of an ECO layout keep every input on a tie cell
    if {$used_file ne "" && !$is_used && $kind eq "gate"} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[tie_value [$iterm getNet]] eq ""} {
                fail "free spare $name input [[$iterm getMTerm] getName] is on net [[$iterm getNet] getName], not a tie net"
            }
        }
    }

    if {$kind eq "gate" && !$is_used} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set found [loads [$iterm getNet]]
            if {[llength $found]} {
                fail "$name output [[$iterm getMTerm] getName] drives [llength $found] loads, [pin_name [lindex $found 0]] first"
            }
        }
    }

    # Used gates drive something; their spare inputs may stay tied
    if {$kind eq "gate" && $is_used} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            if {[$iterm getNet] eq "NULL" || ![llength [loads [$iterm getNet]]]} {
                fail "used spare $name output [[$iterm getMTerm] getName] drives nothing"
            }
        }
    }

    set leaf ""
    set leaf_driver ""
    set leaf_loads ""
    set is_hclk [expr {$inst in $hclk_spares}]
    set domain [expr {$kind ne "flop" ? "" : $is_hclk ? "hclk" : "eq_clk"}]
    if {$kind eq "flop"} {
        # Output only into scan inputs of other flip-flops or a scan output,
        # and into logic as well once used
        set q [$inst findITerm Q]
        set chained 0
        set functional 0
        if {$q ne "NULL" && [$q getNet] ne "NULL"} {
            foreach load [end_loads [$q getNet] 0] {
                if {[string match *dbBTerm* $load]} {
                    set good [string match {scan_out\[*\]} [$load getName]]
                } else {
                    set good [expr {[[$load getMTerm] getName] in {SCD SI} && [$load getInst] ne $inst &&
                        [string match sg13g2_*df* [[[$load getInst] getMaster] getName]]}]
                }
                if {!$good && !$is_used} {
                    fail "$name output Q drives [pin_name $load], not a scan input or scan output"
                }
                incr chained $good
                incr functional [expr {!$good}]
            }
        }
        if {!$chained} {
            fail "$name is on no scan chain: its output Q reaches no scan input or scan output"
        }
        if {$is_used && !$functional} {
            fail "used spare $name output Q drives nothing but its scan chain"
        }

        # Data tied low, reset tied high
        foreach {pin value} {D 0 RESET_B 1} {
            if {$is_used} continue
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [tie_value [$iterm getNet]] ne $value} {
                fail "$name $pin is not tied [expr {$value ? "high" : "low"}]"
            }
        }

        # Clock leaf and scan pins as in release 4.0
        if {$used_file ne ""} {
            set start_inst [$start_block findInst [dict get $spare_of $inst]]
            foreach pin {CLK SCE SCD} {
                set now [pin_source [$inst findITerm $pin] {}]
                set before [pin_source [$start_inst findITerm $pin] $renamed]
                if {$now ne $before} {
                    fail "$name $pin is driven by $now, not by $before as in $start_file"
                }
            }
            set now [scan_loads $inst {}]
            set before [scan_loads $start_inst $renamed]
            if {$now ne $before} {
                fail "$name Q reaches the scan inputs {$now}, not {$before} as in $start_file"
            }
        }

        # Clock from a leaf of the eq_clk tree, or the hclk tree for hclk spares,
        # through buffers and inverters alone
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
            set root [clock_root $net]
            if {$root ne $domain} {
                fail "$name CLK is not on a tree of $domain: its clock comes from $root"
            }
        }

        # hclk spares sit on the hclk chain alone
        if {$is_hclk} {
            set origin [scan_origin [$inst findITerm SCD]]
            if {![hclk_chain_pin $origin scan_in]} {
                fail "$name SCD is driven by [expr {$origin eq "" ? "nothing" : [pin_name $origin]}], not by an hclk flip-flop or scan_in\[$hclk_chain\]"
            }
            set next {}
            if {$q ne "NULL" && [$q getNet] ne "NULL"} {
                foreach load [end_loads [$q getNet] 0] {
                    set scan_pin [expr {[string match *dbBTerm* $load] ? [string match {scan_out\[*\]} [$load getName]] :
                        [[$load getMTerm] getName] in {SCD SI}}]
                    if {[hclk_chain_pin $load scan_out]} {
                        lappend next [pin_name $load]
                    } elseif {$scan_pin || !$is_used} {
                        fail "$name output Q reaches [pin_name $load], not an hclk flip-flop's scan input or scan_out\[$hclk_chain\]"
                    }
                }
            }
            if {![llength $next]} {
                fail "$name is not on the hclk chain: its output Q reaches no hclk scan input or scan_out\[$hclk_chain\]"
            }
            say [format "%s on hclk leaf %s (%s loads), chain %d from %s to %s" $name $leaf $leaf_loads $hclk_chain \
                [expr {$origin eq "" ? "nothing" : [pin_name $origin]}] [join $next " and "]]
        }
    }
    set row [list [lindex [regexp -inline {^spare_[^_]+} [dict get $spare_of $inst]] 0] $name [[$inst getMaster] getName] \
        [format %.2f [expr {[lindex [$inst getLocation] 0] / double($dbu)}]] \
        [format %.2f [expr {[lindex [$inst getLocation] 1] / double($dbu)}]] $leaf $leaf_driver $leaf_loads]
    if {[llength $hclk_spares]} {
        lappend row $domain
    }
    if {$used_file ne ""} {
        lappend row [dict get $state_of $inst] [expr {$is_used ? [dict get $use_of $inst] : ""}] \
            [dict get $spare_of $inst] [expr {$is_used ? [dict get $function_of $inst] : ""}]
    }
    lappend rows $row
}
if {[dict get $kinds flop]} {
    say "clock leaves of the spare flip-flops hold up to $leaf_most loads"
}

# Island centres, and the distance of each register to the nearest
if {$used_file eq ""} {
    say "measuring [llength $registers] registers against [dict size $islands] islands"
}
set centres [dict create]
dict for {island members} $islands {
    if {$used_file ne ""} {
        set members [lmap inst $members { if {[dict get $state_of $inst] ne "free"} continue; set inst }]
        if {![llength $members]} continue
    }
    set xs [lmap inst $members { lindex [centre $inst] 0 }]
    set ys [lmap inst $members { lindex [centre $inst] 1 }]
    dict set centres $island [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
if {$used_file ne ""} {
    say "measuring [llength $registers] registers against the [dict size $centres] islands with free spares"
    if {![dict size $centres]} {
        fail "no island keeps a free spare"
    }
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

# Share of the design's cells, reported only for the free spares of an ECO
set share [expr {100.0 * [llength $spares] / $cells}]
if {$used_file eq ""} {
    say [format "%d spare cells of %d cells, %.2f%%" [llength $spares] $cells $share]
    if {$share < $least_share || $share > $most_share} {
        fail [format "the islands hold %.2f%% of the cells, outside %.0f to %.0f%%" $share $least_share $most_share]
    }
} else {
    set free_total [expr {[llength $spares] - $used_total}]
    set share [expr {100.0 * $free_total / $cells}]
    say [format "%d free spare cells of %d cells, %.2f%%, reported against %.0f to %.0f%%" $free_total $cells $share \
        $least_share $most_share]
}

# Write the list
file mkdir [file dirname $::env(OUT)]
set out [open $::env(OUT) w]
puts $out "island,instance,kind,x_um,y_um,clock_leaf,leaf_driver,leaf_loads[expr {[llength $hclk_spares] ? ",clock" : ""}][expr {$used_file ne "" ? ",state,use,spare,function" : ""}]"
foreach row [lsort -index 1 $rows] {
    puts $out [join $row ,]
}
close $out
say "wrote [llength $rows] spares to $::env(OUT)"

if {[llength $failures]} {
    say "FAIL, [llength $failures] problems"
    exit 1
}
if {$used_file ne ""} {
    say [format "PASS, %d spares in %d islands, %d used (%d flip-flops, %d gates, %d ties), %d free, %.2f%% of %d cells free, worst register %.1f um from an island with free spares, clock leaves up to %d loads" \
        [llength $spares] [dict size $islands] $used_total [dict get $used_count flop] [dict get $used_count gate] \
        [dict get $used_count tie] $free_total $share $cells $worst_distance $leaf_most]
    exit 0
}
say [format "PASS, %d spares in %d islands (%d flip-flops, %d gates, %d ties), %.2f%% of %d cells, worst register %.1f um from an island, clock leaves up to %d loads" \
    [llength $spares] [dict size $islands] [dict get $kinds flop] [dict get $kinds gate] [dict get $kinds tie] $share $cells \
    $worst_distance $leaf_most]
