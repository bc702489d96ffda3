Global route at the spine's mouth and under the straps
======================================================

The RTL change of the queue flags (record 09) moved the placement, and the
global route of the new netlist stopped with one gcell edge a track over,
where the spine opens into channel A over the east end of u_lane0_bank_b.
The same corner had been over in earlier netlists (record 07). The runs
below were judged at global route, each from the step that its change
touched.

.. list-table::
   :header-rows: 1

   * - Change
     - Over-full edges
     - Where, and what the report showed
   * - outline from synthesis, as before
     - 1
     - horizontal, x 943 to 950 um, y 806 to 814 um: the gcell row that
       u_lane0_bank_b's pin edge (y = 807.40 um) cut
   * - outline frozen, every pin edge on the 7.2 um grid
     - 4
     - three horizontal at x 972 to 986 um, y 806 to 821 um; one vertical
       at x 1706 to 1714 um, y 857 to 864 um (capacity 10)
   * - soft blockages over the bank b corners
     - 5
     - the horizontal ones moved to the top of the blockages; dropped
   * - a lower share in a region around the mouth
     - 44
     - the region's boundary gcells got a capacity of 2; dropped
   * - Metal3 share 0.25, Metal5 none
     - 1
     - horizontal at x 972 to 979 um, y 828 to 835 um, 27 tracks on 26, of
       which 7 were leaf nets of the scan enable tree
   * - scan enable leaves split at the spine's edges
     - 1
     - vertical at x 1728 to 1735 um, y 857 to 864 um, capacity 10, in lane
       1's twiddle ROM
   * - via stacks to the rails two cuts wide
     - 0
     -

The scan enable tree was built by bisection of all scan flip-flops, so
leaf groups took flip-flops on both sides of the spine's edge. Its leaves
are now split at the spine's edges first.

The two vertical edges of capacity 10 lay under TopMetal1 straps (x =
1708.0 and 1733.2 um). The grid joined each Metal1 rail to each strap with
a via stack as wide as the 3.2 um strap, which took about a quarter of the
Metal2 and Metal4 tracks in every gcell column under a strap. The stacks
are now two cuts wide. The static drop of the first whole run was under
0.1% with full stacks, and the next whole run gives it with the narrow ones.

The soft blockages and the region adjustment were removed again. The
frozen outline, the grid-aligned pin edges, the lower Metal3 and Metal5
shares, the split leaves and the narrow stacks stay.

One more fault showed on the way: a register copied in two rounds got a
second data buffer of the same name, and the placement hook stopped. The
buffer now takes a free name.

.. list-table::
   :header-rows: 1

   * - After ECO, extracted (flow's timing)
     - Before these changes (record 09 fixes)
     - After
   * - Setup WNS func, slow (ns)
     - +0.587
     - +1.040
   * - Hold WNS func, fast (ns)
     - +0.116
     - +0.114
   * - Global route overflow
     - 0 (old netlist), 1 (new)
     - 0
