Global route overflow
=====================

The first global route behind the tree, with the placement's layer
adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15), ended with 3
gcell edges one track over their adjusted capacity, and the incremental
routes after repair left 1. The router stops once every such edge has free
tracks, so it accepts this overflow. The flow now stops on any overflow
before detailed routing (flow/route_post.tcl). The check was seen to fail on
that database, and on a route with adjustments of 0.7:

.. code-block:: text

   Global route: 1 gcell edges over capacity
   Global route: 16746 gcell edges over capacity

Every over-full edge lay at the corners of the lane bank b macros where the
spine opens into channel A (x = 965 to 994 um and 1173 to 1188 um,
y = 799 to 828 um), or in lane 0's twiddle table, and the edges moved from
run to run. The nets there are the bank ports' pass controls, the weight
unit's operands from the spine and the first levels of the clock tree.
Average use was under 27% on every layer, and the tightest area stood at 96%
of what detailed routing can fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Adjustments Metal2 to Metal5
     - Over-full edges
   * - first route behind the tree
     - 0.65, 0.5, 0.15, 0.15
     - 3, then 1 after repair
   * - share on Metal2 and Metal3 trimmed
     - 0.6, 0.45, 0.15, 0.15
     - 1 (Metal4, east mouth, a gcell cut by the macro)
   * - Metal4 trimmed
     - 0.6, 0.45, 0.1, 0.15
     - 1 after the incremental routes
   * - full route again behind the repairs
     - 0.6, 0.45, 0.1, 0.15
     - 3
   * - lower shares throughout
     - 0.5, 0.4, 0.1, 0.1
     - 2 (Metal4 at both mouths)
   * - Metal4 keeps nothing back
     - 0.5, 0.4, 0.0, 0.1
     - 0

The global-route step (flow/route_pre.tcl) now sets 0.5, 0.4, 0.0 and 0.1,
and the post-route hook routes again in full behind the repairs before it
judges. The first version of the check read the congestion report file,
which a clean route leaves as it was: the run with Metal4 at 0.0 was clean
and still stopped. The check now counts the route's markers.

Detailed routing from this route took 7 s and ended with no violation. The
mouths of the spine stay the tightest place of the floorplan.
