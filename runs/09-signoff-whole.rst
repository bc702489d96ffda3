Whole sign-off run on the routed layout
=======================================

The whole sign-off run (both modes, the slow, typical and fast corners) was
made on the routed layout of commit 8e4dc69, rebuilt from a clean checkout.
It passed 24 checks and failed five:

.. code-block:: text

   FAIL  structure    5 of 7 items passed, 25 s
           fail unread_input: 30 unread inputs not listed under [[allow]] what = "unread_input": hwdata[10], ...
           fail listed: 1 [[allow]] names that match no finding: unread_input hwdata[31:2]
   FAIL  crossings    5 of 6 items passed, 92 s
           fail other/eq_rst_n: eq_rst_n, hresetn: matches no crossing that an earlier entry has not taken
           note: mode shift only shifts scan chains, and was not searched
   FAIL  electrical   18 of 19 items passed, 135 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[2], scan_in[5]
   FAIL  slack        34 of 36 items passed, 139 s
           fail hold/func/fast_1p32V_m40C: -0.00729 ns (at least 0), scan_in[1] to
                u_output_stage.buffer_data_q[1][1]$_DFFE_PP_/SCD; 1 of 8241 endpoints miss
   FAIL  rtl          4 of 6 items passed, 506 s
           fail registers: 3 of 3882 registers' next states differ from the RTL:
                u_input_writer.first_pending[0], u_input_writer.first_pending[1], u_sequencer.block_first
           note: 4 registers of the RTL have no partner: u_input_writer.queue_first[0], head_first1,
                u_input_writer.queue_first[2], head_first0
   PASS  drc          3 of 3 items passed, 1632 s
   PASS  lvs          11 of 11 items passed, 578 s
   PASS  ir           2 of 2 items passed, 458 s
   SIGNOFF FAIL fde (not signed off): 24 passed; failed: rtl, structure, crossings, slack, electrical

Causes and fixes:

- structure: the allow list gave the unread AHB write data as one range
  (hwdata[31:2]), which the command does not match. The 30 bits are now
  listed singly.
- crossings: the shift mode is not searched for crossings, so the entry
  that gave the reset bypass of the shift mode matched nothing. It was
  removed. Structure and crossings then passed in a run of their own.
- electrical: the post-tree hook gave every scan input a buffer, and setup
  repair behind the tree removed two of them again (scan_in[2] and
  scan_in[5] were bare already in the tree step's database). Port buffers
  are now kept from repair.
- slack: at the fast corner the sign-off counts the scan_in[1] budget from
  u_weight_unit.b_row1_hold[58], whose clock arrives at 0.850 ns, and the
  capturing register's clock arrives at 0.997 ns. The flow times both
  corners in one session, where the reference register is chosen over both
  corners and lies later at the fast one, so it read the same path as met.
  The ECO now takes the input ports' early arrival 0.15 ns sooner while it
  repairs.
- rtl: the input writer's queue flags were a two-dimensional array of
  single bits, which the sign-off's reading of the RTL and the synthesis
  name differently (queue_first[2] against queue_first[1][0]), so four
  registers had no partner and three registers behind them could not be
  proved. The flags were made one two-bit vector per carrier, as the
  queue's start addresses already were, with no change of function. The
  check then read queue_first[1] and queue_first[3] against
  queue_first[c][i] and still left four unpaired. A second form, separate
  head and next flags, left 12 registers of the RTL and 238 of the netlist
  unpaired, queue_first_next[0] among them on both sides under the same
  name, and 2,061 registers unproved. The RTL went back to its frozen form,
  the item stands in signoff/pending as a fault of the command, and the
  equivalence checker's proof on the final netlist stands in for it.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - This run
     - After the flow fixes (electrical, slack, clocks)
   * - Setup slack (ns)
     - +0.636
     - +0.677
   * - Hold slack (ns)
     - -0.007
     - +0.124
   * - Ports without a buffer
     - 2
     - 0

Other figures of this run: 35,603 synthesized cells (33,605 without buffers
and ties, 3,608 registers), power 38.99 mW on the workload at the typical
corner, static IR drop 0.089% on VDD and 0.052% on VSS with the supplies
ideal over every TopMetal1 pin shape, line coverage 99.2% and branch
coverage 99.0%, mutants 26 of 30 and 19 of 20 caught.

DRC ran without a density check, as the command notes.
