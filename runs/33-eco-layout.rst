Release 4.1: the ECO layout
===========================

The layout is release 4.0's final database with 32 spares rewired by
``compact_eco/spare_map.tcl``, built by ``make compact-eco`` into
``build/compact_eco`` from commit 85870fd's scripts (final DEF
00e245bdbc2d95a4e6b01b0fef27ff8f, byte-equal in every rebuild since).
Release 4.0's database is copied, never changed.

Changed nets and used spares
----------------------------

The picture shows the changed nets over the layout, and the used spares, in
yellow (``runs/fde_compact_eco_changes.png``). Lane 0's island is at the
top left, lane 1's at the top right, and islands 3 and 0 at the bottom
right, by the eq_clk register block and the AHB slave.

.. image:: fde_compact_eco_changes.png
   :width: 480
   :alt: Release 4.1's changed nets and used spares over the layout

``build/compact_eco/views/eco_changes.txt`` lists the 32 used spares with
their places, the 71 touched nets with their wire on each layer, and the
masks. The touched nets hold 1,002 um of Metal2, 1,503 um of Metal3,
5,706 um of Metal4 and 5,008 um of Metal5, most of it in the four pulse
nets from the lanes to the flags (2,160, 2,403, 1,282 and 1,345 um).

The spare list (``make compact-eco-spare-list``) on the final layout:

.. code-block:: text

   spare list: 32 used (6 flip-flops, 26 gates, 0 ties), 448 free
   spare list: PASS, 480 spares in 30 islands, 32 used (6 flip-flops, 26 gates, 0 ties), 448 free, 1.10% of 40713 cells free, worst register 135.5 um from an island with free spares, clock leaves up to 8 loads

Its probe fails the check on a used list without a used NAND2's row, and
on a copy of the layout with that NAND2 one site east:

.. code-block:: text

   spare list: FAIL, free spare spare_i26_nand2_0 input A is on net u_lane0.m_valid, not a tie net
   spare list probe: PASS, the check failed on spare_i26_nand2_0 as a free spare that drives logic
   spare list: FAIL, spare_i26_nand2_0 is at (320.160, 956.340) FS, not at (319.680, 956.340) FS as in build/compact/results/final.def
   spare list probe: PASS, the check failed on the moved spare_i26_nand2_0 as expected

Masks
-----

``scripts/mask_diff.py`` compares release 4.0's and release 4.1's GDS by
drawing layer:

.. list-table::
   :header-rows: 1

   * - Layers
     - Polygons that differ
     - Mask
   * - Activ, GatPoly, Cont, pSD, NWell
     - 0
     - unchanged
   * - Metal1
     - 0
     - unchanged (47 new Via1 landings lie on cell pins)
   * - Via1, Metal2, Via2, Metal3
     - 155, 1,791, 506, 713
     - changed
   * - Via3, Metal4, Via4, Metal5
     - 98, 519, 94, 221
     - changed
   * - TopVia1, TopMetal1
     - 0
     - unchanged

The GDS has no TopVia2 or TopMetal2.

Timing, before and after
------------------------

From the stage table (``views/stage_table.csv``, slow corner, extracted
parasitics with capacitance x 1.12) and ``compact_eco/eco_timing.tcl``:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 4.0
     - Release 4.1
   * - stage S of the lanes, into release 3.1's inverse pulses
     - 7.034 ns, 80.9%
     - 7.396 ns, 85.1%
   * - stage S, forward pulses of lane 0 (island 26)
     -
     - 6.388 ns, 73.5%
   * - stage S, forward pulses of lane 1 (island 28)
     -
     - 6.811 ns, 78.3%
   * - flags stage, pulses to FWD_SATURATED1:0
     -
     - 2.181 ns, 25.1%
   * - setup into the flags and the read data bits 9:8
     -
     - at least 5.658 ns of slack
   * - hold on every changed path, fast corner
     -
     - at least 0.244 ns of slack (read data bit 9)
   * - sign-off setup and hold, whole design
     - +0.711 and +0.139 ns
     - +0.711 and +0.139 ns (the same paths)

Lane 0's clip net drives a branch of about 105 um to island 26, which
slows release 3.1's inverse pulse path by 0.36 ns. Every other stage row
is within 2 ps of release 4.0's, from the coupling of the new wires to
their neighbours.

The eco timing report stops on a bad input: given a used list that names
a cell the layout lacks, it ends ``eco timing: FAIL, no cell
spare_i26_flop_9`` with exit 1.

Not done
--------

No other island arrangement was routed, since the first met every target.
The route was not repeated with Metal1 barred, since no new wire uses
Metal1.
