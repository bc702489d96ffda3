# Before global routing

# Repair on global routes in both modes, as behind the tree
source $::env(FDE_ROOT)/flow/modes.tcl

# Keep back less of each layer than placement assumed
# Global routes with the placement's values left one to three gcell edges a
# track over, at the corners of the lane bank b macros where the spine opens
# into channel A and in lane 0, and the edges moved from run to run. The
# router stops once every such edge has free tracks, so only the share held
# back for detailed routing decides the overflow; average use is under 27%.
# Metal4 keeps nothing back: its last over-full edges lie in the gcells that
# the macros' obstructions cut at those corners. Metal3 keeps 0.25 and
# Metal5 nothing: the horizontal edges over the lane bank b corners where
# the spine opens into channel A were one track over in several netlists,
# with Metal3 at 23% average use. A lower share only in that region gave
# its boundary gcells a capacity of 2 and was dropped.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
