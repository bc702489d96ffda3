Release 3.1: record and release runs, clean rebuild of all five levels
======================================================================

The ECO layout of record 25 was built in the working checkout from the
code of commit fd00170 (``make lp-eco``). Its final DEF, md5
232ea4cd992f792201855f0e6ea820e3, came out the same from two builds. Once
the release's patch carried its testbench (commit 8a20851), a whole
sign-off run with ``--record`` on that layout ended SIGNOFF PASS in 26
minutes and wrote the figures under fde_lp_eco in ``runs/signoff.csv``
(commit e21029f):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 105 s
   PASS  bench        16 of 16 items passed, 143 s
   PASS  gatesim      24 of 24 items passed, 1201 s
   PASS  mutants      2 of 2 items passed, 1353 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_block_cycles=2823 bench_latency_cycles=2834 bench_contended_latency_cycles=5661
     bench_line_rate_block_cycles=2894 bench_line_rate_dropped_blocks=0 synth_cells=34138
     power_mw=34.583 setup_slack_ns=0.51148 hold_slack_ns=0.14372
   SIGNOFF PASS fde_lp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its release run (``--release``, 16 minutes) on the same layout compared
every figure with that row and passed:

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS fde_lp_eco: 31 passed; not applicable: rebuilt, levels, faults

Mutants: 29 of 30 and 19 of 20 caught. The two drawn in the new logic were
caught, and the survivors are 26 and 99, traced in record 26. Coverage:
lines 99.53%, branches 99.27%. The bench's runs took 11.8 s of simulation
(7.4 s before the release's phases).

``signoff lock`` and ``--only lock`` pass for fde, fde_eco, fde_fast, fde_lp
and fde_lp_eco in the working checkout.

Clean rebuild
-------------

A first ``make signoff`` in a clean clone at commit 778672c, with the
release run above going on beside it, rebuilt the five layouts with the
five final DEFs below. Four levels ended SIGNOFF PASS with their checks and
proofs, and release 3.1's checks, proofs and probes passed, but its
sign-off run was killed for memory while its DRC ran: six whole runs at
once, each of whose main processes held about 4.5 GB, filled the machine's
47 GB. ``make signoff`` now runs release 3.1 after release 1.1 (commit
9239f04), so that no more than four whole runs go at once, as before.

A second ``make signoff`` in a clean clone at commit 9239f04, with nothing
beside it, ended with exit 0 in 67 minutes. Every level ended SIGNOFF
PASS, with the record compared, and every project check, equivalence proof
and probe passed:

.. code-block:: text

   SIGNOFF PASS fde: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS fde_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS fde_fast: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS fde_lp: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS fde_lp_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The final DEFs of both clean rebuilds equal, byte for byte, those signed
off:

.. code-block:: text

   b5511279d9120b7c639c64d71867bf0e  build/flow/results/final.def     release 1.0
   7e48cce670a721edd436d06b0556bec6  build/eco/results/final.def      release 1.1
   dfe5c6c01219068a0dc1ec8ea8a2dca1  build/fast/results/final.def     release 2.0
   6618888d0a3e24b14d5902bc484fd1ff  build/lp/results/final.def       release 3.0
   232ea4cd992f792201855f0e6ea820e3  build/lp_eco/results/final.def   release 3.1

Release 3.1's synthesis, ECO, GDS and views took about three minutes of
the 67, and its whole sign-off run 24 minutes (its DRC ended at 1,432 s).

Project checks and proofs
-------------------------

On the layout of the clean rebuild (``make lp-eco-checks``, ``make
lp-eco-equivalence``, ``make lp-eco-rtl-equivalence-probe``, run by ``make
lp-eco-signoff``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset, RTL, synthesized and final netlists
     - pass
   * - scan shift, 8 chains (538 or 539, and 56 flip-flops)
     - pass, every bit in order
   * - stage table
     - 67.8 to 86.0% of the period, stage A 62.6% (reported); stage S
       91.2% from the lanes to the pulse registers, 19.0% on to the sticky
       bits (reported)
   * - fanout report
     - at most 24 loads, 205 copies; largest synchronizer stage 7 loads
   * - clock report, slow corner
     - insertion 2.547 ns, skew 0.219 ns
   * - outline check
     - pass
   * - current density
     - worst 13.5% of the Metal1 limit (VSS)
   * - final netlist against the release's RTL
     - equivalent (exit 0), 13 of 13 probes found different
   * - release 3.1's RTL against release 3.0's, hrdata aside
     - equivalent (exit 0) in 3 s; the probe whose lanes let a difference
       wrap is found different (exit 1)

Power before and after
----------------------

From ``scripts/power_table.py`` on release 3.0's record run and release
3.1's sign-off run, in mW:

.. list-table::
   :header-rows: 1

   * - Unit or group
     - Release 3.0
     - Release 3.1
   * - FFT lane 0
     - 3.188
     - 3.406
   * - FFT lane 1
     - 3.171
     - 3.386
   * - every other unit
     - within 0.02 of release 3.0
     -
   * - clock, sequential, combinational, macro
     - 3.780, 8.946, 5.751, 15.619
     - 3.792, 9.076, 6.096, 15.619
   * - total
     - 34.096
     - 34.583

The lanes' rebuilt sums switch in every pass, the forward ones included,
which is most of the 0.49 mW that the release adds.

Checks seen to fail
-------------------

The project's new checks were each run once on a bad input:

- The stage table's stage S, judged against the grade's constraints
  (8.138 ns) on release 3.1's layout, fails: ``S lanes 7.934 ns 97.5%``
  and ``stage table: FAIL, 1 stages outside 55 to 92% of 8.138 ns``.
- The RTL proof's port cut, asked to cut hready, an input, stops:
  ``rtl equivalence: FAIL, hready is still in ...``.
- Without the cut, the checker refuses the generic gates (exit 3,
  ``candidate-undriven-net``), which the proof counts as a failure.
- The RTL proof's probe, with a wrapping difference, is found different
  (exit 1), and the final netlist's 13 probes each are.
- The bench's guards stop on a case whose flags disagree with the plan
  of its phase, on a missing case file, on a STATUS access that meets a
  pass of the block under test, and on weights that come after the block
  is ready.

Each new check of the release's testbench was seen to fail on a hand-made
copy of the release's RTL, all twelve runs each:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Copy of the RTL
     - Caught by
   * - flag from one lane only
     - full_scale (inverse_sum), weight_race, line_rate_despreader
   * - real part only
     - full_scale, weight_race, line_rate_despreader
   * - forward passes watched too
     - weight_race (inverse_halving): STATUS 00000040, expected 0
   * - flag for the wrong carrier
     - full_scale, weight_race, line_rate_despreader, ahb_reset (E2)
   * - rounding offset left out
     - full_scale, weight_race
   * - halved sum checked before halving
     - full_scale, line_rate_despreader
   * - sum of a non-halving pass not checked
     - full_scale, line_rate_despreader, ahb_reset, registers
   * - ID left at 32'h4644_4501
     - registers, eq_reset, ahb_reset, both_resets (both), reset_sweep
   * - difference of a halving pass not checked
     - weight_race
   * - a sum of 32,767 flagged
     - full_scale, weight_race, line_rate_despreader, registers
   * - weighting pulse sets the inverse flag
     - weight_race: STATUS 00000044
   * - clear bits swapped
     - full_scale, ahb_reset
   * - flag cleared by the SATURATED bits
     - ahb_reset
   * - flag never cleared
     - full_scale, weight_race, line_rate_despreader, ahb_reset
   * - hresetn clears the flags
     - ahb_reset
   * - eq_rst_n leaves the flags
     - ahb_reset, registers
   * - flag set 400 cycles late
     - line_rate_despreader (the I7 case) alone
