Release 5.0: sign-off of the six-macro derivative
=================================================

Record run
----------

The record run of ``signoff/fde_six.toml`` (``--record``) on the layout of
commit 8c4b32d (final DEF 67b5679a2b35eccf61a4508b1b6519b5) wrote the
release's 18 figures to ``runs/signoff.csv`` and ended:

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 131 s
   PASS  equiv        6 of 6 items passed, 1119 s
   PASS  rtl          7 of 7 items passed, 1846 s
   PASS  mutants      2 of 2 items passed, 1912 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_block_cycles=2833 bench_latency_cycles=2844 bench_contended_latency_cycles=5680 bench_line_rate_block_cycles=2901 ... die_area_um2=2.0913e+06 ... power_mw=34.369 period_ns=8.695 setup_slack_ns=0.61179 hold_slack_ns=0.12662
   SIGNOFF PASS fde_six: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - goals
     - die 2,091,299 um2 (at most 2,150,000), power 34.369 mW (at most
       35.9), block cycles 2,833 (at most 2,875), latency 2,844 (at most
       3,000)
   * - frozen
     - pin_order against release 4.1's final DEF: 0 changes
   * - slack
     - setup +0.612 ns, hold +0.127 ns, every mode and corner
   * - clocks
     - clock pin slew 99.7 ps at the typical corner (at most 150), port
       skew 0.161 ns at most (at most 0.5)
   * - ir
     - 0.102% on VDD and 0.109% on VSS (at most 3%)
   * - drc, lvs, routing, antenna
     - 862 KLayout rules, no marker; LVS clean with both macro types at
       their edges; no net above Metal5; no antenna violation
   * - bench, coverage, mutants, gatesim
     - 16 of 16; lines 99.54%, branches 99.27%; 29 of 30 and 19 of 20
       (survivors 26 and 100); 24 of 24
   * - equiv, rtl
     - pass, with the weight memory's capture registers under
       [[retimed]] (below)

Release run
-----------

The release run (``--release``) on the same layout compared the figures
with the recorded ones and ended:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fde_six: 31 passed; not applicable: rebuilt, levels, faults

Its DRC notes that the kit's extra rules and density are not run on a
release of over 10,000 cells, as for the earlier releases. Its first
attempt, started beside the first clean rebuild below, stopped
when the disk filled (``OSError: [Errno 28] No space left on device``)
after 13 checks had passed and 10 could not run; the build folders of
release 4.1's earlier clean rebuild and of the trials were removed, and
the run was started again on the same layout.

Two settings the derivative needed
----------------------------------

The [frozen] start is release 4.1's final DEF, which holds the 512x64
macros that the derivative no longer places. Without their views the
frozen check could not read it (``unknown library cell referenced
(RM_IHPSG13_1P_512x64_c2_bm_bist)``), so the configuration lists that
macro too; the macros check notes that it is not placed at this level.

The first whole run failed the RTL comparison on its random runs alone:

.. code-block:: text

   FAIL  rtl          6 of 7 items passed, 1712 s
           fail random: 386 differences from the RTL in 64 random runs of 20000 cycles:
           u_weight_unit.u_multiplier0.u_imag.b_row0[10] in cycle 0, ... and 381 more

Every register's next state was proved equal in the same check. Trials on
copies of the repository, each with its own build, each judged by
``--only rtl``:

.. list-table::
   :header-rows: 1

   * - Trial
     - rtl
   * - the capture registers' copies fed through a buffer, at the pins
     - fail, 385 differences
   * - the copies among their loads in channel A (release 4.0's way)
     - fail, 386 differences
   * - the weight trees' registers listed under [[retimed]]
     - fail, 118 differences in the trees' sums
   * - no copies of the capture registers (the fanout limit broken)
     - pass
   * - the final layout, ``u_weight_port.read_data_q*`` under [[retimed]]
     - pass

The comparison's random runs therefore start the fanout copies of these
capture registers apart from their originals. The configuration lists the
registers under [[retimed]] with that reason. Behind it stand the
equivalence checker's proof of the final netlist, in which every copy is
folded into its original after a check that it has its original's cell,
data, clock and reset, and the probes on read_data_q[0] and [63], both of
which have copies.

Equivalence and probes
----------------------

``make six-equivalence`` on the final layout: the equivalence checker
proves the netlist equal to the derivative's RTL (236 register copies
folded), and each of 27 probes is found different: release 3.1's 13, the 6
forward saturation registers, which the derivative builds as ordinary
registers, and 8 on its new registers (u_weight_unit.held_row_q,
u_input_writer.ring_write_address[9], both ports' read_issued_q and the
first and last capture bits of u_ring_port and u_weight_port).

Testbench
---------

The patch's testbench hunks change the ID, the weight port's rate (three
cycles a weight, 1,536 cycles a table), the hold limits outside any
weighting pass and the wait of the other carrier's weight to the pass's
end; no other check is removed or loosened. The new phases, inside the
twelve runs (19.9 s of Verilator in all):

- weight_in_ready low through both carriers' weighting passes, the held
  weights released at exactly the pass's last cycle + 3, or + 2 when row 0
  was written before the pass, and every pass exactly 517 cycles from its
  first read (run weight_race);
- the W start swept across a two-word write of its own carrier, W starting
  0 to 2 cycles late and never on a half-written weight; an own-carrier
  weight taken in the cycle before the first read is held through the pass
  and used from the next block, checked in the output chips of both blocks
  against the model (weight_race);
- every table of 512 taken exactly 3 cycles apart, in 1,536 cycles (31
  loads in the twelve runs);
- eq_rst_n at the transfer, before the row 0 write and between the two
  writes (both_resets, seeds 3 and 5), and while row 1 waits through a pass
  (eq_reset), each followed by the reload and one bit-exact block of each
  carrier;
- F1 yielding to both carriers: BLOCK_CYCLES exactly 2,815 plus the chips
  of both carriers in F1 (18 at line rate, 2,833; 20 in the burst block,
  2,835), the first block after a reset counting only the writes in steps
  that read the ring, and latency exactly BLOCK_CYCLES + 11 (full_scale);
- the ID 32'h4644_4550.

Each hand-made copy of the RTL fails a run, in Verilator and in the
simulator:

.. list-table::
   :header-rows: 1

   * - Copy
     - Fails
   * - the row 1 word never written
     - all 12 runs
   * - W free to start between the two words
     - weight_race (a race block's output, and the pass timing)
   * - the carrier bit dropped from the ring read address
     - all 12
   * - F1 yielding to its own carrier's writes only
     - all 12
   * - row 0 and row 1 swapped in the weight unit
     - all 12
   * - one ID bit wrong
     - the six runs that read the ID

The sign-off's mutant draw put two mutants in the derivative's new logic.
Mutant 99 (F1 stalling also in the steps that read no ring word) survived
the first bench and is caught by the first-block check of full_scale.
Mutant 11 (A_REN of u_weight held high in write cycles) is set aside by the
check's own rule; the weight memory is written only outside the weighting
passes and its read data are used only inside them, so the extra read
cannot reach a port. The survivors are 26 and 100, the same changes as
release 4.1's survivors 26 and 99 (the weight unit's capture_valid_q never
reset, and the output stage's second slot loaded in every cycle), traced
in ``runs/26-testbench-survivors.rst``; the derivative changes neither
register's logic.
A copy of the bench that writes the trial weight one transfer early fails
weight_race; a copy that drops one trial's write passed, because another
trial carried the same write, and the duplicate was removed.

The trials of the other carrier's weight (blocks 1 to 3 and 7 of
weight_race) check timing only: they rewrite a bin with its own value, so a
lost or misplaced weight of the other carrier shows only in its release
cycle and in the race blocks' data (design review N7).

Power by unit
-------------

From ``scripts/power_table.py`` on release 4.1's record run (in the clean
rebuild at b99970e) and release 5.0's, in mW:

.. list-table::
   :header-rows: 1

   * - Unit or group
     - Release 4.1
     - Release 5.0
   * - ring memories
     - 0.982
     - 1.172
   * - weight memories
     - 1.572
     - 1.894
   * - ring and weight bank ports
     - 0.246
     - 0.294
   * - weight unit and multipliers
     - 2.600
     - 2.382
   * - lane banks
     - 13.058
     - 12.864
   * - clock tree
     - 3.837
     - 3.712
   * - clock, sequential, combinational, macro
     - 3.837, 9.194, 5.969, 15.607
     - 3.712, 9.036, 5.692, 15.928
   * - total
     - 34.607
     - 34.369

The two 1024x64 memories take 0.512 mW more than the four 512x64 ones, and
the 177 registers that the derivative drops, the shorter clock tree and the
slightly longer blocks (2,833 cycles against 2,823, so fewer accesses in
the workload's time) give back more than that.

Pins and clock arrivals
-----------------------

The pin groups of the final DEF, at release 4.1's edges and in its order
(the frozen check's pin_order):

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Edge and span (um)
   * - chip input
     - 50
     - west, y 360.36 to 401.52 (channel B)
   * - chip output
     - 67
     - east, y 576.24 to 631.68 (channel A)
   * - weight input
     - 139
     - south, x 823.68 to 956.16, under the spine's foot
   * - AHB slave, hclk and hresetn
     - 88
     - south, x 1,696.32 to 1,779.84
   * - test and scan
     - 18
     - south, x 236.16 to 252.48
   * - eq_clk and eq_rst_n
     - 2
     - south, x 19.92 and 24.72 (southwest corner)

The sign-off's mean clock arrival at the port registers, which the modem
top's tree balances against, is 1.882 ns at the slow corner, 1.216 ns at
the typical and 0.837 ns at the fast one for eq_clk, and 0.506, 0.311 and
0.204 ns for hclk (release 4.1: 2.081 and 0.892 ns for eq_clk at the slow
and fast corners, with a longer trunk). The port registers' skew is at most
0.161 ns.

Clean rebuild and CI
--------------------

``make signoff`` in a clean clone at 82abd9d stopped when the disk filled,
with the release run beside it. It was started again in a new clean clone
at 3bc2b98 with an empty build folder, and exited 0 in 92 minutes. Every
level ended SIGNOFF PASS (fde 29 checks, the others 30; lock is N/A in a
clone), every project check, probe, equivalence proof and probe passed
(release 5.0: 27 of 27, its outline, floorplan, clock lead and spare list
checks with their probes), and the eight final DEFs are:

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF (md5)
   * - fde
     - b5511279d9120b7c639c64d71867bf0e
   * - fde_eco
     - 7e48cce670a721edd436d06b0556bec6
   * - fde_fast
     - dfe5c6c01219068a0dc1ec8ea8a2dca1
   * - fde_lp
     - 6618888d0a3e24b14d5902bc484fd1ff
   * - fde_lp_eco
     - 232ea4cd992f792201855f0e6ea820e3
   * - fde_compact
     - 6f2298dd2b6c64a41d0869d1692cafda
   * - fde_compact_eco
     - 00e245bdbc2d95a4e6b01b0fef27ff8f
   * - fde_six
     - 67b5679a2b35eccf61a4508b1b6519b5

The first seven are byte-equal to the signed-off layouts of releases 1.0 to
4.1, and the last to release 5.0's record run. Four whole runs went at once
at most; release 5.0 follows release 1.0 in its chain.

CI (``.ci/run``) passed in a clean clone with an empty HOME at d7d960d in
13 minutes 22 seconds, with the derivative's bench, flow to placement,
equivalence, early run and outline and floorplan probes. The later commits
change the derivative's bench, the documents and the sign-off
configuration's [[retimed]] entry; the record, release and clean runs above
ran them.
