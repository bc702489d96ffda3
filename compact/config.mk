# Andkhoy-FDE layout settings, release 4.0, the compact build

# Release 3.0's settings, then the build's own
include $(FDE_ROOT)/lp/config.mk

# Pins
# Release 3.1's edges and order, placed by edge on the compact outline. The
# weight input pins stay over the spine, where the holding register takes
# them: spread over 600 um as in release 1.0, they ran along the 17 um
# south strip and overflowed it. The AHB pins take the east end of the
# south edge, and their nets rise through the east column.
export POST_FLOORPLAN_TCL = $(FDE_ROOT)/flow/floorplan_post.tcl
export FDE_WEIGHT_PIN_SPAN = 180
export FDE_AHB_PIN_SPAN = 120

# Floorplan
# The spine between the rings is open for the weight holding register and
# the sequencer, which the side columns and the spine held in release 1.0.
export FDE_SPINE_SOUTH_OPEN = 1

# Channel A holds the lanes, the weight unit and the output stage, with no
# side columns to spill into. The bank ports' bands are 15.12 um deep, which
# holds them near 63%. The output stage is guided into a 230 um column at
# the east end, and the lanes and the weight unit at 66% over the rest,
# centred between the core's west edge and that column.
export FDE_PORT_DEPTH = 15.12
export FDE_OUTPUT_COLUMN = 230
export FDE_OUTPUT_GUIDE = 1
export FDE_GUIDE_FILL = 0.66
export FDE_GUIDE_CENTRE = channel

# Density of each channel where cells can go, at most, for the floorplan check
export FDE_CHANNEL_DENSITY_CAP = 0.70

# Placement
# Density above the guides' fill. The guides serve global placement alone,
# and each port buffer is put beside its pin before the detailed placement.
export PLACE_DENSITY = 0.68
export FDE_GUIDES_GLOBAL_ONLY = 1
export FDE_PORT_BUFFERS_AT_PINS = 1

# Spare-cell islands after the first global placement
export FDE_SPARES = 1
