Clock tree: clock buffers kept out of the region guides
=======================================================

With the gated trees built first, each lane's own tree still spread its
registers over 0.33 to 0.68 ns. A dump of lane 0's tree showed all 66 leaf
buffers in a column at x = 211 to 221 um, the west edge of lane 0's region
guide, with slews of 0.31 to 0.38 ns at their inputs, and the first buffer
behind the gate at x = 223 um, 300 um west of the gate. The guides are
inclusive regions: cells outside their group stay out, and new clock
buffers join no group. The lane and weight-unit registers were therefore
clocked from their regions' edges.

The pre-tree hook now drops the groups and regions once global placement is
done. They have served their purpose, and legalization keeps every cell near
where it stands.

.. list-table::
   :header-rows: 1

   * - Trial on the placed database
     - Insertion (ns)
     - Skew (ns)
     - Lane 0 tree spread (ns)
   * - Guides kept
     - 2.674
     - 0.578
     - 0.517
   * - Guides dropped, gates in place
     - 2.265
     - 0.188
     - 0.074
   * - Guides dropped, gates at their registers' centre, bound 0.2 ns
     - 2.126
     - 0.169
     - 0.038

The last row is the flow's setting (FDE_CTS_MAX_SKEW = 0.2, FDE_CTS_MAX_SLEW
= 0.2). These figures are at the slow corner on placement estimates, before
repair.
