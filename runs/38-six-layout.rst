Release 5.0: the layout
=======================

The derivative was built from synthesis to GDS on the frozen outline of
record 37 (``make six``), with the clock lead of record 36. The first
routed layouts set the lead's aim at the tree; the figures below are the
final layout's (final DEF 67b5679a2b35eccf61a4508b1b6519b5), with the
project's checks run on it (``make six-checks`` and ``make
six-equivalence``).

The clock lead
--------------

Each 1024x64 clock pin is moved from its leaf of the tree to a leaf buffer
of its own (sg13g2_buf_8) beside the pin, driven from an ancestor of that
leaf, with a chain of small buffers ahead of it where the ancestor alone
gives too much lead. The hook tries every ancestor up to the tree's root
with each chain and keeps the way whose lead lies nearest the middle of
the tree's window. The clock report then holds the routed lead to 0.20 to
0.35 ns.

.. list-table::
   :header-rows: 1

   * - Layout
     - Window at the tree
     - Lead at the tree, u_ring / u_weight
     - Routed lead
     - Skew (registers alone)
     - Clock report
   * - first
     - 0.20 to 0.35 ns, first ancestor within it
     - 0.287 / 0.312 ns
     - 0.371 / 0.291 ns
     - 0.572 ns (0.347 ns)
     - FAIL, u_ring's lead above 0.35 ns
   * - second
     - 0.20 to 0.30 ns
     - 0.287 / 0.262 ns
     - 0.369 / 0.292 ns
     - 0.490 ns (0.272 ns)
     - FAIL, u_ring's lead above 0.35 ns
   * - not built
     - 0.18 to 0.26 ns, first way within it
     - 0.236 / none
     -
     -
     - the tree's step stopped: u_weight's ways gave 0.312 ns direct and
       0.170 ns through one buffer
   * - third
     - 0.18 to 0.26 ns, nearest the middle
     - 0.233 / 0.194 ns
     - 0.287 / 0.167 ns
     - 0.485 ns (0.334 ns)
     - FAIL, u_weight's lead below 0.20 ns
   * - final
     - 0.22 to 0.28 ns, nearest 0.25 ns
     - 0.236 / 0.262 ns
     - 0.297 / 0.291 ns
     - 0.416 ns (0.268 ns)
     - PASS

Repair and routing moved the lead by -0.03 to +0.08 ns from the figure at
the tree, as the capture registers' leaves were legalized and routed. The
first layout's report is the clock report's lead check seen to fail:

.. code-block:: text

   lead of u_ring.u_macro/A_CLK over its capture registers 0.371 ns
   clock report: FAIL, the lead of u_ring is 0.371 ns, outside 0.20 to 0.35 ns

The final layout's ways: u_ring's leaf buffer hangs from clknet_leaf_0
through two sg13g2_buf_2, u_weight's from clknet_leaf_2 through three
sg13g2_buf_1.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Final layout
   * - flow timing after the ECO step, func mode
     - setup +0.613 ns (slow), hold +0.131 ns (fast)
   * - stage table, 55 to 92% of 8.695 ns
     - PASS. R 90.1% (u_ring, 7.833 ns) and 89.8% (u_weight, 7.806 ns);
       lane banks 67.2% and 68.1%; B 82.3 to 84.5%, M 83.2 to 84.6%, C
       85.4 to 86.0%; S of the lanes 87.9%, forward pulses 82.8% and
       81.5%; A 55.0% (reported)
   * - clock report, slow corner
     - PASS. eq_clk insertion 2.156 ns (limit 2.7), skew 0.416 ns (limit
       0.6) counted from u_ring's clock pin, registers alone 0.268 ns;
       leads 0.297 and 0.291 ns
   * - register fanout
     - PASS, 24 loads at most; 236 copies, 36 of them in u_weight_port at
       the 1024x64 output pins
   * - scan shift, 8 chains
     - PASS; chains 0 to 6 of 526 to 527 flip-flops on eq_clk, chain 7 of
       62 on hclk with the 6 hclk spares
   * - four-state reset, RTL, netlist and layout
     - PASS
   * - spare list
     - PASS. 470 cells in 29 islands (64 flip-flops, 6 of them on hclk in
       islands spare_i01, spare_i03 and spare_i07, 290 gates, 116 ties),
       1.21% of the cells, every register within 136.4 um of an island.
       Both probes fail the check as they must: a spare NAND2 input off
       its tie, and an hclk spare's clock moved to an eq_clk leaf
   * - outline and floorplan checks, with their probes on release 4.0's
       placement
     - PASS; each fails on release 4.0's outline (65.86% starting
       utilization)
   * - equivalence of the final netlist with the derivative's RTL
     - EQUIVALENT; 27 of 27 probes found different (release 3.1's 13, 6
       forward saturation registers and 8 on the new registers)

The sign-off runs on this layout are in record 39.
