Release 6.0: the layout
=======================

The layout was built from commit 28c4809 by ``make mbist-signoff`` (flow
about 3 minutes on 4 threads) in release 5.0's outline and pins, the
trial of record 41 that routed with no overflow. Final DEF md5
3ea122fed16e9aabae34a7238cd29118; release 5.0's final DEF, rebuilt in the
same run for the [frozen] start, kept its md5 67b5679a.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 5.0 (record 38)
     - Release 6.0
   * - Stage R, u_ring and u_weight
     - 90.1% and 89.8%
     - 7.798 ns (89.7%) and 7.833 ns (90.1%)
   * - Stages B, M, C and S
     - 55.0 to 87.9%
     - B 83.4 to 85.8%, M 84.4 to 86.0%, C 82.6 to 85.5%, S 80.7 to 87.6%
   * - Stage A, sequencer, reported
     - 4.785 ns (55.0%)
     - 5.293 ns (60.9%), the collars' 4.368 ns (50.2%)
   * - Stage K, reported
     -
     - u_ring 6.491 ns (74.7%), u_weight 8.357 ns (96.1%), lane banks 71.7
       to 76.0%
   * - Clock lead of u_ring and u_weight (0.20 to 0.35 ns)
     - 0.297 and 0.291 ns
     - 0.301 and 0.278 ns (0.261 and 0.244 ns at the tree with both chains)
   * - eq_clk insertion and skew, macro pins counted
     - 2.156 and 0.416 ns
     - 2.192 and 0.463 ns (registers alone 0.265 ns)
   * - Register copies, largest fanout
     - 236, 24
     - 232, 24
   * - Spares
     - 470 in 29 islands, 6 hclk flip-flops in 3
     - 500 in 31 islands (1.20%), 4 hclk flip-flops in 2, 139.1 um at most
   * - Scan chains
     - 526 or 527 eq_clk, 62 hclk
     - 564 or 565 eq_clk, 72 hclk
   * - Flow's timing after its ECO step (setup slow, hold fast)
     - setup +0.613, hold +0.131 ns
     - setup -0.012 ns at one endpoint, hold +0.101 ns (the sign-off reads
       +0.088 and +0.143 ns, record 43)

Stage K of u_weight is the longest stage: its capture registers and their
fanout copies also feed both streams of the weight unit, and the compare's
XOR and priority tree follow their loaded nets. It is reported, as the
specification asks, and its setup is met. The sign-off's worst setup path
is the release of the test's hold: from ``u_mbist.busy_q`` through the
held reset's tree to the asynchronous resets of the output stage, 6.37 ns
after the register's clock, +0.088 ns.

The clock leads were measured with both chains in place, u_weight's built
first (record 41), and routing moved them by +0.04 ns.

Project checks
--------------

``make mbist-checks`` on the final layout, every check passing:

.. code-block:: text

   reset check (rtl): PASS          (through a test cut by eq_rst_n and one through hresetn)
   reset check (netlist): PASS      (synthesized and final netlists)
   scan check: 8 chains, longest 565, 629 shifts ... SCAN CHECK PASS
   stage table: PASS
   fanout report: PASS
   clock report: insertion 2.192 ns, skew 0.463 ns, leads 0.301 and 0.278 ns
   outline check: PASS (build/mbist/fde_place.def)
   current check:   VDD Metal1    worst 0.1359 mA/um of 1 (13.6%)
   current check: PASS
   Floorplan check: all passed
   spare list: PASS, 500 spares in 31 islands (66 flip-flops, 310 gates, 124 ties), 1.20% of 41828 cells
   spare list probe: PASS, the check failed on spare_i00_nand2_0/A as expected
   spare list probe: PASS, the check failed on spare_i04_hflop_0 clocked from eq_clk as expected
   mbist bench (verilator): PASS
   mbist bench (simulator): PASS
   copies: 11 of 11 caught

The fault-injection bench of the RTL passed 43 tests in each simulator,
and every hand-made copy failed it:

.. list-table::
   :header-rows: 1

   * - Copy
     - Fault bench tests failed
     - Sign-off bench
   * - element 3 skipped
     - 42
     - 8 runs fail
   * - checkerboard without the address term
     - 41
     - passes
   * - lane banks up to address 511
     - 34
     - 5 runs fail
   * - no hold of the datapath
     - 42
     - 8 runs fail
   * - compare a stage early
     - 41
     - 7 runs fail
   * - highest failing bit reported
     - 4
     - passes
   * - u_weight's collar clock left shut
     - 25
     - passes
   * - 0x014 decoded as MBIST_CTRL
     - 2
     - the registers run fails
   * - MBIST_FAIL not held once VALID
     - 31
     - passes
   * - lane bus order wrong
     - 1
     - passes
   * - u_weight ahead of u_ring
     - 2
     - passes

The sign-off bench column comes from the bench as it stood before its last
trim, run on each copy (the full_scale run left out, whose 21-yield check
was then still being built).

Power of the test
-----------------

``make mbist-test-power`` ran the bench's test run (``+test=mbist_power``)
on the final netlist with its parasitics, one SELECT grouping at a time,
and estimated the power at the typical corner from its activity:

.. list-table::
   :header-rows: 1

   * - SELECT
     - Power
     - Clock
     - Sequential
     - Combinational
     - Macros
   * - 6'h3F, all six
     - 36.798 mW
     - 2.716
     - 4.805
     - 3.092
     - 26.187
   * - 6'h01, u_ring
     - 15.872 mW
     - 1.969
     - 2.996
     - 0.787
     - 10.120
   * - 6'h02, u_weight
     - 16.505 mW
     - 2.042
     - 3.200
     - 1.116
     - 10.146
   * - 6'h3C, the lane banks
     - 13.688 mW
     - 2.249
     - 3.502
     - 1.513
     - 6.425
   * - the workload (record 43)
     - 34.909 mW
     - 3.898
     - 9.039
     - 6.043
     - 15.929

The test of all six draws 5.4% more than the workload, so its static IR
drop comes to about 0.107% on each rail and its worst current density to
about 14.3% of the Metal1 limit, scaled from the workload's 0.101% and
13.6%. These are estimates: no grid analysis was run on the test's
activity.

Survivors of the sign-off's mutants
-----------------------------------

The record run's mutant draw caught 26 of 30 and 18 of 20. Its survivors
in the new logic were run on the fault-injection bench, with the mutated
netlist that the sign-off writes (``-DGATES``, ``+signoff_mutant=N``):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Fault bench
   * - 7
     - the controller's block count compared with 9 with bit 1 forced to 0
     - passes: the compare differs only at counts of 10 to 15, which the
       count, wrapping at 9, never reaches
   * - 12
     - bit 5 of u_lane1_bank_a's failing bit on the lane bus stuck at 1
     - fails (4 tests; 64 with the bit sweep)
   * - 19
     - u_weight's failing bit 15 reported as 14
     - passed the first bench; fails the test of every bit of every macro
       that the bench then gained (384 tests, one stuck cell each)
   * - 106
     - element 5 writing at its odd positions
     - fails (41 tests)

Mutants 30 (the weight unit's capture_valid_q without reset) and 102 (the
output stage's second_from_input) are release 5.0's survivors 26 and 100,
traced in record 26.
