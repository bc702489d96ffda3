# Pin placement by edge

source $::env(FDE_OUTLINE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc span {from to} {
    format "%.2f-%.2f" $from $to
}

# Clock and reset enter at the southwest corner, inside the die edge
place_pin -pin_name eq_clk -layer Metal2 -location {19.92 0.5} -pin_size {0.2 1.0}
place_pin -pin_name eq_rst_n -layer Metal2 -location {24.72 0.5} -pin_size {0.2 1.0}

# Chip input on the west edge, at channel B height beside the rings
set channel_b_bottom [expr {$::outline(ring_y) + $::outline(wide_height)}]
set channel_b_top [expr {$::outline(weight_y)}]
set_io_pin_constraint -region left:[span $channel_b_bottom $channel_b_top] -group -order \
    -pin_names [concat [bus chip_in_data 48] chip_in_carrier chip_in_valid]

# Chip output on the east edge, at channel A height
set channel_a_bottom [expr {$::outline(lane_b_y) + $::outline(narrow_height)}]
set channel_a_top [expr {$::outline(lane_a_y)}]
set_io_pin_constraint -region right:[span $channel_a_bottom $channel_a_top] -group -order \
    -pin_names [concat [bus chip_out_data 64] chip_out_carrier chip_out_valid chip_out_ready]

# Test pins on the south edge, west of the weights
set test_from [expr {$::outline(margin_x) + 40.0}]
set test_to [expr {$::outline(west_macro_x) + 200.0}]
set_io_pin_constraint -region bottom:[span $test_from $test_to] -group -order \
    -pin_names [concat test_mode scan_en [bus scan_in 8] [bus scan_out 8]]

# Weights on the south edge, centred on the spine below channel B, over
# 600 um unless the build sets FDE_WEIGHT_PIN_SPAN
set spine_centre [expr {$::outline(west_macro_x) + $::outline(macro_width) + $::outline(spine) / 2}]
set weight_half [expr {([info exists ::env(FDE_WEIGHT_PIN_SPAN)] ? $::env(FDE_WEIGHT_PIN_SPAN) : 600.0) / 2}]
set_io_pin_constraint -region bottom:[span [expr {$spine_centre - $weight_half}] [expr {$spine_centre + $weight_half}]] -group -order \
    -pin_names [concat weight_in_valid weight_in_ready [bus weight_in_addr 9] [bus weight_in_data 128]]

# AHB slave on the south edge, under the east macro column, or at the
# edge's east end over the span that the build sets in FDE_AHB_PIN_SPAN
set ahb_from [expr {$::outline(east_macro_x) + 100.0}]
set ahb_to [expr {$::outline(east_macro_x) + 600.0}]
if {[info exists ::env(FDE_AHB_PIN_SPAN)]} {
    set ahb_to [expr {$::outline(margin_x) + $::outline(core_width)}]
    set ahb_from [expr {$ahb_to - $::env(FDE_AHB_PIN_SPAN)}]
}
set_io_pin_constraint -region bottom:[span $ahb_from $ahb_to] -group -order \
    -pin_names [concat hclk hresetn hsel hwrite hready [bus htrans 2] [bus hsize 3] [bus haddr 12] \
                    [bus hwdata 32] [bus hrdata 32] hreadyout hresp]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# Fix every pin so that later steps keep the edges
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
