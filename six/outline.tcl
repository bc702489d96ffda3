# Outline of the six-macro derivative from the synthesized netlist

source [file dirname [info script]]/../flow/scan_cells.tcl

suppress_message ORD 2011
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Count cells and area, each flip-flop as its scan twin
set macro_area 0.0
set cell_area 0.0
set counts [dict create cells 0 buffers 0 ties 0 flops 0 macros 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict incr counts macros
        continue
    }
    if {[dict exists $::scan_twin $name]} {
        set master [$db findMaster [dict get $::scan_twin $name]]
        dict incr counts flops
    }
    set copies 1
    dict incr counts cells
    if {[string match sg13g2_buf_* $name]} {
        dict incr counts buffers
    } elseif {[string match sg13g2_tie* $name]} {
        dict incr counts ties

        # The floorplan gives every tied pin a tie cell of its own
        set copies 0
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach iterm [[$output getNet] getITerms] {
                incr copies [$iterm isInputSignal]
            }
        }
    }
    set cell_area [expr {$cell_area + $copies * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}


# Core at the starting utilization, long side east-west
source $::env(FDE_OUTLINE_SETTINGS)
set target $utilization
set aspect 1.6
set site_width 0.48
set row_height 3.78
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# Take the frozen core once the RTL is frozen, and stop if the netlist has
# moved more than a point of utilization away from it
if {[info exists ::env(FROZEN_CORE)] && [llength $::env(FROZEN_CORE)] == 2} {
    lassign $::env(FROZEN_CORE) core_width core_height
    set utilization [expr {($cell_area + $macro_area) / $core_width / $core_height}]
    puts [format "Outline: frozen core, %.2f%% utilization" [expr {100 * $utilization}]]
    if {abs($utilization - $target) > 0.01} {
        error "the netlist gives [format %.2f [expr {100 * $utilization}]]% in the frozen core, not [format %.0f [expr {100 * $target}]] +-1%"
    }
}

# Die margin for the pins and their buffers
set margin_x [expr {20 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# Macro sizes: the 1024x64 rows, then the lane banks
set wide_height 336.46
set narrow_height 118.78
set macro_width 784.48

# Side columns sized from the grid
# Rows beside a macro row reach the TopMetal1 straps only inside their
# column, so each column holds a VSS and a VDD strap (3.2 um wide, 25.2 um
# apart, every 50.4 um). The west column keeps release 4.0's width and strap
# offset. The strap offset then moves, or the east column widens, until the
# east column holds a pair as well, over its rows: 6 um clear of the macro,
# whose halo is 4.8 um, and 2 um clear of the core's edge.
set strap_pitch 50.4
set strap_pair 28.4
set edge_clearance 2.0
set macro_clearance 6.0
set west_column $column_width
proc pair_fits {offset from to} {
    global strap_pitch strap_pair
    set first [expr {$offset - 1.6}]
    set k [expr {ceil(($from - $first) / $strap_pitch)}]
    set left [expr {$first + $k * $strap_pitch}]
    expr {$left + $strap_pair <= $to}
}
set found ""
for {set extra 0.0} {$extra < $strap_pitch && $found eq ""} {set extra [expr {$extra + $site_width}]} {
    set east_column [expr {$column_width + $extra}]
    for {set offset $strap_offset} {$offset < $strap_offset + $strap_pitch} {set offset [expr {$offset + 0.48}]} {
        set wrapped [expr {fmod($offset - 1.6, $strap_pitch) + 1.6}]
        if {[pair_fits $wrapped $edge_clearance [expr {$west_column - $macro_clearance}]] &&
            [pair_fits $wrapped [expr {$core_width - $east_column + $macro_clearance}] [expr {$core_width - $edge_clearance}]]} {
            set found $wrapped
            break
        }
    }
}
if {$found eq ""} {
    error "no strap offset gives both side columns a VSS and a VDD strap"
}
set pdn_offset $found
set west_macro_x [expr {$margin_x + $west_column}]
set east_macro_x [expr {$margin_x + $core_width - $east_column - $macro_width}]
set east_macro_x [expr {floor($east_macro_x / $site_width) * $site_width}]
set east_column [expr {$margin_x + $core_width - $east_macro_x - $macro_width}]
set spine [expr {$east_macro_x - $west_macro_x - $macro_width}]

# Lane banks at the core's west edge, and over the 1024x64 row in the east
# The west column beside the lane banks would hold no cells that need it, so
# its width is given to the spine between the banks, which carries the ring
# and weight read data and the sequencer's controls into channel A. The east
# column stays, with its strap pair, for the nets between the AHB slave and
# channel A: without it they overflowed the die's 10 um margin beside the
# lane banks b.
# A strip of the macro halo's width stays free west of the lane banks,
# which the row cut clears of rows: the nets of channel B's west end to
# lane 0 overflowed the die's margin there by one track.
set bank_west_x [expr {$margin_x + 4.8}]
set bank_east_x $east_macro_x
set bank_spine [expr {$bank_east_x - $bank_west_x - $macro_width}]

# Rows, south to north: the south strip, the 1024x64 row facing up into
# channel B, channel B, the lane banks b facing up into channel A, channel A
# and the lane banks a facing down at the north edge
set free_y [expr {$core_height - $wide_height - 2 * $narrow_height}]
lassign $row_shares strip_share channel_b_share channel_a_share
set shares [expr {double($strip_share + $channel_b_share + $channel_a_share)}]
set south_strip [expr {round($free_y * $strip_share / $shares / $row_height) * $row_height}]
set channel_b [expr {round($free_y * $channel_b_share / $shares / $row_height) * $row_height}]
set ring_y [expr {$margin_y + $south_strip}]
set lane_b_y [expr {$ring_y + $wide_height + $channel_b}]
set lane_a_y [expr {$die_height - $margin_y - $narrow_height}]

# Put every macro's pin edge on a boundary of the 7.2 um global-route grid
set gcell 7.2
proc on_grid {value step} {
    expr {round($value / $step) * $step}
}
set ring_y [expr {[on_grid [expr {$ring_y + $wide_height}] $gcell] - $wide_height}]
set lane_b_y [expr {[on_grid [expr {$lane_b_y + $narrow_height}] $gcell] - $narrow_height}]
set lane_a_y [expr {floor($lane_a_y / $gcell) * $gcell}]
set south_strip [expr {$ring_y - $margin_y}]
set channel_b [expr {$lane_b_y - $ring_y - $wide_height}]
set channel_a [expr {$lane_a_y - $lane_b_y - $narrow_height}]

# Channel B ends at the backs of the lane banks b, where release 4.0's weight
# rows closed it, so the pin and guide scripts read that edge as weight_y
set weight_y $lane_b_y
set back_gap 0.0

# Write the settings for make and for the hooks
proc um {value} { format %.3f $value }
set mk [open $::env(OUTLINE_MK) w]
puts $mk "# Generated by six/outline.tcl from $::env(NETLIST)"
puts $mk "export DIE_AREA = 0 0 [um $die_width] [um $die_height]"
puts $mk "export CORE_AREA = [um $margin_x] [um $margin_y] [um [expr {$margin_x + $core_width}]] [um [expr {$margin_y + $core_height}]]"
close $mk

set tcl [open $::env(OUTLINE_TCL) w]
puts $tcl "# Generated by six/outline.tcl from $::env(NETLIST)"
puts $tcl "set ::outline(layout) six"
foreach name {cell_area macro_area core_width core_height die_width die_height margin_x margin_y
              west_column east_column spine west_macro_x east_macro_x bank_west_x bank_east_x bank_spine
              south_strip channel_b channel_a
              ring_y weight_y lane_b_y lane_a_y wide_height narrow_height macro_width back_gap utilization pdn_offset} {
    puts $tcl "set ::outline($name) [um [set $name]]"
}
close $tcl

# Report
set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
puts "Outline from [file tail $::env(NETLIST)]"
puts [format "  standard cells        %8d (%d flip-flops, %d buffers, %d ties)" [dict get $counts cells] \
    [dict get $counts flops] [dict get $counts buffers] [dict get $counts ties]]
puts [format "  cells less buffers and ties %8d" $logic]
puts [format "  cell area, scan       %12.0f um2" $cell_area]
puts [format "  macro area            %12.0f um2 (%d macros)" $macro_area [dict get $counts macros]]
puts [format "  core at %.0f%%          %8.2f x %.2f um (%.0f um2, %.3f:1)" [expr {100 * $utilization}] \
    $core_width $core_height [expr {$core_width * $core_height}] [expr {$core_width / $core_height}]]
puts [format "  die                   %8.2f x %.2f um (%.0f um2)" $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "  columns               west %.2f, spine %.2f, east %.2f um beside the 1024x64 row" $west_column $spine $east_column]
puts [format "  spine                 %.2f um between the lane banks" $bank_spine]
puts [format "  straps                VSS at %.2f um from the core's west edge, then every 25.2 um by turns" $pdn_offset]
puts [format "  rows                  south strip %.2f, channel B %.2f, channel A %.2f um" $south_strip $channel_b $channel_a]
