Release 5.0: trial routes of the six-macro outline
==================================================

The derivative's netlist was placed and routed globally on its outline at
70% starting utilization: a core of 1,806.72 by 1,130.22 um in a die of
1,825.92 by 1,145.34 um (2,091,299 um2). Each trial ran the flow through
the clock tree and the global route (``make six-grt``), whose post-route
hook stops on any overflow, and was judged on the overflow report, the
congestion map and the worst paths. Setup is that of the functional mode
at the slow corner after the clock tree's repair.

.. list-table::
   :header-rows: 1
   :widths: 6 46 16 16 16

   * - Trial
     - Floorplan
     - Overflow (tracks)
     - Where
     - Setup (ns)
   * - 1
     - the plan's arrangement: side columns of 46.08 and 46.40 um, the
       spine 145.28 um wide from the 1024x64 row to the north edge, capture
       copies among their loads
     - not routed
     - stage R of u_weight -0.325 ns at placement
     -
   * - 2
     - capture registers and their copies at the 1024x64 output pins
     - 10 on 6 edges
     - spine between the lane banks b, east corner of its mouth into
       channel A (Metal2)
     -
   * - 3
     - lane banks flush with both core edges, spine 237.44 um between them
     - 87 on 19 edges
     - die margin east of lane 1's bank b (Metal2)
     -
   * - 4
     - lane banks a and b over the 1024x64 row in the east, flush with the
       core's west edge, spine 191.36 um
     - 19 on 19 edges
     - die margin west of lane 0's bank b (Metal2)
     -
   * - 5
     - west lane banks 4.8 um in from the core's edge, a strip that the
       row cut clears, spine 186.56 um
     - 4 on 4 edges
     - spine's east side at lane 1's bank b corner
     -
   * - 6
     - the holding register's word select guided with the register at the
       spine's foot
     - 0
     -
     - +0.524

Trial 2: the spine between the lane banks
-----------------------------------------

With the plan's columns the netlist's own area gave a spine of 145.28 um,
not the plan's 155 um, since the derivative has 526,746 um2 of scan cells
against the 542,700 um2 the plan took from release 4.0. The congestion map
showed the whole spine between the lane banks b above 90%, not only its
mouths: the 48 ring and 64 weight read bits, the 36 weight capture copies,
the sequencer's controls and the scan, reset and clock nets all climb
there. Beside the lane banks the side columns hold no cells that need
them, so D1's alternative applies there: no rows.

Trials 3 and 4: the side columns beside the lane banks
------------------------------------------------------

With both side columns given to the spine, the nets between the AHB slave
at channel B's east end and channel A ran up the die's 10 um margin beside
lane 1's bank b, and overflowed it. The east lane banks then went back over
the 1024x64 row, keeping the east column with its strap pair, and the
overflow moved to the west margin, one track over on every edge beside
lane 0's bank b:

.. code-block:: text

   comment: capacity:21 usage:22 congestion:1
   bbox = (0.0000, 460.8000) - (7.2000, 468.0000) on Layer -

Trial 5: a strip west of the lane banks
---------------------------------------

The west lane banks moved 4.8 um east, the width of the macro halo, so the
row cut leaves that strip without rows, which D1 allows. Four edges
remained at the corner where the spine meets lane 1's bank b. Their nets
were the holding register's bits:

.. code-block:: text

   srcs: ... net:u_weight_unit.held_data_q\[115\] net:u_weight_unit.held_data_q\[116\] ...

The mux that picks the row 0 or row 1 half of a held weight reads only the
holding register, but as part of the weight unit it was guided into
channel A, so the 128 held bits went up the spine and 64 write bits came
back down to the weight memory's pins in channel B.

Trial 6: the word select at the spine's foot
--------------------------------------------

The guide of the holding register now takes every weight unit cell whose
inputs come only from the register. The global route ended with no
overflow, at most 28.2% use on any layer, and the tightest area at 99% of
what detailed routing can fill. This floorplan froze the outline
(``six/frozen_outline.mk``). Its congestion map is
``runs/fde_six_trial_congestion.png``.

.. list-table::
   :header-rows: 1

   * - Figure, trial 6's placement
     - Plan
     - Trial 6
   * - starting utilization
     - 70 +-1%
     - 69.90%
   * - placed utilization
     -
     - 70.99%
   * - core
     - about 1,816 by 1,134 um
     - 1,806.72 by 1,130.22 um
   * - die
     - about 2,110,000 um2
     - 2,091,299 um2
   * - south strip, channel B, channel A
     - about 17, 94 and 410 um
     - 15.98, 97.22 and 439.20 um
   * - side columns beside the 1024x64 row
     - about 46 um each
     - 46.08 and 46.40 um, each with a VSS and a VDD strap
   * - spine at the spine's foot, between the lane banks
     - about 155 um
     - 145.28 and 186.56 um
   * - channel A, channel B, spine's foot densities
     - at most 70%
     - 63.1%, 28.6%, 65.6%

The trial with the hand-made structural netlist that came before the
derivative's RTL (one 1024x64 macro in place of each pair, the second
ports left in) is not in the table: its netlist was not the derivative's.
