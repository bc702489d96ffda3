Release 6.0: timing study and power estimate at placement
=========================================================

The memory self-test's netlist (36,095 standard cells with 3,725
flip-flops, 569,003 um2 as scan cells, six macros of 900,614 um2) was
placed in release 5.0's frozen core of 1,806.72 by 1,130.22 um
(``make mbist-place``) and judged before the clock tree, on the layout
that the record run in ``runs/42-mbist-layout.rst`` goes on to route.
Stages come from the project's stage table at the slow corner with the
SDC's 5% derate, ideal clocks and the uncertainty left out
(``make mbist-timing-study``).

Outline
-------

The first scan netlist of the self-test's RTL gave 71.98% in release
5.0's core (the plan's estimate was about 71.9%), so the build's outline
check holds the start to 72.0 +-1% with the placed cap of 76%. The netlist
that the layout was built from, after the two RTL changes that this record
and record 41 describe, gives 71.97%.

.. code-block:: text

   ok   starting utilization     71.98% (72 +-1): 569283 um2 of scan netlist cells and 900614 um2 of macros in 2041991 um2 of core
   ok   placed utilization       73.22% (at most 76): 594561 um2 of cells and 900614 um2 of macros in 2041991 um2 of core
   outline probe: the build's outline check on build/six/fde_place.def and build/six/outline.tcl
   FAIL starting utilization     69.90% (72 +-1): 526746 um2 of scan netlist cells and 900614 um2 of macros in 2041991 um2 of core
   outline probe: PASS, the check fails on release 5.0's start

.. list-table::
   :header-rows: 1

   * - Synthesized netlist
     - Release 5.0
     - Plan
     - Release 6.0
   * - standard cells
     - 33,462
     - about 35,600
     - 36,095
   * - controller (u_mbist)
     -
     - 450
     - 363, 88 flip-flops
   * - the six bank ports with their collars
     - 1,208
     - 1,208 + 1,560
     - 2,970
   * - AHB slave and crossing
     - 562
     - 562 + 150
     - 673
   * - scan cell area
     - 526,746 um2
     - about 567,000 um2
     - 569,003 um2

The floorplan check on the placement read channel B at 46.0% of its 70%
cap, channel A at 66.1%, the spine's south end at 60.9% and the columns at
18.5% and 49.0%. The controller's guide held 361 cells in 205 by 59 um at
66%.

Stages
------

.. code-block:: text

   timing study: slow corner, 5% derate, ideal clocks, bar 7.999 ns (92% of 8.695 ns)
     R rings   7.990 ns (91.9%), lead needed 0.000 ns, 7.790 ns (89.6%) with the least lead of 0.20 ns: ok
     R weight  8.022 ns (92.3%), lead needed 0.023 ns, 7.822 ns (90.0%) with the least lead of 0.20 ns: ok
     A sequencer 4.067 ns, 4.417 ns (50.8%) with the largest lead of 0.35 ns
     skew left to the rest of the tree: 0.25 ns (the limit of 0.6 ns less the largest lead)
   timing study: PASS

.. list-table::
   :header-rows: 1

   * - Stage at placement
     - Release 5.0 (record 36)
     - Plan
     - Release 6.0
   * - A, sequencer to the macros' pins, through the collars' muxes
     - 3.942 ns
     - about 5.1 ns
     - 4.067 ns (46.8%)
   * - A, collars to the macros' pins
     -
     - new
     - 3.395 ns (39.0%)
   * - C, lanes and weight unit
     -
     - about 89.5%
     - 77.7%, 84.1% and 83.0%
   * - K, u_ring and u_weight
     -
     - new
     - 68.0% and 85.7%
   * - K, lane banks
     -
     - new
     - 71.2% to 77.7%
   * - R, u_ring and u_weight
     - 92.4% and 92.1%
     - unchanged
     - 91.9% and 92.3%
   * - B, weight unit
     - 77.4%
     -
     - 95.4%, over the bar before the tree's repair

Stage K, the compare from each capture register to its collar's fail
registers, is longest for u_weight (7.451 ns), whose capture registers
and their fanout copies feed both streams of the weight unit as well.
Stage B of the weight unit read 95.4% at placement: its path from a lane
bank's capture register runs through a chain of the placer's inv_1
buffers, 0.9 ns of slew each. The repair after the tree takes it back, as
the final layout shows (record 42). Stage R and the lead are release
5.0's, since the compare follows the capture register.

Power at placement
------------------

``make mbist-power-place`` ran the workload on the placed netlist and
estimated its power from placement, as record 36 did for release 5.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 5.0 (record 36)
     - Release 6.0
   * - workload power at placement
     - 30.991 mW
     - 31.431 mW
   * - the six bank ports, with the collars
     - 1.643 mW
     - 2.015 mW
   * - clock tree, ideal
     - 0.506 mW
     - 0.506 mW

The controller's and the collars' clocks pass edges only during the
workload's reset (their gates read 0.1% in the gate table), so the 0.440 mW more is the
compare's share, about 0.37 mW in the bank ports, where the capture
registers' toggles reach the XOR gates, and the larger capture registers
of u_ring (all 64 bits are now read). Release 5.0's sign-off gave 34.369 mW
on the same footing's 30.991 mW, so release 6.0 should come to about
34.8 mW against the goal of 35.9 mW, and the compare's inputs need no
isolation.
