Release 3.0: the low-power build signed off
===========================================

The final layout of release 3.0 was built by ``make lp`` at commit
d1fd44c, four threads, from release 1.1's patched sources with
``lp/low_power.patch`` and ``lp/config.mk``. Flow to GDS and views took
under four minutes. Its whole sign-off run with ``--record`` ended SIGNOFF
PASS in 25 minutes and wrote the figures under fde_lp in
``runs/signoff.csv`` (commit 224d8cd):

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1471 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_block_cycles=2823 bench_latency_cycles=2834 bench_contended_latency_cycles=5661
     bench_line_rate_block_cycles=2894 bench_line_rate_dropped_blocks=0 synth_cells=33640
     power_mw=34.096 setup_slack_ns=0.9692 hold_slack_ns=0.14368
   SIGNOFF PASS fde_lp: 30 passed; not applicable: rebuilt, levels, faults, record

Its release run (``--release``, 13 minutes) on the same layout compared
every figure with that row and passed:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fde_lp: 31 passed; not applicable: rebuilt, levels, faults

``signoff lock`` and ``--only lock`` pass for fde, fde_eco, fde_fast and
fde_lp in the working checkout.

Project checks and proofs
-------------------------

On the same layout (``make lp-checks``, ``make lp-equivalence``, ``make
lp-rtl-equivalence-probe``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset, RTL, synthesized and final netlists
     - pass
   * - scan shift, 8 chains (537 or 538, and 54 flip-flops)
     - pass, every bit in order
   * - stage table
     - 67.8 to 86.0% of the period, stage A 62.7% (reported)
   * - fanout report
     - at most 24 loads, 203 copies; largest synchronizer stage 4 loads
   * - clock report, slow corner
     - insertion 2.549 ns, skew 0.220 ns
   * - outline check
     - pass, 52.84% placed
   * - current density
     - worst 13.5% of the Metal1 limit (VSS; VDD 12.4%)
   * - final netlist against the release's RTL
     - equivalent (exit 0), 7 of 7 probes found different
   * - release 3.0's RTL against release 1.1's
     - equivalent (exit 0) in 5 s; the probe with the bank ports' capture
       gate opened a cycle early is found different (exit 1)

The equivalence checker's verdict on the final netlist::

   No difference was found.
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
   mode replace, with registers free (not paired one to one), assuming inputs
   held at constants: scan_en=0; ... boxes, compared at their pins alone: 8

Power before and after
----------------------

The tables are printed by ``scripts/power_compare.py`` from the tables of
``scripts/power_table.py`` on the two sign-off runs: release 1.1's on its
layout rebuilt at commit 65c7f1c, and release 3.0's record run.

.. list-table:: Power by unit (mW), share of the clock's edges that reach the unit's registers, and share of those edges that load a new value
   :header-rows: 1

   * - Unit
     - Release 1.1 mW
     - Release 3.0 mW
     - Release 1.1 edges
     - Release 1.1 new values
     - Release 3.0 edges
     - Release 3.0 new values
   * - lane 0 banks
     - 6.538
     - 6.541
     - 
     - 
     - 
     - 
   * - lane 1 banks
     - 6.535
     - 6.533
     - 
     - 
     - 
     - 
   * - clock tree
     - 6.522
     - 3.780
     - 
     - 
     - 
     - 
   * - FFT lane 0
     - 3.168
     - 3.188
     - 58.2 %
     - 34.0 %
     - 58.2 %
     - 34.0 %
   * - FFT lane 1
     - 3.159
     - 3.171
     - 58.2 %
     - 33.9 %
     - 58.2 %
     - 33.9 %
   * - weight banks
     - 1.575
     - 1.576
     - 
     - 
     - 
     - 
   * - weight multipliers
     - 1.365
     - 1.401
     - 13.1 %
     - 46.8 %
     - 13.1 %
     - 46.8 %
   * - weight unit
     - 1.247
     - 1.246
     - 41.2 %
     - 4.2 %
     - 41.2 %
     - 4.2 %
   * - lane 0 bank ports
     - 1.202
     - 0.853
     - 100.0 %
     - 12.6 %
     - 32.3 %
     - 39.1 %
   * - fanout copies
     - 1.166
     - 0.914
     - 65.4 %
     - 21.5 %
     - 57.6 %
     - 27.6 %
   * - lane 1 bank ports
     - 1.138
     - 0.801
     - 100.0 %
     - 12.6 %
     - 32.3 %
     - 39.0 %
   * - ring banks
     - 0.983
     - 0.982
     - 
     - 
     - 
     - 
   * - FFT lane 0 twiddle multiplier
     - 0.862
     - 0.876
     - 
     - 
     - 
     - 
   * - FFT lane 1 twiddle multiplier
     - 0.861
     - 0.868
     - 
     - 
     - 
     - 
   * - input writer
     - 0.856
     - 0.172
     - 100.0 %
     - 1.5 %
     - 11.9 %
     - 12.4 %
   * - weight bank ports
     - 0.676
     - 0.160
     - 100.0 %
     - 3.4 %
     - 7.9 %
     - 42.8 %
   * - AHB registers
     - 0.620
     - 0.177
     - 100.0 %
     - 0.0 %
     - 27.2 %
     - 0.1 %
   * - sequencer
     - 0.526
     - 0.377
     - 100.0 %
     - 3.1 %
     - 55.0 %
     - 5.7 %
   * - output stage
     - 0.449
     - 0.379
     - 7.4 %
     - 9.0 %
     - 7.4 %
     - 9.0 %
   * - ring bank ports
     - 0.440
     - 0.069
     - 100.0 %
     - 1.5 %
     - 5.0 %
     - 29.7 %
   * - reset synchronizers
     - 0.015
     - 0.015
     - 100.0 %
     - 0.0 %
     - 100.0 %
     - 0.0 %
   * - ports
     - 0.012
     - 0.017
     - 
     - 
     - 
     - 
   * - total
     - 39.916
     - 34.096
     - 
     - 
     - 
     - 

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - Group
     - Release 1.1
     - Release 3.0
     - Change
   * - clock
     - 6.522
     - 3.780
     - -2.742
   * - sequential
     - 11.910
     - 8.946
     - -2.964
   * - combinational
     - 5.867
     - 5.751
     - -0.116
   * - macro
     - 15.617
     - 15.619
     - +0.003
   * - leakage, within the groups above
     - 0.010
     - 0.010
     - -0.000
   * - total
     - 39.916
     - 34.096
     - -5.820

.. list-table:: Clock tree by branch: buffers and gates, and their power (mW)
   :header-rows: 1

   * - Branch
     - Release 1.1 cells
     - Release 1.1 mW
     - Release 3.0 cells
     - Release 3.0 mW
   * - eq_clk free
     - 313
     - 2.500
     - 116
     - 1.236
   * - eq_clk gated u_lane0
     - 114
     - 1.593
     - 99
     - 0.878
   * - eq_clk gated u_lane1
     - 110
     - 1.536
     - 107
     - 0.926
   * - eq_clk gated u_weight
     - 226
     - 0.659
     - 143
     - 0.296
   * - eq_clk gated u_output
     - 106
     - 0.197
     - 98
     - 0.117
   * - hclk free
     - 8
     - 0.037
     - 8
     - 0.063
   * - eq_clk gated u_lane1_bank_b_port
     - 
     - 
     - 13
     - 0.054
   * - eq_clk gated u_lane1_bank_a_port
     - 
     - 
     - 13
     - 0.053
   * - eq_clk gated u_lane0_bank_a_port
     - 
     - 
     - 13
     - 0.053
   * - eq_clk gated u_lane0_bank_b_port
     - 
     - 
     - 12
     - 0.051
   * - eq_clk gated u_input_writer
     - 
     - 
     - 44
     - 0.021
   * - eq_clk gated u_weight_row0_port
     - 
     - 
     - 13
     - 0.013
   * - eq_clk gated u_weight_row1_port
     - 
     - 
     - 12
     - 0.012
   * - eq_clk gated u_ring0_port
     - 
     - 
     - 8
     - 0.004
   * - eq_clk gated u_ring1_port
     - 
     - 
     - 7
     - 0.003
   * - eq_clk gated u_sequencer
     - 
     - 
     - 12
     - 0.000
   * - eq_clk gated u_ahb_regs
     - 
     - 
     - 21
     - 0.000

.. list-table:: Clock gates of release 3.0: share of the clock's edges that each passes
   :header-rows: 1

   * - Gate
     - Edges passed
   * - u_ahb_regs.u_eq_regs.u_blocks_clock_gate
     - 0.0 %
   * - u_ahb_regs.u_eq_regs.u_cycles_clock_gate
     - 0.0 %
   * - u_ahb_regs.u_eq_regs.u_read_data_clock_gate
     - 0.1 %
   * - u_input_writer.g_carrier[0].u_pointer_clock_gate
     - 2.4 %
   * - u_input_writer.g_carrier[1].u_pointer_clock_gate
     - 2.4 %
   * - u_input_writer.u_input_clock_gate
     - 4.8 %
   * - u_input_writer.u_queue_clock_gate
     - 0.1 %
   * - u_input_writer.u_ring_write_clock_gate
     - 4.8 %
   * - u_lane0_bank_a_port.u_read_data_clock_gate
     - 27.0 %
   * - u_lane0_bank_b_port.u_read_data_clock_gate
     - 27.0 %
   * - u_lane0_clock_gate
     - 58.2 %
   * - u_lane1_bank_a_port.u_read_data_clock_gate
     - 27.0 %
   * - u_lane1_bank_b_port.u_read_data_clock_gate
     - 27.0 %
   * - u_lane1_clock_gate
     - 58.2 %
   * - u_output_clock_gate
     - 7.4 %
   * - u_ring0_port.u_read_data_clock_gate
     - 3.0 %
   * - u_ring1_port.u_read_data_clock_gate
     - 3.0 %
   * - u_sequencer.u_block_start_clock_gate
     - 0.0 %
   * - u_sequencer.u_finish_clock_gate
     - 0.0 %
   * - u_sequencer.u_pass_clock_gate
     - 0.4 %
   * - u_weight_clock_gate
     - 13.1 %
   * - u_weight_row0_port.u_read_data_clock_gate
     - 6.5 %
   * - u_weight_row1_port.u_read_data_clock_gate
     - 6.5 %

The clock group fell by 2.74 mW and the sequential group by 2.96 mW. The
SRAMs' 15.62 mW did not move, as the table's analysis expected. Every gate
passes the share of edges that its enable measured on the register
transfer level workload (27.0% for the lane bank ports, 6.5% and 3.0% for
the weight and ring ports, 4.8% and 2.4% for the input writer, under 0.5%
for the rest).

Clean rebuild
-------------

``make signoff`` in a clean clone with an empty build folder and an empty
HOME rebuilt all four levels. At commit 7331cb1 every sign-off run passed
and the final DEFs were byte-equal to those below, but the run stopped
(exit 2) at the new probe of the RTL equivalence: its source list was a
make wildcard over a folder that its own recipe creates, which make
expands before the recipe runs, so the first run in a clean build read no
sources. With the list named (commit 9cc69b8) the second clean run ended
with exit 0 in 39 minutes:

.. code-block:: text

   SIGNOFF PASS fde: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS fde_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS fde_fast: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS fde_lp: 30 passed; not applicable: lock, rebuilt, levels, faults
   rtl equivalence: release 3.0 against release 1.1 equal, exit 0 after 4 s
   rtl equivalence probe: PASS, the early capture gate enable was found different

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF (MD5)
   * - fde, release 1.0
     - b5511279d9120b7c639c64d71867bf0e, as signed off
   * - fde_eco, release 1.1
     - 7e48cce670a721edd436d06b0556bec6, as signed off
   * - fde_fast, release 2.0.1
     - dfe5c6c01219068a0dc1ec8ea8a2dca1, as signed off
   * - fde_lp, release 3.0
     - 6618888d0a3e24b14d5902bc484fd1ff, equal to the layout of the record
       and release runs

Its power, slack and clock figures equal the record run's (34.096 mW,
+0.9692 and +0.14368 ns, insertion 2.549 ns and skew 0.220 ns). CI passed
in a clean clone with an empty HOME at commit 224d8cd in 6 minutes 43
seconds. The layout picture is ``runs/fde_lp_final.png``.

Not checked here: glitch power, which the sign-off's activity leaves out,
and the design's power at another workload than the testbench's.
