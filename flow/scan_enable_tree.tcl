# Scan enable buffer tree

source [file dirname [info script]]/scan_cells.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster sg13g2_buf_4]
set ::fanout 8
set fanout $::fanout

# The net that the scan_en port drives, past its port buffer
set net [[$block findBTerm scan_en] getNet]
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set net [[[$iterm getInst] findITerm X] getNet]
    }
}
set root $net

# Leaves: every scan enable pin and every other reader of the port
set sinks {}
foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}
set scan_masters [dict values $::scan_twin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        set pin [$inst findITerm SCE]
        if {[$pin getNet] eq "NULL"} {
            lappend sinks $pin
        }
    }
}

proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split pins into groups of at most the fanout by recursive bisection
proc groups {items parts} {
    if {$parts == 1} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
    set low [expr {$parts / 2}]
    set cut [expr {round(double([llength $sorted]) * $low / $parts)}]
    concat [groups [lrange $sorted 0 $cut-1] $low] [groups [lrange $sorted $cut end] [expr {$parts - $low}]]
}

# Split the leaves at the spine's edges
# Leaf groups that straddled the west edge of the spine took 7 of the 27
# tracks of the over-full gcell edge where the spine opens into channel A.
# Each leaf group now lies west of the spine, in it, or east of it.
source $::env(FDE_OUTLINE)
set dbu [$block getDbUnitsPerMicron]
set ::spine_x1 [expr {round(($::outline(west_macro_x) + $::outline(macro_width)) * $dbu)}]
set ::spine_x2 [expr {round($::outline(east_macro_x) * $dbu)}]
proc band {x} {
    expr {$x < $::spine_x1 ? 0 : ($x < $::spine_x2 ? 1 : 2)}
}
proc leaf_groups {items} {
    set bands [dict create 0 {} 1 {} 2 {}]
    foreach item $items {
        dict lappend bands [band [lindex $item 1]] $item
    }
    set found {}
    dict for {side members} $bands {
        if {[llength $members]} {
            lappend found {*}[groups $members [expr {([llength $members] + $::fanout - 2) / ($::fanout - 1)}]]
        }
    }
    return $found
}

# Build the tree level by level, each buffer at the centre of its group
set level 0
set made 0
while {[llength $sinks] > $fanout} {
    set items [lmap iterm $sinks { concat [list $iterm] [centre $iterm] }]
    set sinks {}
    if {$level == 0} {
        set level_groups [leaf_groups $items]
    } else {
        set level_groups [groups $items [expr {([llength $items] + $fanout - 2) / ($fanout - 1)}]]
    }
    foreach group $level_groups {
        set name "scan_en_tree_${level}_$made"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set branch [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm X] connect $branch
        set x 0
        set y 0
        foreach item $group {
            lassign $item iterm item_x item_y
            $iterm disconnect
            $iterm connect $branch
            incr x $item_x
            incr y $item_y
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend sinks [$buffer findITerm A]
        incr made
    }
    incr level
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root
}
puts "Scan enable: $made buffers in $level levels"
