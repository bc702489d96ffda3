# Filler cells kept through the ECO

# Record the filler cells and take them out
# Legalization needs the free sites, and the fillers that no new cell covers
# go back under their own names and places afterwards.
proc fill_save {} {
    set ::saved_fillers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
            lappend ::saved_fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    remove_fillers
    puts "ECO: [llength $::saved_fillers] fillers taken out"
}

# Put back every filler that no cell now covers, and fill the rest
proc fill_restore {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set rows [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set restored 0
    set dropped {}
    foreach filler $::saved_fillers {
        lassign $filler name master x y orient
        set width [[$db findMaster $master] getWidth]
        set covered 0
        if {[dict exists $rows $y]} {
            foreach span [dict get $rows $y] {
                if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                    set covered 1
                    break
                }
            }
        }
        if {$covered} {
            lappend dropped $name
            continue
        }
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    set before [llength [$block getInsts]]
    filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
    set added [expr {[llength [$block getInsts]] - $before}]
    puts "ECO: $restored fillers put back, [llength $dropped] covered by new cells, $added fillers added in the gaps"
    set ::dropped_fillers [concat [expr {[info exists ::dropped_fillers] ? $::dropped_fillers : {}}] $dropped]
}
