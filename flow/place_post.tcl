# After the first global placement

source [file dirname [info script]]/register_copies.tcl

# Add the spare-cell islands where the build asks for them
if {[info exists ::env(FDE_SPARES)] && $::env(FDE_SPARES)} {
    source [file dirname [info script]]/spares.tcl
}

# Put the port buffers beside their pins where the build asks for it
if {[info exists ::env(FDE_PORT_BUFFERS_AT_PINS)] && $::env(FDE_PORT_BUFFERS_AT_PINS)} {
    source [file dirname [info script]]/port_buffers.tcl
}

source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/scan_enable_tree.tcl

# Connect the supply pins of the cells added above
global_connect

# Drop the region guides once they have served global placement, where the
# build asks for it
# Repair adds buffers that join no guide, and the legalizer then pushes them
# out of every guide: in channel A, which the guides fill, cells moved 33 um
# on average and the chip output buffers 500 um.
if {[info exists ::env(FDE_GUIDES_GLOBAL_ONLY)] && $::env(FDE_GUIDES_GLOBAL_ONLY)} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
    puts "Region guides dropped after global placement"
}
