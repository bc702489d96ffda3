Fanout of every register, and the RTL comparison's queue flags
==============================================================

Two findings of the whole sign-off run of record 12 were closed at their
cause, with no RTL change: the fanout rule left the output stage and the
input writer out, and the sign-off's comparison of the final netlist with
the RTL could not pair the input writer's queue flags. The layout was built
from an empty build folder at commit a0d72e1 for the fanout change, and the
comparison was run on it at commit 967ac8d (whose layout files are the
same).

Fanout
------

The fanout report now counts every register of the block, and the flow's
register copy step and the report read one class file
(``flow/register_classes.tcl``): every register is held to 24 loads but the
synchronizer stages. On the layout of record 12, built again from an empty
folder before the change, the new report failed
(``make fanout-report``, excerpt):

.. code-block:: text

   Fanout of 3836 registers in final.def, limit 24 loads
   Held to the limit: 3826 datapath registers (every register but the synchronizer stages).
   Left out: 10 synchronizer stages, which are never copied.
   u_input_writer               193       0        113
   u_output_stage               552       0        257
   Every register above 24 loads, with its class:
      257         59  u_output_stage.flight2_bank_q$_DFF_P_ (datapath)
      139         24  u_output_stage.head_slot_q$_DFFE_PN0P_ (datapath)
      113         19  u_input_writer.input_valid_q$_DFF_PN0_ (datapath)
   fanout report: FAIL, 3 registers drive more than 24 loads

flight2_bank_q selects bank a or bank b for the 64-bit read data of both
lanes, head_slot_q is the output buffer's slot pointer and input_valid_q
enables the input writer's 64-bit write multiplexers: all three steer the
datapath. With the copy step's scope widened, the flow made 248 copies
(228 before) from 107 registers, and the report passed on the routed
layout:

.. code-block:: text

   Register copies: 107 registers over 23 loads besides the scan output, 248 copies,
       344 inverters and 107 buffers added, 1236 buffers and inverters removed
   u_input_writer               197       4         24
   u_output_stage               568      16         24
   Every register above 24 loads, with its class: none
   Largest synchronizer stage: 4 loads at u_ahb_regs.u_alive_sync.stage2_q$_DFF_PN0_
   fanout report: PASS

The flow's slack after its ECO, functional mode, before and after:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Design area (um2)
   * - before (228 copies)
     - +0.776
     - +0.123
     - 1,583,432
   * - after (248 copies)
     - +0.934
     - +0.122
     - 1,580,713

The outline check at placement still passes (53.52% of the frozen core).

The RTL comparison
------------------

The sign-off's RTL comparison names the input writer's two-dimensional flag
array queue_first by flat index (queue_first[0], queue_first[2]) and by the
nets head_first0 and head_first1, while the netlist keeps queue_first[0][0]
to queue_first[1][1]. This third attempt changes no RTL: the flags are
listed under ``[[retimed]]`` in ``signoff/fde.toml``, so that what they
feed rests on the comparison's random cycles.

First, the equivalence checker's proof of the final netlist was shown to
reach these registers. ``make equivalence-probe`` writes, for each of the
four flags and the three registers that the comparison left unproved, a
copy of the final netlist with that register's data input inverted, and
requires the equivalence checker to find it different (exit 1). All seven
were found different; the first difference each time is at an SRAM pin:

.. code-block:: text

   equivalence probe: u_input_writer.queue_first[0][0] inverted, found different   u_ring0.u_macro.A_ADDR[7]
   equivalence probe: u_input_writer.queue_first[0][1] inverted, found different   u_ring0.u_macro.A_MEN
   equivalence probe: u_input_writer.queue_first[1][0] inverted, found different   u_ring1.u_macro.A_ADDR[7]
   equivalence probe: u_input_writer.queue_first[1][1] inverted, found different   u_ring1.u_macro.A_ADDR[7]
   equivalence probe: u_input_writer.first_pending[0] inverted, found different    u_ring0.u_macro.A_ADDR[8]
   equivalence probe: u_input_writer.first_pending[1] inverted, found different    u_ring1.u_macro.A_ADDR[8]
   equivalence probe: u_sequencer.block_first inverted, found different            u_ring0.u_macro.A_ADDR[8]
   equivalence probe: PASS, 7 of 7

The unmodified final netlist is proved equivalent (``make equivalence``).
The probe fails on a register that the netlist does not hold
(``PROBE_REGISTERS=u_input_writer.no_such_register``: 0 register
instances, exit 1).

Three listings were tried with ``signoff run --only rtl``:

.. list-table::
   :header-rows: 1

   * - Listed under [[retimed]]
     - Result
   * - the four flags as the check names them
     - OPEN: first_pending[0], first_pending[1] and u_sequencer.block_first
       still read as different; 4 SRAM data inputs undecided
   * - the four flags and the netlist's names queue_first[0][0] and so on
     - error: the netlist's names match no register of the RTL
   * - the four flags, u_input_writer.first_pending and
       u_sequencer.block_first
     - PASS, 7 of 7 items, 278 of 14,017 points on random cycles
   * - the whole input writer (u_input_writer.*) and the two nets
     - PASS, 7 of 7 items, 276 of 13,975 points on random cycles

The third, the narrowest that passes, is kept. Its run:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 242 s
           note: compared only with scan_en = 0, test_mode = 0
           note: not a full proof: 278 of 14017 compare points rest on 20000 random cycles
                 (u_lane1_bank_b.u_macro/A_DIN[45], u_lane1_bank_b.u_macro/A_DIN[58],
                 u_lane1_bank_a.u_macro/A_DIN[45] and 275 more)
           note: nothing fails under the pending row fde:rtl in signoff 1.6d: remove the row if its fault is mended

The 278 points on random cycles are 4 SRAM data inputs of lane 1 and 274
registers: the input writer's queue_start entries and the sequencer's
block_start, which follow the flags, and the restructured product and
difference registers of the lanes' multipliers. The ``tool:`` row was
dropped from ``signoff/pending``, which is now empty.
