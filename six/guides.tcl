# Blockages and region guides of the six-macro derivative

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box {x1 y1 x2 y2} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }
}

set west_x $::outline(west_macro_x)
set east_x $::outline(east_macro_x)
set spine_x [expr {$west_x + $::outline(macro_width)}]
set core_x1 $::outline(margin_x)
set core_x2 [expr {$::outline(margin_x) + $::outline(core_width)}]
set channel_a_y1 [expr {$::outline(lane_b_y) + $::outline(narrow_height)}]
set channel_a_y2 $::outline(lane_a_y)
set spine_centre [expr {($spine_x + $east_x) / 2}]
set bank_west_x $::outline(bank_west_x)
set bank_east_x $::outline(bank_east_x)
set bank_spine_x [expr {$bank_west_x + $::outline(macro_width)}]

# Keep the spine free of logic between the lane banks
# The ring and weight read data pass here from channel B to channel A. Soft
# blockages still take buffers and the clock trunk. The spine between the
# 1024x64 macros stays open for the weight holding register and the
# sequencer.
foreach {y1 y2} [list \
    $::outline(lane_b_y) [expr {$::outline(lane_b_y) + $::outline(narrow_height)}] \
    $::outline(lane_a_y) [expr {$::outline(lane_a_y) + $::outline(narrow_height)}]] {
    set blockage [odb::dbBlockage_create $block {*}[box $bank_spine_x $y1 $bank_east_x $y2]]
    $blockage setSoft
}

# Keep the mouths where the spine opens into the channels free as well, so
# that the vertical buses can fan out before they meet the channels' cells
# (45.36 um deep unless the build sets FDE_MOUTH_DEPTH)
set mouth_depth [expr {[info exists ::env(FDE_MOUTH_DEPTH)] ? $::env(FDE_MOUTH_DEPTH) : 45.36}]
set mouths [list \
    [expr {$::outline(weight_y) - $mouth_depth}] $::outline(weight_y) \
    $channel_a_y1 [expr {$channel_a_y1 + $mouth_depth}] \
    [expr {$channel_a_y2 - $mouth_depth}] $channel_a_y2]
foreach {y1 y2} $mouths {
    set blockage [odb::dbBlockage_create $block {*}[box $bank_spine_x $y1 $bank_east_x $y2]]
    $blockage setSoft
}

# Members of a guide by instance name, macros and those taken aside, and their area
proc members {patterns {aside {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [dict exists $aside $inst]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
                set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
                break
            }
        }
    }
    list $found $area
}

# Registers by name, with the gates before them that feed nothing else
proc registers_and_inputs {patterns} {
    set block [ord::get_db_block]
    set taken [dict create]
    set waiting {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                dict set taken $inst 1
                lappend waiting $inst
                break
            }
        }
    }
    while {[llength $waiting]} {
        set waiting [lassign $waiting inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                if {[dict exists $taken $source] || [[$source getMaster] isBlock] || [regexp {_s?df|_dl|gcp_} [[$source getMaster] getName]]} continue
                set private 1
                foreach load [[$driver getNet] getITerms] {
                    if {[$load isInputSignal] && ![dict exists $taken [$load getInst]]} {
                        set private 0
                    }
                }
                if {$private && [llength [[$driver getNet] getBTerms]] == 0} {
                    dict set taken $source 1
                    lappend waiting $source
                }
            }
        }
    }
    return $taken
}

proc guide {name patterns x1 y1 x2 y2 {aside {}}} {
    set block [ord::get_db_block]
    lassign [members $patterns $aside] found area
    if {![llength $found]} {
        utl::warn FLW 902 "Region guide $name: no instance matches $patterns"
        return
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[box $x1 $y1 $x2 $y2]
    set group [odb::dbGroup_create $region $name]
    foreach inst $found {
        $group addInst $inst
    }
    puts [format "Region guide %-20s %5d cells %7.0f um2 in %4.0f x %3.0f um, %2.0f%% full" $name \
        [llength $found] $area [expr {$x2 - $x1}] [expr {$y2 - $y1}] [expr {100 * $area / ($x2 - $x1) / ($y2 - $y1)}]]
}

# Bank ports in bands along the pin edge of their SRAMs
# Each read is captured within the band, a few microns from the output
# pins, and the write data leaves the band straight into the input pins.
# The bands are 22.68 um deep unless the build sets FDE_PORT_DEPTH.
set halo 7.56
set port_depth [expr {[info exists ::env(FDE_PORT_DEPTH)] ? $::env(FDE_PORT_DEPTH) : 22.68}]
set width $::outline(macro_width)
set ring_top [expr {$::outline(ring_y) + $::outline(wide_height) + $halo}]
set lane_b_top [expr {$channel_a_y1 + $halo}]
set lane_a_bottom [expr {$channel_a_y2 - $halo}]
foreach {unit x y1 y2} [list \
    ring         $west_x $ring_top [expr {$ring_top + $port_depth}] \
    weight       $east_x $ring_top [expr {$ring_top + $port_depth}] \
    lane0_bank_b $bank_west_x $lane_b_top [expr {$lane_b_top + $port_depth}] \
    lane1_bank_b $bank_east_x $lane_b_top [expr {$lane_b_top + $port_depth}] \
    lane0_bank_a $bank_west_x [expr {$lane_a_bottom - $port_depth}] $lane_a_bottom \
    lane1_bank_a $bank_east_x [expr {$lane_a_bottom - $port_depth}] $lane_a_bottom] {
    guide ${unit}_port [list "u_${unit}_port.*" "u_$unit.*"] $x $y1 [expr {$x + $width}] $y2
}

# Datapath guides in channel A: lane 0 west, weight unit centre, lane 1 east
# The placer keeps other cells out of a region, so the guides leave the
# ports' bands free, and the output stage, which reads all four lane banks,
# finds its own place. The weight unit is centred on the spine and the lanes
# sit on either side, each sized for the given fill where the channel allows.
set fill [expr {[info exists ::env(FDE_GUIDE_FILL)] ? $::env(FDE_GUIDE_FILL) : 0.6}]
set output_column [expr {[info exists ::env(FDE_OUTPUT_COLUMN)] ? $::env(FDE_OUTPUT_COLUMN) : 150.0}]
set guide_y1 [expr {$lane_b_top + $port_depth}]
set guide_y2 [expr {$lane_a_bottom - $port_depth}]
set height [expr {$guide_y2 - $guide_y1}]
set weight_units {u_weight_unit.* u_weight_clock_gate.*}
set holding [registers_and_inputs {u_weight_unit.held_* u_weight_unit.ready_q*}]

# Take the holding register's word select with it
# The mux that picks the row 0 or row 1 half of the held weight reads only
# the register, and guided into channel A with the rest of the weight unit
# it took the 128 held bits up the spine and 64 words back down, which
# overflowed the spine's mouth into channel A.
set grown 1
while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
        if {[dict exists $holding $inst] || ![string match u_weight_unit.* [$inst getName]]} continue
        if {[[$inst getMaster] isBlock] || [regexp {_s?df|_dl|gcp_} [[$inst getMaster] getName]]} continue
        set inputs 0
        set outside 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            incr inputs
            set driven 0
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal] && [dict exists $holding [$driver getInst]]} {
                    set driven 1
                }
            }
            if {!$driven} {
                incr outside
            }
        }
        if {$inputs && $outside == 0} {
            dict set holding $inst 1
            set grown 1
        }
    }
}
set weight_half [expr {[lindex [members $weight_units $holding] 1] / $fill / $height / 2}]
set lane_area [expr {max([lindex [members {u_lane0.* u_lane0_clock_gate.*}] 1], [lindex [members {u_lane1.* u_lane1_clock_gate.*}] 1])}]
# A build that sets FDE_GUIDE_CENTRE to channel centres the three guides
# between the core's west edge and the output column instead, where the
# channel is too narrow to leave both ends free.
set guide_centre $spine_centre
if {[info exists ::env(FDE_GUIDE_CENTRE)] && $::env(FDE_GUIDE_CENTRE) eq "channel"} {
    set guide_centre [expr {($core_x1 + $core_x2 - $output_column) / 2}]
}
set lane_width [expr {min($lane_area / $fill / $height, $core_x2 - $output_column - $guide_centre - $weight_half)}]
guide weight $weight_units [expr {$guide_centre - $weight_half}] $guide_y1 [expr {$guide_centre + $weight_half}] $guide_y2 $holding
guide lane0 {u_lane0.* u_lane0_clock_gate.*} [expr {$guide_centre - $weight_half - $lane_width}] $guide_y1 \
    [expr {$guide_centre - $weight_half}] $guide_y2
guide lane1 {u_lane1.* u_lane1_clock_gate.*} [expr {$guide_centre + $weight_half}] $guide_y1 \
    [expr {$guide_centre + $weight_half + $lane_width}] $guide_y2

# Weight holding register at the spine's foot, over the weight input pins,
# across the spine's width between the 1024x64 macros' halos
set hold_area 0.0
foreach inst [dict keys $holding] {
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set macro_halo_x 4.8
set hold_y1 $::outline(ring_y)
set hold_y2 [expr {$hold_y1 + $hold_area / $fill / ($east_x - $spine_x - 2 * $macro_halo_x)}]
set hold_box [list [expr {$spine_x + $macro_halo_x}] $hold_y1 [expr {$east_x - $macro_halo_x}] $hold_y2]
set region [odb::dbRegion_create $block weight_hold]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[box {*}$hold_box]
set group [odb::dbGroup_create $region weight_hold]
foreach inst [dict keys $holding] {
    $group addInst $inst
}
puts [format "Region guide %-20s %5d cells %7.0f um2 in %4.0f x %3.0f um" weight_hold [dict size $holding] $hold_area \
    [expr {[lindex $hold_box 2] - [lindex $hold_box 0]}] [expr {$hold_y2 - $hold_y1}]]

# Sequencer above the register
# Left unguided, it spread along channel B, whose horizontal tracks the
# buses between the rows and the spine already fill.
set sequencer_area [lindex [members {u_sequencer.*}] 1]
set sequencer_y2 [expr {$hold_y2 + $sequencer_area / $fill / ($east_x - $spine_x - 2 * $macro_halo_x)}]
guide sequencer {u_sequencer.*} [expr {$spine_x + $macro_halo_x}] $hold_y2 [expr {$east_x - $macro_halo_x}] $sequencer_y2

# Output stage in its column at the east end of channel A, where the build
# sets FDE_OUTPUT_GUIDE
# The guide stops 14.4 um short of the core's edge. The chip output ports'
# buffers, which placement adds after the guides, stay outside it, and the
# placer pushed them 400 um south of their pins when it reached the edge.
if {[info exists ::env(FDE_OUTPUT_GUIDE)] && $::env(FDE_OUTPUT_GUIDE)} {
    guide output {u_output_stage.* u_output_clock_gate.*} [expr {$core_x2 - $output_column}] $guide_y1 \
        [expr {$core_x2 - 14.4}] $guide_y2
}
