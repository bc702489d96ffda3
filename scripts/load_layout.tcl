# Layout with timing at one corner and mode

set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set def_file $::env(DEF_FILE)
if {![file exists $def_file]} {
    puts "FAIL: no layout $def_file"
    exit 1
}

# Views: technology and cells, then the corner's Liberty
foreach lef $::env(LEFS) {
    read_lef $lef
}
set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
    puts "FAIL: unknown corner $corner"
    exit 1
}
lassign [dict get $corners $corner] cell_view macro_view
read_liberty $platform/lib/$cell_view.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
    read_liberty $platform/lib/${macro}_$macro_view.lib
}
read_def $def_file
set block [ord::get_db_block]

# Trace the clock network from the clock ports through buffers, inverters and
# gates, and note its pins and the largest fanout of its nets
proc clock_network {{ports {eq_clk hclk}}} {
    set pins {}
    set sinks {}
    set fanout 0
    set nets {}
    foreach port $ports {
        set bterm [[ord::get_db_block] findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set loads 0
        foreach iterm [$net getITerms] {
            lappend pins $iterm
            if {[$iterm isOutputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux2|dlygate)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend sinks $iterm
            }
        }
        set fanout [expr {max($fanout, $loads)}]
    }
    list $pins $sinks $fanout
}

# A built tree has no clock net that drives more than a leaf cluster
lassign [clock_network] clock_pins clock_sinks clock_fanout
set tree_built [expr {$clock_fanout <= 32}]
puts [format "layout %s: %s, largest clock net fanout %d, %s" $def_file \
    [expr {$tree_built ? "clock tree built" : "no clock tree"}] $clock_fanout "$corner corner, $mode mode"]

# Constraints of the mode, with the tree's latencies where it is built
set ::clock_tree_built $tree_built
set sdc $::env(FDE_ROOT)/constraints/fde_$mode.sdc
if {$mode eq "func" && [info exists ::env(FDE_FUNC_SDC)]} {
    set sdc $::env(FDE_FUNC_SDC)
}
read_sdc $sdc
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# Parasitics: extracted from routed wires, else estimated from placement
source $platform/setRC.tcl
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    # Read the flow's own extraction of the routed database, with the
    # capacitance scaled for the corner as the sign-off does. Extraction from
    # the DEF drops the clock nets, whose wires carry non-default rules.
    if {![info exists ::env(SPEF_FILE)] || ![file exists $::env(SPEF_FILE)]} {
        puts "FAIL: $def_file is routed, and no extracted parasitics were given (SPEF_FILE)"
        exit 1
    }
    set scale [dict get {slow 1.12 fast 0.88} $corner]
    set spef_in [open $::env(SPEF_FILE)]
    set spef_text [read $spef_in]
    close $spef_in
    if {[string first "*C_UNIT 1 PF" $spef_text] < 0} {
        puts "FAIL: $::env(SPEF_FILE) has no capacitance unit of 1 PF to scale"
        exit 1
    }
    set scaled_spef [file join [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "/tmp"}] layout_$corner.spef]
    file mkdir [file dirname $scaled_spef]
    set spef_out [open $scaled_spef w]
    puts -nonewline $spef_out [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $spef_text]
    close $spef_out
    unset spef_text
    read_spef $scaled_spef
    set layout_stage "routed, parasitics from [file tail $::env(SPEF_FILE)] with capacitance x $scale"
} else {
    estimate_parasitics -placement
    set layout_stage "placed, parasitics estimated from placement"
}
puts "layout $def_file: $layout_stage"

