# Andkhoy-FDE layout settings, release 3.0

# Release 1.0's settings, then the release's own
include $(FDE_ROOT)/flow/config.mk

# Parasitics
# The sign-off extracts with the technology LEF's cut resistances, ten times
# the platform's, so the estimates, repair and extraction use the LEF's.
export LAYER_PARASITICS_FILE = $(FDE_ROOT)/fast/layer_rc.tcl

# Pins
# Release 1.0's, copied from its placed DEF after the floorplan's own pin
# placement, so that the block drops into release 1.1's slot
export POST_FLOORPLAN_TCL = $(FDE_ROOT)/fast/floorplan_post.tcl
export FDE_PIN_DEF = $(FDE_ROOT)/build/flow/fde_place.def

# Clock tree
# Release 1.0's trunk and trees, with the scan enable tree's buffers kept at
# their placed sizes. The trees take buffers of up to eight times the
# smallest drive: with the full list the builder drove 440 of the 675 leaf
# clusters of eight registers with sg13g2_buf_16, which took 2.9 mW of the
# workload's 39.9 mW in release 1.1.
export PRE_CTS_TCL = $(FDE_ROOT)/fast/cts_pre.tcl
export FDE_CTS_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8

# Slew repair margin
# The sign-off's extraction gave u_lane1_bank_b's A_MEN net 0.629 ns of slew
# at the slow corner against the SRAM pin's limit of 0.595 ns, where the
# flow's own extraction had it within the limit. Repair aims 10% under it.
export SLEW_MARGIN = 10
