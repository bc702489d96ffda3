Release 3.0, first attempt: clock trees of small buffers alone
==============================================================

The first measure taken from the tables of the power analysis was the
clock tree, with the RTL left as release 1.1's. The layout was built in the
working checkout between commits f53d2b5 and 7686fc4 with release 1.1's
patched sources and ``lp/config.mk`` into a scratch folder
(``build/lp-clock``), four threads. Flow to GDS took under four minutes,
and the whole sign-off run 24 minutes, with a configuration that differed
from ``signoff/fde_lp.toml`` only in the design description (release
1.1's) and the build folder.

Tree settings
-------------

The tree builder was first given ``-buf_list`` of sg13g2_buf_2, _4 and _8.
It still built 458 sg13g2_buf_16, since it sizes every cell by load from
the whole library. With the larger buffers barred (``set_dont_use``) while
the trees are built, and freed in the post-tree hook for timing repair, it
took sg13g2_buf_8 for 499 of its 678 cells. A trial with sg13g2_buf_2 and
_4 alone reached 2.74 ns of insertion at placement, over the 2.7 ns limit.
The leaves were then resized to sg13g2_buf_4 after the tree. Clock power
from a quick report with the tree's own activity, before the workload
estimate existed:

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock group (mW, default activity)
     - Insertion, skew at the tree (ns)
   * - release 1.0's settings
     - 12.2
     - 2.142, 0.197
   * - buffers of up to _8, list alone
     - 11.3
     - 
   * - buffers of up to _8, others barred
     - 8.0
     - 
   * - _2 and _4 alone
     - 6.0
     - 2.740, 0.168
   * - up to _8, leaves resized to _4
     - 6.8
     - 2.575, 0.249

Result
------

The workload estimate at global route read 37.88 mW. The sign-off run
ended SIGNOFF FAIL with 29 checks passed and two failed: the power goal and
the record, which has no row for a scratch configuration.

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
           fail power_mw: 37.678 (at most 35.9)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Small clock buffers
   * - power (mW)
     - 39.92
     - 37.68
   * - clock group (mW)
     - 6.52
     - 4.25
   * - sequential, combinational, macro (mW)
     - 11.91, 5.87, 15.62
     - 11.94, 5.87, 15.62
   * - setup, hold slack (ns)
     - +0.946, +0.125
     - +1.033, +0.147
   * - eq_clk insertion, skew at global route (ns)
     - 2.137, 0.314 (release 1.0)
     - 2.491, 0.263

The tree alone saved 2.24 mW, about half the goal's 4.02 mW. In the new
tree the free branch still drew 2.61 mW, since the registers of the free
clock take every edge, so the second attempt added the clock gates.
