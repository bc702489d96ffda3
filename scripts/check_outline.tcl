# Outline and utilization at the first placement

set def_file $::env(DEF_FILE)
if {![file exists $def_file]} {
    puts "FAIL: no layout $def_file"
    exit 1
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set failures 0

proc um2 {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$box dx]) * [$box dy] / $dbu / $dbu}
}

proc judge {name passed text} {
    puts [format "%-4s %-24s %s" [expr {$passed ? "ok" : "FAIL"}] $name $text]
    if {!$passed} {
        incr ::failures
    }
}

# Outline: 1.6:1 +-0.02, long side east-west, for the die and the core
set dbu [$block getDbUnitsPerMicron]
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
    set width [expr {double([$box dx]) / $dbu}]
    set height [expr {double([$box dy]) / $dbu}]
    if {$height <= 0} {
        puts "FAIL: $def_file has no $name area"
        exit 1
    }
    set ratio [expr {$width / $height}]
    judge "$name aspect ratio" [expr {$width > $height && abs($ratio - 1.6) <= 0.02}] \
        [format "%.2f x %.2f um, %.3f:1 (1.6 +-0.02, long side east-west)" $width $height $ratio]
}

# Utilization: standard cells and macros over the core, physical-only cells left out
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_area [um2 [$block getCoreArea]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
judge placement [expr {$unplaced == 0 && $cells > 0}] "$cells cells and $macros macros, $unplaced unplaced"
judge utilization [expr {abs($utilization - 53.0) <= 1.0}] \
    [format "%.2f%% (53 +-1): %.0f um2 of cells and %.0f um2 of macros in %.0f um2 of core" \
        $utilization $cell_area $macro_area $core_area]

if {$failures} {
    puts "outline check: FAIL, $failures of 4 missed in $def_file"
    exit 1
}
puts "outline check: PASS ($def_file)"
