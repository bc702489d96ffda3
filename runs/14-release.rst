Release 1.0: clean rebuild, whole sign-off, record and release runs
===================================================================

Each run below started from a clean clone of the repository with an empty
build folder, and made the layout with ``make signoff`` (flow, GDS, views,
the whole sign-off run with both modes at the slow, typical and fast
corners, the own checks, the final netlist's equivalence and its probes).

First clean rebuild, commit 967ac8d
-----------------------------------

The whole sign-off run failed on one net; every other check passed:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 312 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_lane0_bank_b_port.read_data_q[7]$_DFFE_PP_/Q 300.9 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_lane0_bank_b_port.read_data_q[7]$_DFFE_PP_/Q 300.9 fF (at most 300)
   SIGNOFF FAIL fde (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults

Diagnosis: the register drives a read data net from the lane 0 bank b port
to lane 0 and the weight unit. The flow's extraction of the final layout
gave the net 0.2539 pF nominal and the sign-off's own extraction, with the
same rules, 0.2558 pF; scaled by 1.12 and with the pins that is 298.9 fF in
the flow, under the limit, and 300.9 fF in the sign-off. The ECO repaired
nothing there.

Fix (commit ff5f703): the ECO counts a pin within 5% of its capacitance
limit as a miss and repairs capacitance with a 5% margin. It buffered or
resized 2 nets; ``signoff run --only electrical,slack`` then passed
(setup +0.946 ns, hold +0.124 ns).

Clean rebuild at commit ff5f703: the whole run
----------------------------------------------

Its final DEF and slow Liberty view are equal, byte for byte, to those
built from the same commit in the working checkout. ``make signoff``
took 33 minutes. The sign-off run:

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 16 s
   PASS  crossings    5 of 5 items passed, 64 s
   PASS  placement    3 of 3 items passed, 87 s
   PASS  antenna      1 of 1 items passed, 229 s
   PASS  coverage     3 of 3 items passed, 250 s
   PASS  routing      6 of 6 items passed, 257 s
   PASS  parasitics   3 of 3 items passed, 289 s
   PASS  electrical   19 of 19 items passed, 290 s
   PASS  slack        36 of 36 items passed, 290 s
   PASS  corners      12 of 12 items passed, 290 s
   PASS  equiv        6 of 6 items passed, 290 s
   PASS  bench        16 of 16 items passed, 406 s
   PASS  lvs          11 of 11 items passed, 407 s
   PASS  grid         7 of 7 items passed, 418 s
   PASS  clocks       16 of 16 items passed, 552 s
   PASS  constrained  19 of 19 items passed, 552 s
   PASS  sdc          21 of 21 items passed, 552 s
   PASS  exceptions   3 of 3 items passed, 552 s
   PASS  macros       11 of 11 items passed, 917 s
   PASS  power        4 of 4 items passed, 924 s
   PASS  gatesim      24 of 24 items passed, 1342 s
   PASS  ir           2 of 2 items passed, 1361 s
   PASS  rtl          7 of 7 items passed, 1380 s
   PASS  drc          3 of 3 items passed, 1388 s
   PASS  mutants      2 of 2 items passed, 1475 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fde: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clone that has no lock beside it; in
the working checkout ``signoff run --only lock`` passes with the die-area
goal from the lock. The record check compared against the figures of
record 12 and passed within its bounds.

The rtl check's notes:

.. code-block:: text

   pass registers : 3630 of 3904 registers' next states proved equal to the RTL
   pass macros : 2260 of 2264 macro inputs proved equal to the RTL
   pass random : 0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 278 of 14017 compare points rest on 20000 random cycles

The own checks and the equivalence of the final netlist, from the same
``make signoff``:

.. code-block:: text

   scan check: chain 7, 52 flip-flops: 557 bits arrived in order
   scan check: PASS
   stage table: PASS
   fanout report: PASS
   clock report (slow, func): PASS
   outline check: PASS (build/flow/fde_place.def)
   current check:   VSS Metal1    worst 0.1569 mA/um of 1 (15.7%), 0.0691 mA over 0.44 um, line 92830, grid
   current check: PASS
   equivalence netlist: 248 register copies folded into their originals
   equivalence probe: PASS, 7 of 7

The equivalence checker found the final netlist equivalent to the RTL
(exit 0; its verdict line is quoted in ``tools/README.rst``).

The reset check passed on the RTL, the synthesized netlist and the final
layout, and the clock report at the slow corner read an insertion delay of
2.127 ns and a skew of 0.330 ns, with the late derate.

Record run
----------

The sign-off command refuses ``--record`` together with ``--release``
("CI and releases compare figures with the record; write it in a run of
your own"), so the figures were recorded by a whole run of their own on
the same layout (``signoff run signoff/fde.toml --record -j 8``):
SIGNOFF PASS, 28 passed, record not applicable while it writes. Its figures
equal those of the run above; ``runs/signoff.csv`` holds them.

Release run
-----------

``signoff run signoff/fde.toml --release -j 8`` on the same layout, with
the recorded figures in place:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 136 s
   PASS  slack        36 of 36 items passed, 136 s
   PASS  drc          3 of 3 items passed, 403 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 485 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fde: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Nothing was open for the release bars. Its figures equal those of the
whole run (setup +0.946 ns, hold +0.124 ns, IR drop 0.156%, 39.86 mW, 0
DRC markers). The release run's DRC ran 590 of the deck's rules, leaving
out the kit's extra rules for a layout of over 10,000 cells; the whole run
and the record run ran all 862, and found nothing either.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of both modes and three corners
     - +0.946 ns (func, slow corner)
   * - Hold slack, worst
     - +0.124 ns (shift and func, fast corner)
   * - Clock latency (mean), skew, slew at the typical corner
     - 1.277 ns mean arrival (slow 1.980, fast 0.884), 0.182 ns, 119.2 ps
   * - Static IR drop, VDD and VSS
     - 0.112% (1.35 mV), 0.156% (1.87 mV)
   * - DRC markers, router violations
     - 0, 0
   * - Power on the workload, typical corner
     - 39.86 mW (clock 6.52 mW, SRAMs 15.62 mW)
   * - Synthesized cells, without buffers and ties, registers
     - 35,603, 33,605, 3,608
   * - Cell area, utilization of the core
     - 607,603 um2, 54.7%
   * - Die area (goal at most 2,951,086 um2)
     - 2,951,085 um2
   * - Line and branch coverage
     - 99.2%, 99.0%
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
   * - Block cycles, latency, contended latency
     - 2,823, 2,834, 5,661

Stage table of the release layout
---------------------------------

Generated by ``scripts/stage_table.tcl`` on the release layout, in
``make views`` of this rebuild (``build/views/stage_table.csv``; start and
end points left out here):

.. code-block:: text

   stage,unit,delay_ns,period_pct,limit_pct,result
   A,sequencer,5.621,64.6,,reported
   R,rings,7.503,86.3,55.0-92.0,pass
   R,lane0,6.439,74.1,55.0-92.0,pass
   R,lane1,6.109,70.3,55.0-92.0,pass
   R,weight,7.334,84.3,55.0-92.0,pass
   B,lane0,7.131,82.0,55.0-92.0,pass
   M,lane0,7.359,84.6,55.0-92.0,pass
   C,lane0,7.415,85.3,55.0-92.0,pass
   B,lane1,7.077,81.4,55.0-92.0,pass
   M,lane1,7.320,84.2,55.0-92.0,pass
   C,lane1,7.442,85.6,55.0-92.0,pass
   B,weight,7.057,81.2,55.0-92.0,pass
   M,weight,7.224,83.1,55.0-92.0,pass
   C,weight,7.037,80.9,55.0-92.0,pass

Fanout report of the release layout
-----------------------------------

Generated by ``scripts/fanout_report.tcl`` on the release layout, in
``make views`` of this rebuild (``build/views/fanout_report.txt``; the worst
ten cut to three):

.. code-block:: text

   Fanout of 3856 registers in final.def, limit 24 loads
   Loads are pins and ports, counted through buffer and inverter trees.
   Held to the limit: 3846 datapath registers (every register but the synchronizer stages).
   Left out: 10 synchronizer stages, which are never copied.

   unit                   registers  copies most loads
   u_ahb_regs                   152       0          8
   u_eq_reset_sync                2       0          2
   u_h_reset_sync                 2       0          2
   u_input_writer               197       4         24
   u_lane0                      581      60         24
   u_lane0_bank_a_port           79      10         23
   u_lane0_bank_b_port           79      10         23
   u_lane1                      583      62         24
   u_lane1_bank_a_port           79      10         23
   u_lane1_bank_b_port           79      10         23
   u_output_stage               568      16         24
   u_ring0_port                  53       4         21
   u_ring1_port                  53       4         21
   u_sequencer                   94       3         18
   u_weight_row0_port            70       5         23
   u_weight_row1_port            70       5         23
   u_weight_unit               1115      45         24

   Worst ten held to the limit:
    loads  repeaters  register
       24          3  u_input_writer.input_valid_q$_DFF_PN0_
       24          3  u_input_writer.input_valid_q$_DFF_PN0__copy3
       24          4  u_lane0.b_diff_im[10]$_DFF_P_

   Every register above 24 loads, with its class: none
   Largest synchronizer stage: 4 loads at u_ahb_regs.u_alive_sync.stage2_q$_DFF_PN0_
   PASS
