Whole sign-off run on the final layout
======================================

The layout was rebuilt from a clean build folder at commit 3c2ddba (later
commits change documents and make target names, not the layout), and the whole sign-off run was made on it
with both modes at the slow, typical and fast corners. It ended OPEN: every
check passed but the comparison of the final netlist with the RTL, which
signoff/pending lists as a fault of the command.

.. code-block:: text

   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 20 s
   PASS  bench        16 of 16 items passed, 67 s
   PASS  crossings    5 of 5 items passed, 84 s
   PASS  electrical   19 of 19 items passed, 112 s
   PASS  slack        36 of 36 items passed, 115 s
   PASS  clocks       16 of 16 items passed, 194 s
   PASS  gatesim      24 of 24 items passed, 269 s
   PASS  equiv        6 of 6 items passed, 312 s
   PASS  routing      6 of 6 items passed, 322 s
   OPEN  rtl          4 of 6 items passed, 422 s
           fail registers: 3 of 3882 registers' next states differ from the RTL:
                u_input_writer.first_pending[0], u_input_writer.first_pending[1], u_sequencer.block_first
   PASS  ir           2 of 2 items passed, 432 s
   PASS  mutants      2 of 2 items passed, 445 s
   PASS  lvs          11 of 11 items passed, 476 s
   PASS  drc          3 of 3 items passed, 1506 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN fde (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

Main figures (``runs/signoff.csv`` holds the recorded ones):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of both modes and three corners
     - +0.802 ns
   * - Hold slack, worst
     - +0.131 ns
   * - Clock latency (mean), skew, slew at the typical corner
     - 2.007 ns, 0.268 ns, 130.4 ps
   * - Static IR drop, VDD and VSS
     - 0.098%, 0.116%
   * - DRC markers, router violations
     - 0, 0
   * - Power on the workload, typical corner
     - 39.68 mW
   * - Synthesized cells, without buffers and ties, registers
     - 35,603, 33,605, 3,608
   * - Cell area, utilization of the core
     - 610,301 um2, 54.7%
   * - Die area (goal at most 2,951,086 um2)
     - 2,951,085 um2
   * - Line and branch coverage
     - 99.2%, 99.0%
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20

The project's own checks on the same layout (``make checks``) all passed:
the reset simulation of the RTL, the synthesized netlist and the layout,
the scan shift through all eight chains, the stage table (64.0% for stage
A, 69.4 to 88.2% for the rest), the fanout report, the clock report
(insertion 2.184 ns, skew 0.259 ns at the slow corner), the outline
(53.48% at placement) and the current density (worst 12.4% of the Metal1
limit). The equivalence checker proved the final netlist equal to the RTL
with the 228 register copies folded.

Not run: DRC density (the command leaves it out), the inside of the SRAMs
(black boxes in DRC and LVS).

After this run the full_scale case gained a full-scale tone in bin 64
(commit "Send a full-scale bin 64 tone in the full_scale run"). Bench,
coverage and mutants (26 of 30, 19 of 20, the same five survivors) and the
gate-level runs (24 of 24 on the synthesized and final netlists) passed
again on it in runs of their own; the rest of the run does not read the
bench's inputs.

