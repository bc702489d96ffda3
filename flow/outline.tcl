# Outline from the synthesized netlist

source [file dirname [info script]]/scan_cells.tcl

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
# A build with an outline of its own names a settings file, which may set
# utilization, spine_width and row_shares.
set utilization 0.53
set spine_width 200.0
set row_shares {100 175 440}
if {[info exists ::env(FDE_OUTLINE_SETTINGS)] && $::env(FDE_OUTLINE_SETTINGS) ne ""} {
    source $::env(FDE_OUTLINE_SETTINGS)
}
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

# Macro sizes
set wide_height 191.34
set narrow_height 118.78
set macro_width 784.48
set back_gap 30.0

# Columns, west to east
# The spine carries some 350 nets between the channels (ring and weight read
# data, sequencer controls, scan enable). At the planned 117 um the first
# global route overflowed there, so the spine is 200 um wide and the side
# columns share the rest.
set free_x [expr {$core_width - 2 * $macro_width}]
set west_column [expr {floor(($free_x - $spine_width) / 2 / $site_width) * $site_width}]
set west_macro_x [expr {$margin_x + $west_column}]
set east_macro_x [expr {$die_width - $margin_x - $west_column - $macro_width}]
set east_macro_x [expr {floor($east_macro_x / $site_width) * $site_width}]
set spine [expr {$east_macro_x - $west_macro_x - $macro_width}]

# Rows, south to north, with strip and channels in the planned proportions
# (100 : 175 : 440 unless the settings give others)
set free_y [expr {$core_height - 2 * $wide_height - 2 * $narrow_height - $back_gap}]
lassign $row_shares strip_share channel_b_share channel_a_share
set shares [expr {double($strip_share + $channel_b_share + $channel_a_share)}]
set south_strip [expr {round($free_y * $strip_share / $shares / $row_height) * $row_height}]
set channel_b [expr {round($free_y * $channel_b_share / $shares / $row_height) * $row_height}]
set ring_y [expr {$margin_y + $south_strip}]
set weight_y [expr {$ring_y + $wide_height + $channel_b}]
set lane_b_y [expr {$weight_y + $wide_height + $back_gap}]
set lane_a_y [expr {$die_height - $margin_y - $narrow_height}]

# Put every macro's pin edge on a boundary of the global-route grid
# A gcell that a pin edge cuts loses the tracks under the macro's
# obstruction, and the routes that turn into the lane bank b pins at the
# spine's mouths overflowed in exactly those gcells. The grid is 7.2 um
# from the die's origin. The top row moves down, off the core's edge.
set gcell 7.2
proc on_grid {value step} {
    expr {round($value / $step) * $step}
}
set ring_y [expr {[on_grid [expr {$ring_y + $wide_height}] $gcell] - $wide_height}]
set weight_y [on_grid $weight_y $gcell]
set lane_b_y [expr {[on_grid [expr {$lane_b_y + $narrow_height}] $gcell] - $narrow_height}]
set lane_a_y [expr {floor($lane_a_y / $gcell) * $gcell}]
set south_strip [expr {$ring_y - $margin_y}]
set channel_b [expr {$weight_y - $ring_y - $wide_height}]
set back_gap [expr {$lane_b_y - $weight_y - $wide_height}]
set channel_a [expr {$lane_a_y - $lane_b_y - $narrow_height}]

# Write the settings for make and for the hooks
proc um {value} { format %.3f $value }
set mk [open $::env(OUTLINE_MK) w]
puts $mk "# Generated by flow/outline.tcl from $::env(NETLIST)"
puts $mk "export DIE_AREA = 0 0 [um $die_width] [um $die_height]"
puts $mk "export CORE_AREA = [um $margin_x] [um $margin_y] [um [expr {$margin_x + $core_width}]] [um [expr {$margin_y + $core_height}]]"
close $mk

set tcl [open $::env(OUTLINE_TCL) w]
puts $tcl "# Generated by flow/outline.tcl from $::env(NETLIST)"
foreach name {cell_area macro_area core_width core_height die_width die_height margin_x margin_y
              west_column spine west_macro_x east_macro_x south_strip channel_b channel_a
              ring_y weight_y lane_b_y lane_a_y wide_height narrow_height macro_width back_gap utilization} {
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
puts [format "  die                   %8.2f x %.2f um" $die_width $die_height]
puts [format "  columns               west %.2f, spine %.2f, east %.2f um" $west_column $spine \
    [expr {$core_width - $west_column - $spine - 2 * $macro_width}]]
puts [format "  rows                  south strip %.2f, channel B %.2f, channel A %.2f um" $south_strip $channel_b $channel_a]
