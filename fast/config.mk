# Andkhoy-FDE layout settings, 122.88 MHz grade

# Release 1.0's settings, then the grade's own
include $(FDE_ROOT)/flow/config.mk

# Constraints
# Release 1.0's, with eq_clk at 8.138 ns and the bounds that follow it
export SDC_FILE = $(FDE_ROOT)/constraints/fde_fast_func.sdc
export FDE_SDC_FILE = $(FDE_ROOT)/constraints/fde_fast_func.sdc

# Parasitics
# The platform's cut resistances are a tenth of the technology LEF's, and
# the sign-off extracts with the LEF's. The grade's estimates, repair and
# extraction use the LEF's, so that its repair reads the sign-off's
# parasitics.
export LAYER_PARASITICS_FILE = $(FDE_ROOT)/fast/layer_rc.tcl

# Floorplan repair
# At 8.138 ns the floorplan's repair, on wire-load estimates before any
# placement, finds 238 endpoints short by up to 0.35 ns. It then removes
# 1,910 of the synthesized buffers and rebuilds their nets from the smallest
# cells, which left the weight unit's B stage 1.95 ns short after placement.
# Release 1.0 met its period there and never took that step. Keep the
# synthesized buffers.
export SKIP_BUFFER_REMOVAL = 1

# Setup repair margin
# The stage table holds every butterfly, twiddle and weight stage to 92% of
# the period, a setup slack of 0.651 ns at 8.138 ns. Release 1.0's stages
# had up to 1.3 ns of room at its period, which the grade does not. Every
# repair keeps 0.7 ns in hand.
export SETUP_SLACK_MARGIN = 0.7

# Pins
# Release 1.0's, copied from its placed DEF after the floorplan's own pin
# placement
export POST_FLOORPLAN_TCL = $(FDE_ROOT)/fast/floorplan_post.tcl
export FDE_PIN_DEF = $(FDE_ROOT)/build/flow/fde_place.def

# Clock tree
# Release 1.0's trunk and trees, with the scan enable tree's buffers kept at
# their placed sizes (fast/cts_pre.tcl)
export PRE_CTS_TCL = $(FDE_ROOT)/fast/cts_pre.tcl
