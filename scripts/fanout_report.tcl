# Fanout of every register, through buffers and inverters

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

# Classes of the fanout rule, shared with the flow's register copy step:
# every register is held to the limit but the synchronizer stages
source $::env(FDE_ROOT)/flow/register_classes.tcl

set rows {}
set others {}
set units [dict create]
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
    set class [register_class $name]
    set row [list $name $total $through $class]
    if {[register_judged $name]} {
        lappend rows $row
    } else {
        lappend others $row
    }
    set unit [lindex [split $name .] 0]
    if {![string match u_* $unit]} {
        set unit top
    }
    if {![dict exists $units $unit]} {
        dict set units $unit [list 0 0 0]
    }
    lassign [dict get $units $unit] registers copies most
    dict set units $unit [list [incr registers] [expr {$copies + [regexp {_copy[0-9]+$} $name]}] [expr {max($most, $total)}]]
}
set counted [llength $rows]
if {$counted == 0} {
    puts "fanout report: FAIL, no registers found in $def_file"
    exit 1
}

# By unit, the worst ten held to the limit, and every register above it
set rows [lsort -integer -decreasing -index 1 $rows]
set above [lmap row [lsort -integer -decreasing -index 1 [concat $rows $others]] {
    if {[lindex $row 1] <= $limit} continue
    set row
}]
set over [llength [lmap row $rows { if {[lindex $row 1] <= $limit} continue; set row }]]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : [file dirname $def_file]}]
set report [open $out_dir/fanout_report.txt w]
foreach channel [list stdout $report] {
    puts $channel "Fanout of [expr {$counted + [llength $others]}] registers in [file tail $def_file], limit $limit loads"
    puts $channel "Loads are pins and ports, counted through buffer and inverter trees."
    puts $channel "Held to the limit: $counted datapath registers (every register but the synchronizer stages)."
    puts $channel "Left out: [llength $others] synchronizer stages, which are never copied."
    puts $channel ""
    puts $channel [format "%-22s %9s %7s %10s" unit registers copies "most loads"]
    foreach unit [lsort [dict keys $units]] {
        lassign [dict get $units $unit] registers copies most
        puts $channel [format "%-22s %9d %7d %10d" $unit $registers $copies $most]
    }
    puts $channel ""
    puts $channel "Worst ten held to the limit:"
    puts $channel [format "%6s %10s  %s" loads repeaters register]
    foreach row [lrange $rows 0 9] {
        puts $channel [format "%6d %10d  %s" [lindex $row 1] [lindex $row 2] [lindex $row 0]]
    }
    puts $channel ""
    puts $channel "Every register above $limit loads, with its class: [expr {[llength $above] ? {} : {none}}]"
    foreach row $above {
        puts $channel [format "%6d %10d  %s (%s)" [lindex $row 1] [lindex $row 2] [lindex $row 0] [lindex $row 3]]
    }
    set other [lindex [lsort -integer -decreasing -index 1 $others] 0]
    if {$other ne ""} {
        puts $channel [format "Largest synchronizer stage: %d loads at %s" [lindex $other 1] [lindex $other 0]]
    }
}
puts $report [expr {$over ? "FAIL: $over registers above $limit loads" : "PASS"}]
close $report
puts "fanout report: $out_dir/fanout_report.txt"
if {$over} {
    puts "fanout report: FAIL, $over registers drive more than $limit loads"
    exit 1
}
puts "fanout report: PASS"
