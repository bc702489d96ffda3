Clock tree: test paths timed at the functional clock
====================================================

The first flow run with the balanced tree (insertion 2.54 ns, skew 0.51 ns
after the flow's own step, see the next record) reread the functional SDC
after the tree with scan_en and test_mode free, as the flow reads it to
cover the shift paths. Repair then started at -3.75 ns and ended at
-0.19 ns (TNS -29.5 ns), all of it on paths that exist only in test modes:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
   * - eq_rst_n through the reset bypass mux to every RESET_B (recovery, 8.695 ns max delay)
     - -3.55
   * - scan_en to u_ahb_regs.pending_select_q[1] SCE (eq_clk to hclk bound)
     - -2.08
   * - scan_en to u_output_clock_gate.u_gate SCE (gating check)
     - -1.68

Behind the tree the input budgets count from the mean register arrival
(2.1 ns), while the reset bypass has a maximum delay that ignores the
capture latency and the clock gates sit at the top of the tree (0.85 ns).
None of these paths is timed at 115 MHz by the sign-off: the functional mode
holds scan_en and test_mode at 0, and the shift mode runs at 25 MHz.

From the tree on, every hook that times the layout (flow/modes.tcl) reads
the functional SDC as the sign-off does, without FDE_TEST_FREE, and the
shift SDC as a second mode with scenes of its own at both corners. Repair
then covers setup and hold of both modes.

.. list-table::
   :header-rows: 1

   * - After repair behind the tree
     - Before
     - After
   * - Setup WNS, slow (ns)
     - -0.19 (test paths)
     - +0.68
   * - Hold WNS, fast (ns)
     - +0.10
     - +0.10
   * - Shift hold WNS, fast (ns)
     - not timed
     - +0.10

Note that the constraints owner may want the same split for placement:
scan_en and the reset bypass still take repair effort there.
