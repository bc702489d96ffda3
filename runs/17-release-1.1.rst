Release 1.1: clean rebuild, whole sign-off, record and release runs
===================================================================

Every run below used one clean clone of the repository at commit 363e6bd,
with an empty build folder. ``make signoff`` built release 1.0 (flow, GDS,
views) and then, side by side, signed off release 1.0 (``signoff/fde.toml``,
the project's checks, the equivalence proof and its probes) and ran ``make
eco-signoff`` for release 1.1 (the ECO, its views, the whole run of
``signoff/fde_eco.toml`` in both modes at three corners, the project's
checks on the ECO layout and the equivalence proof against the patched
RTL). ``make signoff`` took 50 minutes, most of it in the two runs' DRC and
mutants. Once the ECO's views stood, a second whole run of
``signoff/fde_eco.toml`` with ``--record`` ran beside it (36 minutes), and
the release run (``--release``) followed on the same layout.

Release 1.0 rebuilt
-------------------

The final DEF of release 1.0 equals, byte for byte, the one that release
1.0 was signed off on (``runs/14-release.rst``):

.. code-block:: text

   b5511279d9120b7c639c64d71867bf0e  build/flow/results/final.def   (clean clone at 363e6bd)
   b5511279d9120b7c639c64d71867bf0e  build/flow/results/final.def   (release 1.0, ff5f703)

Its whole run ended ``SIGNOFF PASS fde: 29 passed; not applicable: lock,
frozen, rebuilt, levels, faults``, with the record passing (20 of 20), and
its checks, its equivalence proof and the seven probes passed as for
release 1.0.

The ECO
-------

``make eco`` took about two minutes from the release 1.0 database:

.. code-block:: text

   ECO: 97951 fillers taken out
   ECO: 6 registers added
   ECO: 282 gates added
   ECO: 6 gates removed: u_ahb_regs.u_eq_regs._534_ ... _535_
   ECO: stitched u_ahb_regs.cross_clear_q\[2\]$_DFFE_PP_ ahead of u_ahb_regs.pending_select_q\[1\]$_DFFE_PP_; ...
   ECO: 292 cells legalized, largest step 69.273 um
   ECO: 97575 fillers put back, 376 covered by new cells, 320 fillers added in the gaps
   ECO: 461 nets to route again
   ECO: 0 setup, hold, slew, capacitance and fanout misses
   ECO: 0 delay cells for hold

Detailed routing ended with no violation and no antenna fault, and the
repair, timed on the sign-off's extraction of the routed DEF, found
nothing to mend. The ECO layout's final DEF and its views equal those built
in the working checkout from the same content.

Whole run of release 1.1 in make signoff
----------------------------------------

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 293 s
   PASS  equiv        6 of 6 items passed, 392 s
   PASS  electrical   19 of 19 items passed, 444 s
   PASS  slack        36 of 36 items passed, 450 s
   PASS  bench        16 of 16 items passed, 473 s
   PASS  coverage     3 of 3 items passed, 508 s
   PASS  clocks       16 of 16 items passed, 599 s
   PASS  lvs          11 of 11 items passed, 726 s
   PASS  ir           2 of 2 items passed, 1309 s
   PASS  drc          3 of 3 items passed, 2093 s
   PASS  rtl          7 of 7 items passed, 2114 s
   PASS  mutants      2 of 2 items passed, 2177 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fde_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Lock is not applicable because the clone has no lock beside it; ``signoff
run signoff/fde_eco.toml --only lock`` passes in the working checkout. The
frozen items and the goals:

.. code-block:: text

   frozen pins | 0 changes
   frozen pin_order | 0 changes
   frozen outline | 0 changes
   frozen placement | 0 changes
   frozen clock_tree | 0 changes
   frozen listed | 0 frozen.except names that match no change
   goals cells_added | 292 (at most 294)
   goals cells_moved | 0 (at most 0)

The project's checks on the ECO layout (``make eco-checks``):

.. code-block:: text

   reset check (rtl): PASS          (the patched RTL)
   reset check (netlist): PASS      (the patched synthesis, then the ECO layout)
   scan check: chain 3: 548 flip-flops, u_sequencer.cycle_count[5]$_DFFE_PN0P_ to u_weight_unit.capture_valid_q$_DFF_PN0__copy6
   scan check: chain 7: 54 flip-flops, u_h_reset_sync.stage1_q$_DFF_PN0_ to u_ahb_regs.u_ack_sync.stage2_q$_DFF_PN0_
   scan check: PASS                 (all eight chains, 543 to 548 flip-flops on eq_clk)
   stage table: PASS
   fanout report: PASS
     insertion delay 2.152 ns (limit 2.7) at u_lane0_bank_b_port.read_data_q[58]$_DFFE_PP_/CLK
     skew            0.272 ns (limit 0.6), earliest 1.880 ns at u_weight_row0.u_macro/A_CLK
   clock report (slow, func): PASS
   outline check: PASS (build/flow/fde_place.def)
   current check:   VSS Metal1    worst 0.1570 mA/um of 1 (15.7%)
   current check: PASS

The equivalence checker proved the ECO's final netlist equal to the
patched RTL, with the 248 register copies folded (``make
eco-equivalence``). The clock report and the stage table read the ECO's
final SPEF, which is the sign-off's extraction, so their figures are not
comparable one for one with release 1.0's, which read the flow's.

Record and release runs
-----------------------

The record run ended ``SIGNOFF PASS fde_eco: 29 passed; not applicable:
lock, rebuilt, levels, faults, record`` and wrote the same 18 figures that
``runs/signoff.csv`` already held for fde_eco, so the file did not change.
The release run:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 257 s
   PASS  slack        36 of 36 items passed, 412 s
   PASS  drc          3 of 3 items passed, 699 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  clocks       16 of 16 items passed, 851 s
   PASS  rtl          7 of 7 items passed, 1039 s
   PASS  mutants      2 of 2 items passed, 1095 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fde_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

It took 18 minutes, and its DRC ran 590 rules.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0
   * - Cells added, removed, resized, moved
     - 292, 6, 0, 0
     -
   * - Nets rerouted
     - 520
     -
   * - Setup, hold (worst of both modes and three corners)
     - +0.946 ns, +0.125 ns
     - +0.946 ns, +0.124 ns
   * - Clock pin slew, typical corner
     - 122.1 ps
     - 119.2 ps
   * - Sign-off clock skew, eq_clk mean arrival, slow corner
     - 0.184 ns, 1.979 ns
     - 0.182 ns
   * - Power on the workload, typical corner
     - 39.92 mW
     - 39.86 mW
   * - IR drop, VDD and VSS
     - 0.1125%, 0.156%
     - 0.112%, 0.156%
   * - Cell area
     - 610,567 um2
     - 607,603 um2
   * - Synthesized cells without buffers and ties
     - 33,651
     - 33,605
   * - DRC, LVS
     - 0 markers (862 rules), clean
     - 0 markers, clean

Not checked
-----------

- The release run's DRC leaves out the kit's extra rules for layouts over
  10,000 cells, as for release 1.0. The whole run and the record run ran
  all 862 rules, and both were clean.
- No drawn mutant of the default draw falls in the new logic. The
  testbench's own checks and hand-made RTL copies stand for it (release
  notes, weaknesses of release 1.1).
