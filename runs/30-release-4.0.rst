Release 4.0: sign-off of the compact build
==========================================

Record run
----------

The record run of ``signoff/fde_compact.toml`` (``--record``) on the
layout of commit 944aeb9 wrote the release's 18 figures to
``runs/signoff.csv`` and ended:

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 116 s
   PASS  ir           2 of 2 items passed, 717 s
   PASS  mutants      2 of 2 items passed, 1262 s
   PASS  drc          3 of 3 items passed, 1320 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_block_cycles=2823 bench_latency_cycles=2834 ... die_area_um2=2.218e+06 core_area_um2=2.1672e+06 cell_area_um2=6.0181e+05 ... power_mw=34.601 period_ns=8.695 setup_slack_ns=0.7114 hold_slack_ns=0.13901
   SIGNOFF PASS fde_compact: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - goals
     - die 2,217,952 um2 (at most 2,300,000), power 34.601 mW (at most
       35.9), block cycles 2,823 (at most 2,875), latency 2,834 (at most
       3,000)
   * - frozen
     - pin_order against release 3.1's final DEF: 0 changes
   * - slack
     - setup +0.711 ns (eq_rst_n to the reset synchronizer), hold
       +0.139 ns (a spare flip-flop's Q to the next scan input, func mode
       at the fast corner)
   * - clocks
     - clock pin slew 99.5 ps at the typical corner (at most 150), port
       skew 0.059 ns at most (at most 0.5)
   * - ir
     - 0.090% on VDD and 0.080% on VSS (at most 3%)
   * - drc, lvs, routing
     - 862 KLayout rules, no marker; LVS of 86,991 instances, 41,482 nets
       and 366 ports clean; no net above Metal5
   * - bench, coverage, mutants, gatesim
     - 16 of 16; lines 99.53%, branches 99.27%; 29 of 30 and 19 of 20
       (survivors 26 and 99, as at release 3.1); 24 of 24

A whole run of the same floorplan without the spares (a trial, not
recorded) also passed every check but the record, with power 34.276 mW
and setup +0.712 ns.

Release run
-----------

The release run (``--release``) on the same layout compared the figures
with the recorded ones and ended:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fde_compact: 31 passed; not applicable: rebuilt, levels, faults

Its DRC notes that the kit's extra rules and density are not run on a
release of over 10,000 cells, as for the earlier releases.

Power before and after
----------------------

From ``scripts/power_table.py`` on release 3.1's record run and release
4.0's record run, in mW. The table now counts the spare cells as a group
of their own; before that they fell under the ports.

.. list-table::
   :header-rows: 1

   * - Unit or group
     - Release 3.1
     - Release 4.0
   * - FFT lane 0 and lane 1
     - 3.406 and 3.386
     - 3.263 and 3.237
   * - lane 0 and lane 1 bank ports
     - 0.853 and 0.802
     - 1.002 and 0.694
   * - fanout copies
     - 0.921
     - 0.982
   * - output stage
     - 0.379
     - 0.299
   * - spare cells
     -
     - 0.299
   * - every other unit
     - within 0.03 of release 3.1
     -
   * - clock, sequential, combinational, macro
     - 3.792, 9.076, 6.096, 15.619
     - 3.835, 9.192, 5.967, 15.607
   * - total
     - 34.583
     - 34.601

Checks seen to fail
-------------------

- The compact build's outline check on release 1.0's 53% outline
  (``make compact-outline-probe``) fails on its starting utilization:
  ``FAIL starting utilization 52.89% (70 +-1)``.
- The outline check on the final layout, against the cap that holds at
  placement, fails: ``FAIL placed utilization 72.67% (at most 72)``. The
  cap is for placement, and the final figure is reported.
- The spare list fails on a copy of the layout with one spare input taken
  off its tie net (``make compact-spare-list-probe``), and on hand-broken
  copies with no spares, a spare output given a load, a spare Q driving a
  gate, D tied high, RESET_B tied low, a tie cell removed, a spare clock
  moved behind a clock gate, a leaf pushed to 9 loads, an island moved
  200 um away, a share of 0.80% and a spare taken off its chain.
- The current check, given the IR results of the trial layout without
  spares beside the final layout with them, fails on 11,524 VDD and 7,513
  VSS segments that lie on no shape of the layout.
- The floorplan check fails a channel over its cap (0.60 on channel A), a
  cap that is not a fraction, a later setting of Metal4 as the top routing
  layer, a missing include, and a spine's south end closed by the settings.

Clean rebuild and CI
--------------------

``make signoff`` in a clean clone at commit 5b85538, with an empty build
folder, rebuilt all six levels and ended with exit 0 in 75 minutes 33
seconds, four whole sign-off runs at a time (release 4.0's after the
122.88 MHz grade's):

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Final DEF (md5)
   * - fde (release 1.0)
     - SIGNOFF PASS, 29 passed
     - b5511279d9120b7c639c64d71867bf0e
   * - fde_eco (release 1.1)
     - SIGNOFF PASS, 30 passed
     - 7e48cce670a721edd436d06b0556bec6
   * - fde_fast (release 2.0.1)
     - SIGNOFF PASS, 30 passed
     - dfe5c6c01219068a0dc1ec8ea8a2dca1
   * - fde_lp (release 3.0)
     - SIGNOFF PASS, 30 passed
     - 6618888d0a3e24b14d5902bc484fd1ff
   * - fde_lp_eco (release 3.1)
     - SIGNOFF PASS, 30 passed
     - 232ea4cd992f792201855f0e6ea820e3
   * - fde_compact (release 4.0)
     - SIGNOFF PASS, 30 passed
     - 6f2298dd2b6c64a41d0869d1692cafda

The five earlier DEFs are byte-equal to their tables, and release 4.0's to
the layout of the record and release runs. In a clone the lock check is
not applicable, and the record is compared. Every project check, spare
list and probe, equivalence proof and probe passed on every level, release
4.0's 13 equivalence probes included.

CI (``.ci/run``, which runs ``make ci``) passed in a clean clone with an
empty HOME at ddcdf38, in 8 minutes 44 seconds, the compact build's
placement, equivalence, early run, outline check and its probe, and
floorplan check included.
