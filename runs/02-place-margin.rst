Synthesis margin
================

The stage table of the first placement put stage M of lane 1 at 94.6% and of
the weight unit at 92.9% of the period, above the 92% bound. Synthesis had
spent every stage's slack on area. A setup margin of 1.5 ns on eq_clk in
synthesis alone was tried on the RTL with the two-slot output stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Placed WNS (slow)
     - Fast hold (ideal clocks)
     - Worst stage
   * - no margin
     - 34,378
     - -0.434 ns
     - -0.249 ns
     - M lane 1, 94.6%
   * - 1.5 ns margin
     - 35,603
     - +0.761 ns
     - -0.220 ns
     - M lane 1, 88.1%

From the stage table of the second run (placed, parasitics estimated)::

  A  sequencer  4.911 ns  56.5%
  R  rings      7.484 ns  86.1%
  B  lane0      7.068 ns  81.3%
  M  lane1      7.657 ns  88.1%
  C  weight     7.514 ns  86.4%
  stage table: PASS

Hold is judged only after the clock tree. The margin stays in the synthesis
script.
