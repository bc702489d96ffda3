Release 6.0: sign-off
=====================

Record run
----------

``make mbist-signoff`` at commit 28c4809 built the layout of record 42 and
ran the whole sign-off run of ``signoff/fde_mbist.toml``, the project's
checks, the fault-injection bench and its copies, and the equivalence
proof with its probes. Every check of the sign-off run passed but
``record``, since ``runs/signoff.csv`` had no row for fde_mbist yet:

.. code-block:: text

   PASS  lock, design, size, structure, crossings, frozen (3 of 3), placement, routing, lvs, macros,
         equiv, electrical, parasitics, slack (36 of 36), corners, drc, power, bench (16 of 16),
         clocks, constrained, exceptions, sdc, coverage, ir, rtl (7 of 7), gatesim (24 of 24),
         mutants (2 of 2), goals (6 of 6)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for fde_mbist: run once with --record, and commit it
   figures: bench_block_cycles=2833 bench_latency_cycles=2844 bench_contended_latency_cycles=5680
            bench_line_rate_block_cycles=2901 bench_line_rate_dropped_blocks=0 bench_mbist_cycles=20485
            synth_cells=36095 die_area_um2=2.0913e+06 power_mw=34.909 setup_slack_ns=0.088467
            hold_slack_ns=0.14309

The row was written by a run with ``--record`` of the checks that give
the recorded figures (size, placement, constrained, bench, power, slack,
routing, exceptions and goals) on the same layout, and committed. A first
such run without placement and constrained wrote 15 of the 19 figures and
was taken back.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 5.0
     - Release 6.0
   * - die area
     - 2,091,299 um2
     - 2,091,299 um2 (at most 2,092,000)
   * - cell area
     - 576,907 um2
     - 621,884 um2
   * - synthesized cells
     - 33,462
     - 36,095
   * - power, typical corner
     - 34.369 mW
     - 34.909 mW (at most 35.9)
   * - setup and hold slack
     - +0.612 and +0.127 ns
     - +0.088 and +0.143 ns
   * - IR drop, VDD and VSS
     - 0.102% and 0.109%
     - 0.101% and 0.101%
   * - self-test length
     -
     - 20,485 cycles (20,480 to 25,000)
   * - coverage, lines and branches
     - 99.54% and 99.27%
     - 97.05% and 97.32%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 26 of 30, 18 of 20

Coverage fell because the new logic's failure paths (the first-failing-read
record and the lane bus's priority arms) take a failing read, which only
the fault-injection bench makes. The mutants' survivors and what kills
them are in record 42.

The equivalence checker proved the final netlist equal to the RTL
(EQUIVALENT, replace mode, scan_en held at 0), and each of the 33 probes
was found different: release 5.0's 27 and the six new registers
``u_mbist.busy_q``, ``u_mbist.record_valid_q``,
``u_ring_port.bist_fail_q``, ``u_lane1_bank_b_port.bist_valid_q``,
``u_ahb_regs.cross_start_q`` and ``u_ahb_regs.pending_control_q``. Under
the load of four other sign-off runs the checker gave no answer for two
probes with test_mode free (u_input_writer.queue_first[0][0] here,
cross_clear_q[4] and [5] in an earlier run on an idle machine), and found
each different when tried again with test_mode held at 1, which the rule
``equivalence-probe`` does for this build.

Release run
-----------

``signoff run signoff/fde_mbist.toml --release`` on the same layout, at
commit 28c4809 and with the row in place by its end, took 54 minutes on 2
threads beside four other sign-off runs and ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 2344 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 2496 s
   PASS  rtl          7 of 7 items passed, 2557 s
   PASS  gatesim      24 of 24 items passed, 2692 s
   PASS  mutants      2 of 2 items passed, 3241 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fde_mbist: 31 passed; not applicable: rebuilt, levels, faults

with power 34.909 mW, setup +0.088 ns, hold +0.143 ns, IR drop 0.101%,
bench_mbist_cycles 20,485, mutants 26 of 30 and 18 of 20 and coverage
97.05% and 97.32%, the record run's figures.

Clean rebuild
-------------

``make signoff`` ran in a clean clone (``/var/cache`` on this machine)
with an empty build folder, started at commit 28c4809 on 4 threads, with
whole sign-off runs at most four at a time (release 6.0 follows releases
1.1 and 3.1 in their chain). Release 6.0's step had not begun when the
clone was brought to commit 6453237, which adds the row of
``runs/signoff.csv``, the fault bench's test of every bit and the
[[retimed]] reason's text; without the row its run would have ended on
the record check alone, as the record run did. The step then rebuilt
release 6.0's layout from the new patch. No input of the other levels
changed. It exited 0 after 169 minutes:

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Final DEF (md5)
   * - fde
     - SIGNOFF PASS, 29 checks
     - b5511279d9120b7c639c64d71867bf0e
   * - fde_eco
     - SIGNOFF PASS, 30
     - 7e48cce670a721edd436d06b0556bec6
   * - fde_fast
     - SIGNOFF PASS, 30
     - dfe5c6c01219068a0dc1ec8ea8a2dca1
   * - fde_lp
     - SIGNOFF PASS, 30
     - 6618888d0a3e24b14d5902bc484fd1ff
   * - fde_lp_eco
     - SIGNOFF PASS, 30
     - 232ea4cd992f792201855f0e6ea820e3
   * - fde_compact
     - SIGNOFF PASS, 30
     - 6f2298dd2b6c64a41d0869d1692cafda
   * - fde_compact_eco
     - SIGNOFF PASS, 30
     - 00e245bdbc2d95a4e6b01b0fef27ff8f
   * - fde_six
     - SIGNOFF PASS, 30
     - 67b5679a2b35eccf61a4508b1b6519b5
   * - fde_mbist
     - SIGNOFF PASS, 30 (record 21 of 21)
     - 3ea122fed16e9aabae34a7238cd29118

The eight earlier DEFs are byte-equal to those signed off, and release
6.0's to the record run's. Lock is N/A in a clone, which has no lock to
compare with. Every level's project checks, probes and equivalence proofs
passed, release 6.0's with its reset, scan, stage table, fanout, clock,
outline, floorplan, current and spare list checks, the fault bench (427
tests in each simulator), the eleven copies (11 of 11 caught) and the
equivalence proof with 33 of 33 probes found different.

The clone took at most 34.6 GB of disk, and the machine's used space
peaked at 101.8 GB of its 133 GB with the release run, the record run's
probes and a CI run beside it.

CI
--

``.ci/run`` passed in a clean clone with an empty HOME at commit 6453237
in 1,127 s, and, with its flows to placement in two chains side by side,
at commit a6e6c5d in 947 s, both beside the clean rebuild's runs. It adds
the build's model tests, its lock, design and bench, the fault bench in
Verilator and the simulator, and its flow to placement with the placement
checks, the early sign-off run, the equivalence of the placed netlist and
the outline and floorplan checks with their probes.
