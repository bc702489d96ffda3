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
# the macros' obstructions cut at those corners. Metal3 keeps 0.35: at 0.4 a
# later netlist left one horizontal edge a track over in lane 0's twiddle
# ROM, with Metal3 at 23% average use.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.1
