# Fanout of sequencer and operand registers, through buffers and inverters

set platform $::env(PLATFORM_DIR)
set def_file $::env(DEF_FILE)
set limit 24
if {![file exists $def_file]} {
    puts "FAIL: no layout $def_file"
    exit 1
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_def $def_file
set block [ord::get_db_block]

# Buffers and inverters by their Liberty function
set repeater_cells {}
foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict set repeater_cells [get_name $cell] 1
    }
}

# Loads of a net: pins and ports, with the leaves of repeater trees counted
# in place of the repeaters
proc loads {net depth} {
    if {$depth > 64} {
        return -code error "repeater chain from [$net getName] deeper than 64"
    }
    set count [llength [lmap bterm [$net getBTerms] { if {[$bterm getIoType] ne "OUTPUT"} continue; set bterm }]]
    set repeaters 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set inst [$iterm getInst]
        if {[dict exists $::repeater_cells [[$inst getMaster] getName]]} {
            incr repeaters
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [loads [$output getNet] [expr {$depth + 1}]] more more_repeaters
                    incr count $more
                    incr repeaters $more_repeaters
                }
            }
        } else {
            incr count
        }
    }
    list $count $repeaters
}

# Sequencer registers and operand registers: every register of the
# sequencer, the lanes, the weight unit and the bank ports, which covers the
# stage registers, the capture registers and the local pass-control copies
proc judged {name} {
    set unit [lindex [split $name .] 0]
    set leaf [lindex [split [regsub -all {\[[^\]]*\]} $name ""] .] end]
    expr {$unit in {u_sequencer u_lane0 u_lane1 u_weight_unit} || [string match *_port $unit]}
}

set rows {}
set others {}
set counted 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    set total 0
    set through 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [loads [$iterm getNet] 0] count repeaters
        incr total $count
        incr through $repeaters
    }
    if {[judged $name]} {
        lappend rows [list $name $total $through]
        incr counted
    } else {
        lappend others [list $name $total $through]
    }
}
if {$counted == 0} {
    puts "fanout report: FAIL, no sequencer or operand registers found in $def_file"
    exit 1
}

# Worst ten, written beside the layout
set rows [lsort -integer -decreasing -index 1 $rows]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : [file dirname $def_file]}]
set report [open $out_dir/fanout_report.txt w]
foreach channel [list stdout $report] {
    puts $channel "Fanout of $counted sequencer and operand registers in $def_file, limit $limit loads"
    puts $channel "Loads are pins and ports, counted through buffer and inverter trees."
    puts $channel [format "%6s %10s  %s" loads repeaters register]
    foreach row [lrange $rows 0 9] {
        puts $channel [format "%6d %10d  %s" [lindex $row 1] [lindex $row 2] [lindex $row 0]]
    }
    set other [lindex [lsort -integer -decreasing -index 1 $others] 0]
    puts $channel [format "Largest among the other registers: %d loads at %s" [lindex $other 1] [lindex $other 0]]
}
set over [llength [lmap row $rows { if {[lindex $row 1] <= $limit} continue; set row }]]
puts $report [expr {$over ? "FAIL: $over registers above $limit loads" : "PASS"}]
close $report
puts "fanout report: $out_dir/fanout_report.txt"
if {$over} {
    puts "fanout report: FAIL, $over registers drive more than $limit loads"
    exit 1
}
puts "fanout report: PASS"
