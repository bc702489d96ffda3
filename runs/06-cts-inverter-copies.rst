Clock tree: inverter copies on the first trees
==============================================

In the flow, the tree measured 2.54 ns and 0.51 ns of skew where the trial
on the same placement gave 2.13 and 0.17 ns, and hclk's insertion rose
from 0.24 to 0.67 ns. The hclk path showed the port driving seven copies of
the tree's root inverter with 0.32 pF and a slew of 0.51 ns, and the output
stage's tree had a leaf net of 28 loads. The flow's tree step copies every
inverter of a standing clock network out to its loads before it builds,
which undid the gated and hclk trees that the hook had built with inverter
pairs.

The hook's trees now use buffers alone:

.. list-table::
   :header-rows: 1

   * - Slow corner, placement estimates
     - Inverter pairs
     - Buffers alone
   * - eq_clk insertion (ns)
     - 2.542
     - 2.129
   * - eq_clk skew (ns)
     - 0.512
     - 0.222
   * - hclk insertion (ns)
     - 0.669
     - 0.288
   * - Setup WNS after repair, slow (ns)
     - +0.68
     - +0.82
   * - Hold buffers added
     - 666
     - 533
