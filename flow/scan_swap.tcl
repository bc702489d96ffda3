# Scan flip-flops in place of plain ones

source [file dirname [info script]]/scan_cells.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Replace each flip-flop by its scan twin, under the same name
# The scan pins stay open until the chains are stitched after the first
# global placement, so that placement sees no enable net of every register.
set flops [lmap inst [$block getInsts] {
    if {![dict exists $::scan_twin [[$inst getMaster] getName]]} continue
    set inst
}]
foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [dict get $::scan_twin [[$inst getMaster] getName]]]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
}
puts "Scan: [llength $flops] flip-flops replaced by scan flip-flops"
