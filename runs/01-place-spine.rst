First placement and the spine width
===================================

The first placements of the full RTL (35,578 cells at that time) used the
specification's floorplan with a 117 um spine. The trial global route after
placement overflowed badly in the spine, because about 350 nets cross
between the channels and not the 176 that the plan counted (both lanes take
both rings' data, and pass control runs to every bank port).

.. list-table::
   :header-rows: 1

   * - Spine width
     - Overflowed tracks
     - Worst tile
   * - 117 um
     - 1,936
     - 131%
   * - 154 um
     - 971
     - 108%
   * - 200 um
     - 228
     - 96%

Region guides that held only flip-flops pushed the lanes' logic out of
channel A (WNS -3.7 ns), so synthesis now keeps the units as modules and the
guides take every cell of a unit. A guide that put the output stage in the
east column raised overflow to 16,226 and was removed.

With the 200 um spine the placed design reached WNS -0.434 ns at the slow
corner, on one endpoint: chip_out_ready into the enables of the 65-bit output
register. The RTL now keeps that port off the register enables (see the
output stage's two slots). The columns shrink to about 190 um to keep the
outline at 53%.

The placed density of that run, with the 200 um spine, by region:

.. list-table::
   :header-rows: 1

   * - Region
     - Cell area over region area
   * - Channel A
     - 48%
   * - Channel B
     - 22%
   * - South strip
     - 10%
   * - Whole core (cells and macros)
     - 53.1%

Channel A, which the review of the plan found over-full at 74% of cells, sits
at 48% with the side columns and the spine taking the spill.
