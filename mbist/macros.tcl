# Macro placement of the memory self-test build

source [file dirname [info script]]/../six/macros.tcl

# Self-test controller in channel B
# It sits between the weight port's band and the AHB slave at the east end,
# above the band and clear of the lane banks b's halo. Its broadcast and
# fail nets to the lane banks climb the spine from there.
set mbist_area [lindex [members {u_mbist.* u_mbist_clock_gate.*}] 1]
set mbist_y1 [expr {$::outline(ring_y) + $::outline(wide_height) + $halo + $port_depth}]
set mbist_y2 [expr {$::outline(lane_b_y) - $halo}]
set mbist_x2 [expr {$core_x2 - 200.0}]
set mbist_x1 [expr {$mbist_x2 - $mbist_area / $fill / ($mbist_y2 - $mbist_y1)}]
guide mbist {u_mbist.* u_mbist_clock_gate.*} $mbist_x1 $mbist_y1 $mbist_x2 $mbist_y2
