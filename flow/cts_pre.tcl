# Clock trunk and tree roots

source $::env(FDE_OUTLINE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::env(FDE_CLOCK_TRUNK_CELL)]

# Drop the placement guides, which have served global placement
# The guides keep every cell that is not a member out of their regions, so
# clock buffers would stand at the edges of the lanes and the weight unit,
# hundreds of microns from their registers.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Trunk route: from the eq_clk pin at the southwest corner east along the
# middle of the south strip to the spine, then north up the spine to the
# centre of the macro field
set port [$block findBTerm eq_clk]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set strip_y [expr {($::outline(margin_y) + $::outline(ring_y)) / 2.0}]
set spine_x [expr {$::outline(west_macro_x) + $::outline(macro_width) + $::outline(spine) / 2.0}]
set tap_y [expr {($::outline(ring_y) + $::outline(lane_a_y) + $::outline(narrow_height)) / 2.0}]
set corners [list [list $pin_x $::outline(margin_y)] [list $pin_x $strip_y] [list $spine_x $strip_y] [list $spine_x $tap_y]]

# Point at a given distance along the route
proc along {corners distance} {
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        lassign $from x1 y1
        lassign $to x2 y2
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$distance <= $length} {
            set share [expr {$length > 0 ? $distance / $length : 0.0}]
            return [list [expr {$x1 + $share * ($x2 - $x1)}] [expr {$y1 + $share * ($y2 - $y1)}]]
        }
        set distance [expr {$distance - $length}]
    }
    return [lindex $corners end]
}

set length 0.0
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set stages [expr {int(ceil($length / $::env(FDE_CLOCK_TRUNK_STEP)))}]

# Take the eq_clk loads off the port net before the trunk is built
set port_net [$port getNet]
set loads [lmap iterm [$port_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]

# Lay the trunk: one buffer at the pin, then one every step, the last at the tap
# The trunk nets get twice the width and spacing, which halves their
# resistance and their coupling on the longest runs of the clock.
create_ndr -name clock_trunk -width *2 -spacing *2
set net $port_net
set names {}
for {set stage 0} {$stage <= $stages} {incr stage} {
    lassign [along $corners [expr {$length * $stage / $stages}]] x y
    set name eq_clk_trunk_$stage
    set buffer [odb::dbInst_create $block $trunk_master $name]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block [expr {$stage == $stages ? "eq_clk_tap" : "${name}_net"}]]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    set width [$trunk_master getWidth]
    set height [$trunk_master getHeight]
    $buffer setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu) - $height / 2}]
    $buffer setPlacementStatus PLACED
    lappend names $name
    puts [format "Clock trunk: %s at (%.1f, %.1f)" $name $x $y]
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
}
foreach name [lrange $names 0 end-1] {
    assign_ndr -ndr clock_trunk -net ${name}_net
}
set_dont_touch [get_cells $names]
puts [format "Clock trunk: %d buffers over %.0f um, %d loads moved to eq_clk_tap" [llength $names] $length [llength $loads]]

# Put each clock gate beside the register nearest the centre of those it drives
# The placer leaves the gates by their enable logic, at the edge of their
# units, which makes the gated trees deeper on one side than on the other.
# The centre itself of a unit spread over two channels can lie in a macro
# row: the output stage's gate landed between the rows there and drove its
# tree through 0.66 ns instead of 0.33 ns, which the whole tree then matched.
set gated_nets {}
set hclk_net [[$block findBTerm hclk] getNet]
foreach iterm [concat [$net getITerms] [$hclk_net getITerms]] {
    set gate [$iterm getInst]
    if {![string match *gcp* [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    set points {}
    foreach load [$gated getITerms] {
        if {![$load isInputSignal]} continue
        set box [[$load getInst] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    set count [llength $points]
    set x [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points { lindex $point 0 }]] / $count}]
    set y [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points { lindex $point 1 }]] / $count}]
    set nearest [lindex [lsort -real -index 0 [lmap point $points {
        list [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}] {*}$point
    }]] 0]
    $gate setLocation [expr {round([lindex $nearest 1])}] [expr {round([lindex $nearest 2])}]
    lappend gated_nets [$gated getName]
    puts [format "Clock gate %s moved to (%.1f, %.1f), %d registers on %s, centre (%.1f, %.1f)" [$gate getName] \
        [expr {[lindex $nearest 1] / $dbu}] [expr {[lindex $nearest 2] / $dbu}] $count [$gated getName] \
        [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Build the gated trees and the hclk tree first
# The tree on the tap then sees the delay of each gate and its tree as that
# of a sink, and balances the free registers and the SRAMs against it. The
# trees use buffers alone, because the flow's step copies every inverter of
# a standing tree out to its loads, which would hang them all on the root.
set option $::env(FDE_CTS_OPTIONS)
set tree_options [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    [dict get $option skew] $::env(FDE_CTS_MAX_SKEW) [dict get $option slew] $::env(FDE_CTS_MAX_SLEW) \
    [dict get $option buffers_only]]

# Build the trees of the listed buffers alone where a build names them
# The builder sizes its cells by load from every buffer of the library,
# whatever -buf_list says, so the others are barred until the trees stand.
# The post-tree hook frees them again for timing repair.
if {[info exists ::env(FDE_CTS_BUFFERS)]} {
    lappend tree_options -buf_list $::env(FDE_CTS_BUFFERS)
    set ::fde_cts_barred {}
    foreach cell [get_lib_cells */sg13g2_buf_*] {
        set name [get_name $cell]
        if {$name ni $::env(FDE_CTS_BUFFERS) && ![get_property $cell dont_use]} {
            lappend ::fde_cts_barred $cell
        }
    }
    set_dont_use $::fde_cts_barred
    puts "Clock tree: [llength $::fde_cts_barred] buffers barred, trees of $::env(FDE_CTS_BUFFERS)"
}
clock_tree_synthesis -clk_nets [concat $gated_nets [$hclk_net getName]] {*}$tree_options

# Leave the tap's tree to the flow's step
set ::env(CTS_ARGS) [concat [list -clk_nets eq_clk_tap] $tree_options]
puts "Clock tree: $::env(CTS_ARGS)"
