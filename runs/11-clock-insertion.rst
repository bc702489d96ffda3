Clock insertion delay and the own checks' parasitics
====================================================

The whole sign-off run on the layout of commit b5f0216 passed every timing
check, but its path reports clocked u_ring0's SRAM at 2.668 ns at the slow
corner, while the project's clock report on the same layout read an
insertion delay of 2.088 ns at most:

.. code-block:: text

   sign-off, func, slow:  2.6680 ^ u_ring0.u_macro/A_CLK
   clock report (before): insertion delay 2.088 ns (limit 2.7), skew 0.579 ns

Cause: the clock report and the stage table extracted the routed DEF
themselves, and that extraction leaves out the clock nets, whose wires
carry non-default rules. The trunk's nets showed 16 fF where the sign-off
reads 44 fF, and a leaf net of the tap's tree 21 fF against 316 fF. Every
earlier insertion and skew figure of these checks (records 04 to 08 among
them) is too low for the same reason, and so were the stage delays.

Fix: the checks now read the flow's own SPEF of the final database, with
the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one
as the sign-off does, and fail when no SPEF is given for a routed layout.
On the same layout:

.. code-block:: text

   insertion delay 2.755 ns (limit 2.7) at u_sequencer.pass_index[1]$_DFFE_PN0P_/CLK
   skew            0.187 ns (limit 0.6), earliest 2.567 ns at u_lane1_bank_a.u_macro/A_CLK
   clock report: FAIL, insertion delay above 2.7 ns
   B  weight     7.124 ns  81.9%
   stage table: PASS

The tree of that layout was late as a whole. The four clock gates sat at
1.72 to 1.75 ns where the previous layout had them at 1.13 to 1.14 ns. The
output stage's gate drove its tree through 0.66 ns (0.33 ns before),
because the pre-tree hook had moved it to the centre of its registers. The
output stage spreads over channel A, channel B and the east column, so that
centre (1647.0, 658.6 um) lay between macro rows 3 and 2. The tree builder
then matched the tap's branches to the output stage's late registers.

The hook now puts each gate beside the register nearest the centre of its
registers, which placed the output stage's gate at (1655.3, 429.0 um).

.. list-table::
   :header-rows: 1

   * - Slow corner, routed, flow's parasitics
     - Gate at the centre
     - Gate beside the nearest register
   * - Insertion delay (ns)
     - 2.755
     - 2.184
   * - Skew (ns)
     - 0.187
     - 0.259
   * - Setup WNS after the ECO (ns)
     - +0.972
     - +0.776
   * - Stage table
     - pass, 56.4 to 85.9% (A reported)
     - pass, 64.0 to 88.2% (A reported)
