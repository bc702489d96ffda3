# Macro placement of the six-macro derivative

source $::env(FDE_OUTLINE)
set block [ord::get_db_block]

# Floorplan table, south to north
# Every signal pin of the SRAMs lies on the edge that is south in R0. The
# 1024x64 row and the lane banks b are mirrored (MX) to face the channel
# above them, and the lane banks a stay R0 to face channel A below them.
set west $::outline(west_macro_x)
set east $::outline(east_macro_x)
set bank_west $::outline(bank_west_x)
set bank_east $::outline(bank_east_x)
set floorplan_table [list \
    u_ring         $west      $::outline(ring_y)   MX \
    u_weight       $east      $::outline(ring_y)   MX \
    u_lane0_bank_b $bank_west $::outline(lane_b_y) MX \
    u_lane1_bank_b $bank_east $::outline(lane_b_y) MX \
    u_lane0_bank_a $bank_west $::outline(lane_a_y) R0 \
    u_lane1_bank_a $bank_east $::outline(lane_a_y) R0]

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
