Clock tree: gated trees against the free tree
=============================================

The first tree was built as the plan draws it: a trunk of eight
sg13g2_buf_16 from the eq_clk pin along the south strip and up the spine to
the centre of the macro field, then one call of the tree builder on the tap,
on the four gated clocks and on hclk, with clusters of 8 and a skew bound of
0.4 ns. The builder balanced each net on its own, so the gated trees sat a
whole gate and tree below the free registers:

.. code-block:: text

   eq_clk  3564 pins (8 SRAMs)  insertion 3.656 ns  skew 2.280 ns  earliest 1.377 ns
     latest   u_lane1.tag2_position[7]$_DFF_P_/CLK
     earliest u_weight_row0.u_macro/A_CLK

Repair behind that tree added 2,664 hold buffers and still ended at
-1.78 ns of setup slack (TNS -1,322 ns), so the run was stopped after the
tree step.

Trial builds on the placed database, without repair, looked for a structure
that balances the gated registers against the free ones:

.. list-table::
   :header-rows: 1

   * - Structure
     - Insertion (ns)
     - Skew (ns)
   * - Trunk, one call on the tap, gated and hclk nets
     - 3.656
     - 2.280
   * - Trunk, one call on the whole clock
     - 2.918
     - 1.245
   * - No trunk, builder alone from the pin
     - 2.863
     - 1.289
   * - Trunk, gated trees first, then the tap's tree
     - 2.758
     - 0.793
   * - As above, gates at their registers' centre, bound 0.15 ns
     - 2.817
     - 0.743

Building the gated trees first lets the tap's tree see each gate with its
tree as one late sink, and that brought the groups' means within 0.2 ns of
each other. The spread inside each lane's gated tree (0.33 to 0.68 ns) was
then the rest of the skew; its cause is in the next record. The flow keeps
the order: gated trees and the hclk tree in the pre-tree hook, the tap's
tree in the flow's own step.
