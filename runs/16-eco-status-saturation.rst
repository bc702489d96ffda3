Release 1.1 ECO: first runs of the saturation flags
===================================================

The ECO copies the fan-in cones of the six new and two changed registers
from the patched synthesis into a copy of the release 1.0 routed database
(``make eco``, see the specification, Release 1.1 ECO). Every run below
started from the release 1.0 database that ``make gds`` builds from commit
ff5f703's content, and each ECO run took one to two minutes.

Hold repair
-----------

On the first routed ECO the stock timing repair, with the flow's hold
margin of 0.1 ns, found two endpoints below the margin and inserted 51
hold buffers:

.. code-block:: text

   repair_timing -setup_margin 0 -hold_margin 0.1 -repair_tns 100 -skip_gate_cloning -match_cell_footprint -verbose
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.048 |  -0.096 | u_ahb_regs.cross_clear_q\[3\]$_DFFE_PP_/D
       final |       0 |      51 |            0 |    +0.0% |   0.124 |   0.000 | u_ahb_regs.pending_select_q\[1\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 51 hold buffers.

Both endpoints are the new clear registers behind hwdata[3:2], timed with
the input ports 0.15 ns early as in release 1.0. Three buffers had mended
them. The ECO's repair now puts a delay cell ahead of each endpoint that
misses, and repeats while any misses. It times on the sign-off's own
extraction of the DEF (run record on extraction correlation), so the
flow's margin of 0.1 ns, which stood for its own extraction, is not added
on top of the port shift. One delay cell was needed in the final layout.

First whole sign-off run, commit 1819ac7
----------------------------------------

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 151 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: hwdata[2], hwdata[3]
   FAIL  clocks       14 of 16 items passed, 281 s
           fail slew/func/typ_1p20V_25C: 198.38 ps (at most 150), u_ahb_regs.u_eq_regs.saturated_q[0]$_DFF_PN0_/CLK; 7 of 3862 pins over
   PASS  frozen       6 of 6 items passed, 218 s
   PASS  equiv        6 of 6 items passed, 284 s
   PASS  rtl          7 of 7 items passed, 724 s
   PASS  drc          3 of 3 items passed, 1844 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL fde_eco (not signed off): 28 passed; failed: clocks, electrical, record

Diagnosis:

- hwdata[3:2] are unread in release 1.0, so they had no input buffer, and
  the copied cones loaded the ports directly. The flow buffers every input
  port.
- Each new register was placed at the mean of the cells that its logic
  connects to. ``saturated_q`` sits between the weight unit, which sends its
  pulse, and the STATUS read path, so it lay 190 um from the leaf that it
  joined, whose buf_1 then drove the extra wire.
- The record check had no row for fde_eco yet.

Fix, in two steps:

1. The ECO gives each new port load an input buffer (sg13g2_buf_1, beside
   the pin). The plan's count before this run, 292 cells added, had left
   these two buffers out, so its goal became 294: 282 gates, 6 registers,
   2 tie cells, 2 input buffers and at most 2 delay cells. With the registers still placed by the legalizer, the leaf's
   slew rose to 257 ps: two registers aimed at one crowded spot were
   legalized 180 and 200 um away.
2. Each new register now joins the nearest leaf of its branch with a free
   load, and is put on the free site nearest that leaf's sinks before the
   gates are placed and legalized around it (commit 445d4da). The new
   registers then lay 17 to 60 um from their leaf buffers, and the worst
   clock slew was 144.5 ps, on ``saturation_q[0]``, whose leaf took both
   weight unit registers.
3. Of the six leaves nearest its logic, each register now takes the one
   that it loads least, counting the wire from the free site to the
   nearest pin of the leaf and each sink already there as 15 um of wire.
   The slew fell to 122.1 ps, against 119.2 ps in release 1.0, and the
   hwdata paths no longer needed a delay cell.

Partial run on the fixed layout
-------------------------------

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 70 s
   PASS  electrical   19 of 19 items passed, 72 s
   PASS  slack        36 of 36 items passed, 72 s
   PASS  clocks       16 of 16 items passed, 161 s
   figures: period_ns=8.695 setup_slack_ns=0.94608 hold_slack_ns=0.12488

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Step 2
     - Step 3
   * - cells added
     - 292
     - 293
     - 292
   * - cells removed, resized, moved
     - 6, 0, 0
     - 6, 0, 0
     - 6, 0, 0
   * - nets rerouted
     - 514
     - 517
     - 520
   * - worst clock slew, typical corner
     - 198.4 ps
     - 144.5 ps
     - 122.1 ps
   * - delay cells for hold
     - 2
     - 1
     - 0
   * - port buffers
     - hwdata[3:2] missing
     - every port
     - every port
   * - setup, hold (sign-off)
     - +0.946 ns, +0.125 ns
     - +0.946 ns, +0.125 ns
     - +0.946 ns, +0.125 ns

On the layout of step 2 the project's checks passed apart from the current
density check, which reads the grid analysis of a whole sign-off run and
had none yet: the reset check on the patched RTL, the patched synthesis and
the layout, the scan shift through all eight chains (chain 3 now 548
flip-flops and chain 7 54), the stage table, the fanout report, the clock
report and the outline. The equivalence checker proved the ECO's final
netlist of commit 1819ac7 equal to the patched RTL.

The picture ``fde_eco_cells.png`` shows the new cells of the fixed layout
in green: the copied sums of the weight unit, legalized in a ring round
their crowded centre at the top of the spine, and the STATUS logic in the
south strip.
