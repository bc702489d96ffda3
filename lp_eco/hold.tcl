# Cells and nets of the start held as they are

# Mark every cell named in cells, and every net that such a cell or an input
# port drives, as not to be touched by repair
# The marks that the start carries already (the scan enable tree) stay, and
# release_start takes off only those set here. No pin can join a marked net,
# so the marks stand only around a repair.
proc hold_start {cells} {
    set ::held_cells {}
    set ::held_nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $cells [$inst getName]] || [$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend ::held_cells $inst
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch] || [$net isSpecial]} continue
        set held [expr {[llength [$net getBTerms]] > 0}]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [dict exists $cells [[$iterm getInst] getName]]} {
                set held 1
            }
        }
        if {$held} {
            $net setDoNotTouch 1
            lappend ::held_nets $net
        }
    }
    puts "ECO: [llength $::held_cells] cells and [llength $::held_nets] nets of the start held"
}

proc release_start {} {
    foreach inst $::held_cells {
        $inst setDoNotTouch 0
    }
    foreach net $::held_nets {
        $net setDoNotTouch 0
    }
}
