Release 4.0: trial routes of the compact outline
================================================

Release 3.1's RTL, synthesized with release 3.0's script (34,138 standard
cells, 542,700 um2 as scan cells), was placed and routed globally on the
compact outline at 70% starting utilization: a core of 1,861.44 by
1,164.24 um in a die of 1,880.64 by 1,179.36 um. Each attempt ran the flow
through the clock tree and the global route (``make compact-grt``), whose
post-route hook stops on any overflow, and was judged on the overflow
report, the layout picture and the worst paths. Setup is that of the
functional mode at the slow corner after the clock tree's repair. The
attempts ran without spare cells, which came after the outline was frozen.

.. list-table::
   :header-rows: 1
   :widths: 6 46 16 16 16

   * - Trial
     - Floorplan
     - Overflow (tracks)
     - Where
     - Setup (ns)
   * - 1
     - rows 17.10 / 79.20 / 417.60 um (strip, B, A), weight pins over
       600 um, AHB pins under ring 1, guides at 65%
     - 182 on 117 edges
     - channel B 86, south strip 69
     - +0.933
   * - 2
     - weight pins over 180 um under the spine, AHB pins at the east end
     - 225
     - channel B east of the spine, Metal3
     - +0.610
   * - 3
     - channel B 93.60 um, channel A 403.20 um, guides at 66%
     - 35
     - west column beside row 2 (19), channel B (13)
     - +0.348
   * - 4
     - sequencer and holding register in the spine's south end, output
       stage guided into its column
     - 2,554
     - east column, chip_out_data
     - +0.849
   * - 5
     - output guide 14.4 um short of the core's edge
     - 2,440
     - east column, chip_out_data
     - +0.681
   * - 6
     - port buffers moved beside their pins after global placement
     - 2,534
     - east column, chip_out_data
     - +0.222
   * - 7
     - guides dropped after global placement
     - 0
     -
     - +0.652

Trial 1: pins and channel B
---------------------------

The weight input pins, spread over 600 um around the spine as in release
1.0, ran along the 17.10 um south strip to the holding register, and the
strip overflowed (Metal3, at the tightest spot 122% of what detailed
routing can fill). Channel B at 79.20 um overflowed as well. The weight
pins now stay within 180 um under the spine, and the AHB pins move to the
east end of the south edge, where their nets rise through the east column.

Trial 2: channel B's height
---------------------------

With the strip clear, Metal3 in channel B still ran one or two tracks over
on every gcell edge from x = 1,000 to 1,250 um, the whole height of the
channel: the ring 1 and weight row 1 data going west into the spine, the
holding register's writes going east, and the sequencer, which the placer
had spread along channel B's east half. Channel B went back to the plan's
height (93.60 um, 18% more horizontal tracks) and channel A to 403.20 um,
with the guides at 66% to fit.

Trial 3: the sequencer and the output stage
-------------------------------------------

35 tracks were left over. The sequencer still sat in channel B, and 10% of
the output stage had gone to the west column beside lane 0's bank b, whose
corner then ran Metal2 over. The sequencer was guided into the spine's
south end above the holding register, and the output stage into a 230 um
column at channel A's east end.

Trials 4 to 6: buffers pushed out of the guides
-----------------------------------------------

The output guide pushed the chip output ports' buffers 400 um south into
channel B, and their nets overflowed the east column (2,554 tracks):

.. code-block:: text

   chip_out_data[5]: output3499 at (1,861.0, 294.8), pin at y = 784.6 um

Ending the guide 14.4 um short of the core's edge did not help, nor did
moving each port buffer beside its pin after global placement. The detailed
placement moved them back, with everything else that joined no guide:

.. code-block:: text

   average displacement       32.8 u
   max displacement         1244.7 u

Repair adds buffers that join no guide, and the legalizer keeps such cells
out of every guide. In channel A, which the guides fill, there was no room
left for them.

Trial 7: guides for global placement only
-----------------------------------------

The guides are now dropped once global placement and the scan stitching
are done. The detailed placement then moved cells 2.4 um on average, the
global route ended with no overflow, and setup was +0.652 ns after the
clock tree. This floorplan froze the outline (``compact/frozen_outline.mk``).

Utilization and densities at trial 7's placement, by the outline and
floorplan checks, over the area where cells can go:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 7
   * - starting utilization (scan netlist and macros over the core)
     - 69.95%
   * - utilization at placement
     - 70.68%
   * - channel A
     - 68.2%
   * - channel B
     - 39.2%
   * - spine's south end
     - 64.7%
   * - south strip
     - 35.1%
   * - west and east columns
     - 25.6% and 33.5%
   * - all channels
     - 60.0%

The placed cap of the outline check, 72%, is trial 7's 70.7% with room for
the spare cells (0.4 points). The congestion map of trial 7's placement
(``runs/fde_compact_trial_congestion.png``) was drawn by
``scripts/congestion_image.tcl`` with the open global router and the
routing stage's layer settings, which also ended with no overflow. The
layout's own router gave the overflow figures above.

.. image:: fde_compact_trial_congestion.png
   :width: 480
   :alt: Routing congestion of the compact build's trial placement

The spine mouths, the tightest place of release 1.0's route, carried 7
tracks over in trials 1 and 2 (channel B's, horizontal), none in trial 3,
up to 19 in trials 4 to 6, and none in trial 7. The densest gcells of
trial 7 lie in channel A along the lane bank b ports and in channel B at
the spine's edges.
