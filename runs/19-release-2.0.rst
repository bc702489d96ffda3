Release 2.0: clean rebuild, whole sign-off, record and release runs
===================================================================

``make signoff`` ran in a clean clone of the repository at commit 164a1a2,
with an empty build folder. It built release 1.0 (flow, GDS, views) and
then, side by side, signed off release 1.0, ran ``make eco-signoff`` for
release 1.1 and ``make fast-signoff`` for release 2.0 (the grade's flow,
its views, the whole run of ``signoff/fde_fast.toml`` in both modes at
three corners, the project's checks on its layout and the equivalence
proof against the patched RTL with its probes). ``make signoff`` took
34 minutes. The grade's record run (``--record``) and release run
(``--release``) followed on the same layout.

A first clean clone at commit 605c2c3 had built the same three layouts and
run the same sign-off runs, with the same verdicts and the same grade's
release run. Its ``make signoff`` ended with exit 2: in a
clean build ``make fast`` went straight to the GDS and wrote no placed DEF,
so the grade's outline check found none (``FAIL: no layout
build/fast/fde_place.def``). Commit 164a1a2 has ``make fast`` write it, as
``make signoff`` does for release 1.0.

Layouts rebuilt
---------------

.. image:: fde_fast_final.png
   :width: 480
   :alt: Routed layout of the 122.88 MHz grade

The grade's routed layout (``build/fast/fde_final.png``), with release
1.0's macro places, pins and outline.


.. code-block:: text

   b5511279d9120b7c639c64d71867bf0e  build/flow/results/final.def   release 1.0, as signed off at ff5f703
   7e48cce670a721edd436d06b0556bec6  build/eco/results/final.def    release 1.1, as signed off at 363e6bd
   dfe5c6c01219068a0dc1ec8ea8a2dca1  build/fast/results/final.def   release 2.0

The three final DEFs are the same in both clean clones and in the working
checkout at commit 9724cc8, where the grade's figures were recorded.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS fde: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS fde_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF OPEN fde_fast (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, rebuilt, levels, faults

Releases 1.0 and 1.1 are signed off again, each with its checks, its
equivalence proof (and release 1.0's probes) passing. Release 2.0 is not
signed off. Its four open checks are on the pending list and all repeat
the testbench's registers run, which hangs at the grade's clocks (design
review G2, ``runs/18-grade-first-layout.rst``):

.. code-block:: text

   OPEN  bench        15 of 16 items passed
           fail run/test=registers: BENCH FAIL: watchdog: the run did not finish within 115000 eq_clk cycles
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
           error run: with no mutant on, run test=registers of fde_fast_tb does not pass on the RTL as Yosys reads it
   OPEN  gatesim      22 of 24 items passed
           fail synth/test=registers: fails from seed1, seed2, seed3, ones
           fail final/test=registers: fails from seed1, seed2, seed3, ones

Every other check of the grade passed:

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  record       20 of 20 items passed

The lock check is N/A in a clean clone, which has no lock to compare; in
the working checkout it passes for all three configurations.

The grade's checks and equivalence
----------------------------------

.. code-block:: text

   reset check (rtl): PASS            reset check (netlist): PASS (synthesis and layout)
   scan check: 8 chains, longest 545, 609 shifts ... SCAN CHECK PASS
   stage table: PASS                  fanout report: PASS
     insertion delay 2.277 ns (limit 2.7)
     skew            0.274 ns (limit 0.6), earliest 2.003 ns at u_lane0_bank_a.u_macro/A_CLK
   outline check: PASS                current check: PASS (worst 18.2% of the Metal1 limit)
   Verdict: EQUIVALENT (exit 0)       equivalence probe: PASS, 7 of 7

Stage table of the grade's final layout (``build/fast/views/stage_table.csv``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Lanes
     - Weight unit
     - Limit
   * - A (reported)
     - 5.020 ns, 61.7%
     -
     -
   * - R
     - 6.137 ns, 75.4%; 6.109 ns, 75.1%; rings 7.287 ns, 89.5%
     - 7.326 ns, 90.0%
     - 55 to 92%
   * - B
     - 6.710 ns, 82.4%; 6.736 ns, 82.8%
     - 6.651 ns, 81.7%
     - 55 to 92%
   * - M
     - 6.708 ns, 82.4%; 6.845 ns, 84.1%
     - 6.767 ns, 83.2%
     - 55 to 92%
   * - C
     - 6.932 ns, 85.2%; 6.919 ns, 85.0%
     - 6.817 ns, 83.8%
     - 55 to 92%

Record and release runs
-----------------------

The record run of the grade on the rebuilt layout (23 minutes) wrote its 18
figures to ``runs/signoff.csv`` and left the file unchanged, so the
figures recorded from the working checkout stand:

.. code-block:: text

   SIGNOFF OPEN fde_fast (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, rebuilt, levels, faults, record
   N/A   record       18 figures were written to runs/signoff.csv, not compared

The release run (13 minutes) ended as it must while anything is pending,
with frozen, DRC (the kit's extra rules for layouts over 10,000 cells left
out, as the release run does) and record passing:

.. code-block:: text

   SIGNOFF FAIL fde_fast (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: lock, rebuilt, levels, faults

CI (``.ci/run``) passed in a clean clone at commit 164a1a2 with an empty
HOME, in 5 minutes.

Not run here: the release runs of releases 1.0 and 1.1, whose layouts are
byte-equal to those that passed them.
