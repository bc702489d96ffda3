Release 2.0.1: testbench corrected, the grade signed off
========================================================

Release 2.0 left four checks of the 122.88 MHz grade pending (bench,
coverage, mutants and gatesim), all of them on the registers run of the
release 1.1 testbench, which hung at the grade's clocks (design review G2).
Release 2.0.1 corrects the testbench and signs the grade off on release
2.0's layout, which is unchanged.

Faults and fix
--------------

The testbench derived hclk from ``+period_ns`` by release 1.0's ratio, so
at 8.138 ns it ran hclk at 15.234 ns. Release 2.0 wrapped it in
``fast/fde_fast_tb.sv`` to put hclk back. hclk now takes its period from
``+hclk_period_ns`` (16.276 ns by default) and its start from
``+hclk_start_ns`` (3.1 ns by default), and the wrapper is gone:
``fast/fde_fast.json`` names ``fde_tb`` as the bench top.

The test_mode reset check waited for a carrier 0 chip. Under test_mode the
block takes at the first edge the chip offered in the last reset cycle,
whose carrier the chip flood chose by the cycle's parity. At the exact 2:1
pair the release always fell in an even cycle, a carrier 1 chip was taken,
and the check waited until the watchdog. ``check_after_eq_reset`` now
takes the first chip of either carrier and stops the bench if it is not of
the carrier offered. The test_mode check runs twice, with the flood
offering only carrier 1 and then only carrier 0 through the reset. After
the first reset the rest of the carrier 1 block follows, and STATUS must
show BUSY low after 191 chips from the release and high after the 192nd,
so a chip port that opens an edge late or early fails the check with its
own message. The carrier 0 chip of the second reset opens the block of the
registers run's traffic, whose output is compared as before. The count and
the second reset put the traffic 6,785 cycles later (6,790 at 8.138 ns),
and its bound of 20,000 cycles moves by as much. No other place in the
testbench waits for a chip of one carrier after a reset or relies on the
parity of the release cycle: outside test_mode the ports open at the third
edge, and the chip counted there is always a carrier 0 chip offered after
the release (eq_reset, both_resets, reset_sweep and the saturation checks).

The registers run now ends at cycle 21,367 on release 1.0's testbench
(watchdog 30,000) and at 109,135 and 109,166 on the patched one at 8.695
and 8.138 ns (watchdog 115,000). No watchdog, seed, length or data set
changed. The logs of the other 11 runs are the same, line for line, as
before (release 1.0's testbench at 8.695 ns and the patched one at
8.138 ns were compared), apart from the carrier now named in the line that
``check_after_eq_reset`` prints. The workload's activity and power are
therefore unchanged: 41.73 mW on the grade, 39.92 mW on release 1.1.

The patch
---------

``eco/status_saturation.patch`` was regenerated against the corrected
testbench. Only its testbench hunks changed. Applied at commit 363e6bd
(release 1.1) and at 65c7f1c, it gives copies that differ in one file:

.. code-block:: text

   $ diff -rq r11/src build/eco/src
   Files r11/src/tb/fde_tb.sv and build/eco/src/tb/fde_tb.sv differ

The patched ``rtl/``, ``model/`` and ``tests/`` are byte-equal to release
1.1's.

Clock pairs and hclk start times
--------------------------------

``make bench-clocks``, in the clean clone at commit 65c7f1c after ``make
signoff``, ran the 12 runs of ``design.json`` at eq_clk 8.695
and 8.138 ns with hclk at 16.276 ns, from hclk start times of 3.1 (the
default), 5.1, 9.1, 13.1 and 17.1 ns, on release 1.0's sources and on the
patched sources of releases 1.1 and 2.0. At 2:1 the old testbench passed
from 5.1 and 9.1 ns and hung from 3.1, 13.1 and 17.1 ns (runs/18). These
runs are for this record only and are not in ``design.json``.

.. code-block:: text

   bench clocks: PASS, 120 of 120 runs pass      release 1.0's sources
   bench clocks: PASS, 120 of 120 runs pass      patched sources

Probes
------

``make bench-probe``, in the same clone, writes two copies of the RTL
outside the committed sources. In the first, chip_in_valid is gated under
test_mode by a flip-flop that the first edge after the release sets, so the
chip input opens one eq_clk edge late. In the second, the input valid
register samples through the reset, so the input opens one edge early. The
registers run ran on each at both pairs and all five start times:

.. code-block:: text

   8.138  16.276   3.10  +test=registers  caught: ERROR cycle 8103: STATUS 00000000 does not show BUSY after 192 chips of carrier 1 from the release under test_mode: the chip at the first edge was not taken
   bench clocks: PASS, the probe late-chip-port was caught in 10 of 10 runs      (each source set)
   bench clocks: PASS, the probe early-chip-port was caught in 10 of 10 runs     (each source set)

The early probe fails with "STATUS 00000010 shows BUSY after 191 chips of
carrier 1 from the release under test_mode: a chip before the first edge
was taken". The script fails where a run passes or shows another first
error; it was seen to fail on the workload run under the late probe and,
without ``--probe``, on the registers run of the probe's RTL.

Review
------

One reviewer had only the interface, the plan and the diff of the
testbench with its patched copy. The findings are T1 to T8 in the design
review. The major one (T1) was that only the last chip before the release
had its carrier chosen, so a port opening one edge early could take a chip
of the other carrier unseen. The flood now offers the chosen carrier
through the whole reset, and the early probe above was added for it. The
reviewer found no check weakened and judged the moved traffic bound
justified.

Sign-off
--------

``make signoff`` ran in a clean clone at commit 65c7f1c with an empty
build folder and an empty HOME, and took 41 minutes:

.. code-block:: text

   SIGNOFF PASS fde: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS fde_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS fde_fast: 30 passed; not applicable: lock, rebuilt, levels, faults

The three final DEFs are byte-equal to those signed off before:

.. code-block:: text

   b5511279d9120b7c639c64d71867bf0e  build/flow/results/final.def   release 1.0
   7e48cce670a721edd436d06b0556bec6  build/eco/results/final.def    release 1.1
   dfe5c6c01219068a0dc1ec8ea8a2dca1  build/fast/results/final.def   release 2.0

The project's checks passed on all three layouts (reset, scan, stage table,
fanout, clock report, outline and current density), the equivalence checker
proved each final netlist equal to its RTL (``Verdict: EQUIVALENT (exit
0)``), and the probes of the proof were found different, 7 of 7, on
releases 1.0 and 2.0. The lock check is N/A in a clean clone; in the
working checkout ``--only lock`` passes for all three configurations.

.. list-table:: The grade's four checks, before and after
   :header-rows: 1

   * - Check
     - Release 2.0 (164a1a2)
     - Release 2.0.1 (65c7f1c)
   * - bench
     - 15 of 16; registers run at its watchdog (115,000 cycles)
     - 16 of 16
   * - coverage
     - not measured (the registers run fails)
     - lines 99.178% (845 of 852), branches 99.052% (418 of 422)
   * - mutants
     - not measured (the registers run fails)
     - 26 of 30 and 19 of 20 caught
   * - gatesim
     - 22 of 24; registers fails on both netlists
     - 24 of 24
   * - verdict
     - SIGNOFF OPEN, 26 passed
     - SIGNOFF PASS, 30 passed

The five surviving mutants (11, 13, 16, 27 and 98) are those of releases
1.0 and 1.1, already traced as changing nothing that the ports show. None
is new. The grade's coverage misses one branch that release 1.1's runs
reach: the AHB side's LAUNCH state seeing the eq_clk reset
(``fde_ahb_regs.sv`` line 133 in the patched copy). At the exact 2:1 pair
the reset sweep meets that state at one phase only. It stays within the
bar and is listed.

Record and release runs
-----------------------

The grade's record run on the rebuilt layout (26 minutes) wrote its 18
figures to ``runs/signoff.csv`` and left the file unchanged:

.. code-block:: text

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fde_fast: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The release run (14 minutes) passed, with frozen, DRC (the kit's extra
rules for layouts over 10,000 cells left out, as the release run does),
bench, coverage, mutants, gatesim and record among its checks:

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS fde_fast: 30 passed; not applicable: lock, rebuilt, levels, faults

CI
--

CI (``.ci/run``), which now also runs the grade's bench, passed in a clean
clone at commit 65c7f1c with an empty HOME, in 6 minutes (348 s):

.. code-block:: text

   signoff run signoff/fde_fast.toml --only lock,design,bench -j 4 --out build/signoff-fast-design
   PASS  bench        16 of 16 items passed, 18 s

Not run here: the release runs of releases 1.0 and 1.1, whose layouts are
byte-equal to those that passed them.
