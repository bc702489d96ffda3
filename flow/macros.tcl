# Macro placement by the floorplan table

source $::env(FDE_OUTLINE)
set block [ord::get_db_block]

# Floorplan table, south to north
# Every signal pin of the SRAMs lies on the edge that is south in R0. Macros
# below a channel are mirrored (MX) to face it with their pins up, and those
# above a channel stay R0 with their pins down.
set west $::outline(west_macro_x)
set east $::outline(east_macro_x)
set floorplan_table [list \
    u_ring0        $west $::outline(ring_y)   MX \
    u_ring1        $east $::outline(ring_y)   MX \
    u_weight_row0  $west $::outline(weight_y) R0 \
    u_weight_row1  $east $::outline(weight_y) R0 \
    u_lane0_bank_b $west $::outline(lane_b_y) MX \
    u_lane1_bank_b $east $::outline(lane_b_y) MX \
    u_lane0_bank_a $west $::outline(lane_a_y) R0 \
    u_lane1_bank_a $east $::outline(lane_a_y) R0]

# Place each wrapper's macro, found by query
foreach {unit x y orientation} $floorplan_table {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$unit.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "Expected one macro under $unit, found [llength $found]"
    }
    set name [[lindex $found 0] getName]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    puts [format "Macro %-28s %s at (%.2f, %.2f)" $name $orientation $x $y]
}

source [file dirname [info script]]/guides.tcl
