Testbench: the surviving mutants of every level
===============================================

The sign-off's mutant check left five survivors at releases 1.0, 1.1 and
2.0 (11, 13, 16, 27 and 98 in their draw) and three at release 3.0 (13,
26 and 99, the same changes as 13, 27 and 98). Each was traced again from
the interface and the plan, with scratch probes that compare the ports of
the original and the mutant on the same stimulus: 16 random runs of about
400,000 cycles each on release 1.0's and release 3.0's RTL, with random
eq_clk resets (52 and 59 in two of them). The design and the draw were not
changed.

Mutant 11: caught
-----------------

Mutant 11 loads the AHB read data register in every eq_clk cycle instead
of the cycle in which the crossing acts on the read. The earlier trace was
right that the read still returns a value the register held during the
access, but that value comes from after the crossing has acted, and the
interface says that a read returns STATUS as it stands in the eq_clk cycle
in which the crossing acts on it. The acting cycle ends at least two hclk
edges before the transfer ends, since the acknowledge passes a two-stage
synchronizer.

WEIGHT_HELD is the full flag of the weight holding register, whose empty
flag is weight_in_ready, so the ports show its value in every cycle. Two
checks were added to ``tb/fde_tb.sv``:

- Every STATUS read of every run must return a WEIGHT_HELD that
  weight_in_ready showed in some eq_clk cycle from the address phase to two
  hclk edges before the end of the transfer. Reads with a reset, or the 24
  eq_clk edges after one, in their span are not timed.
- The registers run sweeps a one-cycle WEIGHT_HELD pulse across the
  crossing: 64 STATUS reads, each with one weight offered 0 to 31 eq_clk
  cycles after the read's address phase. It fails unless all 64 reads are
  timed and at least one has the pulse only in the hclk cycle after the
  limit, which is the read that the mutant gets wrong.

The mutant fails the registers run at releases 1.0, 1.1 and 2.0:

.. code-block:: text

   STATUS read from hclk edge 712 to 718 returns WEIGHT_HELD 1, which
   weight_in_ready showed in no eq_clk cycle from the address phase to two
   hclk edges before the end

A hand-made copy of the RTL with the mutant fails at all 28 clock settings
tried (14 hclk start times at 8.695 and 8.138 ns), and the original passes
at all 28. Release 3.0 puts that register behind a clock gate whose enable
is the acting cycle, so the mutant is not in its draw.

Listed survivors
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mutant
     - Change
     - Trace and reason
   * - 13 (all levels)
     - a lane 0 bank a read grant stuck at 1 in the output read grant
     - The grant then follows lane 1's bank a alone. It differs only when
       the output stage asks for bank a while lane 1's bank a is free and
       lane 0's is busy, which happens only in W, where stream 0 is written
       into lane 0's bank one cycle before stream 1 into lane 1's. Those
       writes go to the running block's bank X, and the output stage reads
       only the previous block's bank, the other one (the plan's Data
       flow, and the start rule of the interface's Latency and throughput).
       The grant, and the SRAM pins with it, were equal in every cycle of
       the probes (181 to 433 output requests a run fell in such cycles),
       so the mutant costs no SRAM power either.
   * - 16 (releases 1.0 to 2.0)
     - lane 1's clock gate with its test enable stuck at 1
     - Lane 1's clock runs while the lane is idle, and its registers
       reload. Every valid flag is zero because the lane drains before its
       gate closes, and every register that a pass uses is loaded again in
       that pass before it is used. Clock gating is a power measure that
       the interface does not describe; the probes showed no port
       difference.
   * - 27 (26 at release 3.0)
     - the weight unit's capture flag left out of the reset
     - The flag enters a reset high only if the reset comes while a W read
       is being captured. The weight unit's pipeline clock runs during the
       reset, so the flag loads a zero from a register that the reset
       holds, at the first eq_clk edge of the reset. A stray write would
       need a reset without an eq_clk edge, which the interface's Resets
       forbid (both clocks must run, for at least 8 eq_clk cycles). The
       earlier trace of one stray write was not seen in any probe.
   * - 98 (99 at release 3.0)
     - the output stage's second slot loaded in every cycle
     - The slot copies the sequencer's finished-block registers, which
       change only when a block finishes. With two blocks held, a block
       finishes only in the cycle of the head's last read, in which the
       slot loads anyway, so its content always equals the latest finished
       block (the start rule of the interface's Latency and throughput).
       Every pop from the second slot matched in the probes.

Figures by level
----------------

Each level's bench, coverage and mutants ran with the improved testbench
(``--only design,bench,coverage,mutants``), and its gate-level runs on its
synthesized and final netlists (``--only gatesim``, 24 of 24 at every
level). The FIGURE lines of every level are unchanged: 2,823, 2,834, 5,661
and 2,894 cycles, and 0 blocks dropped.

.. list-table::
   :header-rows: 1

   * - Level
     - Simulation (s)
     - Lines, branches (%)
     - Mutants, all draw
     - Mutants, control draw
     - Survivors
   * - fde (release 1.0)
     - 4.4
     - 99.53, 99.29
     - 27 of 30 (was 26)
     - 19 of 20
     - 13, 16, 27, 98
   * - fde_eco (release 1.1)
     - 6.8
     - 99.53, 99.29
     - 27 of 30 (was 26)
     - 19 of 20
     - 13, 16, 27, 98
   * - fde_fast (release 2.0)
     - 6.5
     - 99.18, 99.05
     - 27 of 30 (was 26)
     - 19 of 20
     - 13, 16, 27, 98
   * - fde_lp (release 3.0)
     - 7.1
     - 99.53, 99.26
     - 28 of 30
     - 19 of 20
     - 13, 26, 99

The figures that ``runs/signoff.csv`` records for these levels do not
include the mutants, and none of them moved, so their records were not
renewed. The registers run of release 1.1's testbench now ends at about
cycle 110,850 of its 115,000-cycle watchdog (3.6% short of it, 5% before).

Not done: no formal proof that the four listed mutants change no output;
the probes above are simulations.
