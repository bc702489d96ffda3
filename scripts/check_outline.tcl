# Outline and utilization at the first placement

set def_file $::env(DEF_FILE)
if {![file exists $def_file]} {
    puts "FAIL: no layout $def_file"
    exit 1
}

# Read the targets, the requirements' 53% unless the build names its own
proc percent_setting {name default} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        return $default
    }
    if {![string is double -strict $::env($name)] || $::env($name) <= 0 || $::env($name) > 100} {
        puts "FAIL: $name is \"$::env($name)\", not a percentage"
        exit 1
    }
    return $::env($name)
}
set target [percent_setting UTILIZATION_TARGET 53]
set placed_cap [percent_setting PLACED_CAP ""]
set outline_file [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : ""}]

# Read the scan netlist's areas from the build's outline
if {$outline_file ne ""} {
    if {![file exists $outline_file]} {
        puts "FAIL: no outline $outline_file"
        exit 1
    }
    source $outline_file
    foreach name {cell_area macro_area core_width core_height} {
        if {![info exists ::outline($name)] || ![string is double -strict $::outline($name)]} {
            puts "FAIL: $outline_file gives no $name"
            exit 1
        }
    }
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set failures 0
set verdicts 0

proc um2 {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$box dx]) * [$box dy] / $dbu / $dbu}
}

proc judge {name passed text} {
    puts [format "%-4s %-24s %s" [expr {$passed ? "ok" : "FAIL"}] $name $text]
    incr ::verdicts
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
set areas [format "%.0f um2 of cells and %.0f um2 of macros in %.0f um2 of core" $cell_area $macro_area $core_area]

# Without an outline the placed figure stands for the start, as in releases 1.0 to 3.1
if {$outline_file eq ""} {
    judge utilization [expr {abs($utilization - $target) <= 1.0}] \
        [format "%.2f%% (%g +-1): %s" $utilization $target $areas]
} else {
    set core [$block getCoreArea]
    set width [expr {double([$core dx]) / $dbu}]
    set height [expr {double([$core dy]) / $dbu}]
    judge "outline file" [expr {abs($width - $::outline(core_width)) < 0.01 && abs($height - $::outline(core_height)) < 0.01}] \
        [format "core %.2f x %.2f um in %s, %.2f x %.2f um in the layout" \
            $::outline(core_width) $::outline(core_height) $outline_file $width $height]
    set start [expr {100.0 * ($::outline(cell_area) + $::outline(macro_area)) / $core_area}]
    judge "starting utilization" [expr {abs($start - $target) <= 1.0}] \
        [format "%.2f%% (%g +-1): %.0f um2 of scan netlist cells and %.0f um2 of macros in %.0f um2 of core" \
            $start $target $::outline(cell_area) $::outline(macro_area) $core_area]
}

# Placed utilization under the build's cap
if {$placed_cap ne ""} {
    judge "placed utilization" [expr {$utilization <= $placed_cap}] \
        [format "%.2f%% (at most %g): %s" $utilization $placed_cap $areas]
} elseif {$outline_file ne ""} {
    puts [format "%-4s %-24s %s" "" "placed utilization" [format "%.2f%% (no cap given): %s" $utilization $areas]]
}

if {$failures} {
    puts "outline check: FAIL, $failures of $verdicts missed in $def_file"
    exit 1
}
puts "outline check: PASS ($def_file)"
