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

RELEASE_RUN

CLEAN_REBUILD
