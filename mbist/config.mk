# Andkhoy-FDE layout settings, release 6.0, the six-macro derivative with memory self-test

# Release 5.0's settings, then the build's own
include $(FDE_ROOT)/six/config.mk

# Floorplan
# Release 5.0's outline, macros and grid, with the self-test controller
# guided into channel B
export MACRO_PLACEMENT_TCL = $(FDE_ROOT)/mbist/macros.tcl

# The collars stand in the bank ports' bands beside their macros. At release
# 5.0's 15.12 um the bands held them at 85 to 94% and the lane banks' bands
# overflowed in global placement, so they are six rows deep.
export FDE_PORT_DEPTH = 22.68

# Clock tree
# With the collars' gates and flip-flops the tree's leaves moved, and release
# 5.0's chains gave u_ring leads of 0.217 and 0.286 ns at the nearest, either
# side of the aim. Pairs of larger buffers fill the steps between them.
export FDE_CLOCK_LEAD_DELAYS = sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_buf_8+sg13g2_buf_8 \
    sg13g2_buf_8+sg13g2_buf_4 sg13g2_buf_4+sg13g2_buf_4 sg13g2_buf_4+sg13g2_buf_2 sg13g2_buf_2+sg13g2_buf_2 \
    sg13g2_buf_1+sg13g2_buf_1 sg13g2_buf_1+sg13g2_buf_1+sg13g2_buf_1

# u_weight's chain, built second, loaded the tree ahead of u_ring's capture
# registers: u_ring's lead read 0.230 ns when chosen and 0.302 ns once both
# chains stood. u_weight is led first, and both leads are measured again
# with both chains in place.
export FDE_CLOCK_LEAD_ORDER = u_weight u_ring

# Pins
# Release 5.0's pins, at their places in its final layout. The pin placer
# puts each pin within its edge's span by the placed logic, so the new
# netlist moved 117 of them; mbist/pins.tcl, generated from release 5.0's
# final DEF by mbist/freeze_pins.py, places each where release 5.0 has it.
export FDE_PINS_TCL = $(FDE_ROOT)/mbist/pins.tcl

# The chains step the lead by about one buffer's delay, 0.10 to 0.13 ns,
# which the 0.22 to 0.28 ns aim missed on the layout with release 5.0's pins
# (u_weight: 0.211 and 0.304 ns at the nearest). Measured with both chains
# in place, the routed leads came 0.02 to 0.06 ns above the tree's, so the
# aim of 0.20 to 0.29 ns keeps them within 0.20 to 0.35 ns.
export FDE_CLOCK_LEAD_MIN = 0.20
export FDE_CLOCK_LEAD_MAX = 0.29

# Placement
# The compare of each collar reads its capture register. Placement copies
# the capture registers of u_ring and u_weight for the fanout limit, and a
# compare gate on a copy gave the RTL comparison's random runs different
# failing bits in u_weight's collar, since a copy starts apart from its
# original there. The capture registers keep the loads inside their bank
# ports on the original.
export FDE_COPY_KEEP_LOADS = u_*_port.*
