# Spare-cell rewiring of release 4.1

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_0_start.odb 7_0_start.sdc
source $::env(FDE_ROOT)/compact_eco/spare_map.tcl
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set max_fanout 8

proc fail {message} {
    puts "ECO: FAIL, $message"
    exit 1
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc find_iterm {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "$name has no pin $pin"
    }
    return $iterm
}

proc net_name {iterm} {
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

# Check the start: each spare is free, each pin that moves is where the map expects
foreach entry $used_spares {
    lassign $entry spare use function
    set inst [find_inst $spare]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" && [load_count $net] > 0} {
                fail "spare $spare drives [$net getName] already"
            }
        }
    }
}
foreach entry $moved_pins {
    lassign $entry name pin from to
    set iterm [find_iterm $name $pin]
    if {[string map {\\ {}} [net_name $iterm]] ne [string map {\\ {}} $from]} {
        fail "$name/$pin is on [net_name $iterm], not $from"
    }
}

# Open the incremental global route on the start's guides
source $::env(FASTROUTE_TCL)
source $::env(FDE_ROOT)/flow/route_pre.tcl
global_route -start_incremental

# Create the new nets
foreach name $new_nets {
    if {[$block findNet $name] ne "NULL"} {
        fail "net $name exists already"
    }
    odb::dbNet_create $block $name
}

# Free the used spares and their tie nets, which the spare placement made dont_touch
foreach entry [concat $moved_pins $spare_pins] {
    set inst [find_inst [lindex $entry 0]]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    }
    set net [[find_iterm [lindex $entry 0] [lindex $entry 1]] getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}

# Move each pin onto its net
foreach entry [concat $moved_pins $spare_pins] {
    if {[llength $entry] == 4} {
        lassign $entry name pin from to
    } else {
        lassign $entry name pin to
    }
    set iterm [find_iterm $name $pin]
    set net [$block findNet $to]
    if {$net eq "NULL"} {
        fail "no net $to for $name/$pin"
    }
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
    puts "ECO: $name/$pin -> $to"
}

# Name the used spare flip-flops as the RTL's registers, where the map asks
foreach entry $renamed_spares {
    lassign $entry spare register
    set inst [find_inst $spare]
    if {[$block findInst $register] ne "NULL"} {
        fail "instance $register exists already"
    }
    $inst rename $register
    puts "ECO: $spare renamed $register"
}

# Check the result: no floating input on a used spare, no net past the fanout limit
foreach entry $used_spares {
    lassign $entry spare use function
    set name [expr {[dict exists $renamed $spare] ? [dict get $renamed $spare] : $spare}]
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            fail "$name/[[$iterm getMTerm] getName] is open"
        }
        if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || [load_count [$iterm getNet]] == 0)} {
            fail "$name drives nothing"
        }
    }
}
dict for {name net} $touched {
    if {[load_count $net] > $max_fanout && ![string match "spare_*_tie_*" $name]} {
        fail "net $name has [load_count $net] loads"
    }
}

# Route the touched nets again
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/7_3_congestion.rpt
write_guides $results/7_3_route.guide
orfs_write_db $results/7_3_grt.odb
orfs_write_sdc $results/7_3_grt.sdc

# Write the used spares and the touched nets
set out [open $results/eco_spares.csv w]
puts $out "spare,instance,master,use,function"
foreach entry $used_spares {
    lassign $entry spare use function
    set name [expr {[dict exists $renamed $spare] ? [dict get $renamed $spare] : $spare}]
    puts $out "$spare,$name,[[[find_inst $name] getMaster] getName],$use,\"$function\""
}
close $out
set out [open $results/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $out $name
}
close $out
puts "ECO: [llength $used_spares] spares used, [dict size $touched] nets touched"
