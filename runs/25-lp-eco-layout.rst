Release 3.1: the ECO layout on release 3.0's routed database
=============================================================

Release 3.1's patched RTL (``lp_eco/inverse_saturation.patch`` on release
3.0's sources) was synthesized with release 3.0's script and constraints:
34,146 cells and 3,620 registers, against 33,648 and 3,614. The fan-in cones
of the six new registers and the four whose next state changes hold 1,248
gates: 595 in lane 0, 593 in lane 1, 58 in the AHB registers and the two ORs
in front of ``inverse_saturation_q``. Each lane's share is its two 33-bit
sums of the product registers and their range checks, which synthesis
builds again for the new check.

First routed ECO
----------------

Release 1.1's scripts as they stand (``eco/insert.tcl``, ``eco/route.tcl``,
``eco/repair.tcl``) placed each new register at the mean of its logic and
each gate at the mean of the cells it connects to, and routed the result.
On the sign-off's extraction of the routed DEF, two endpoints missed setup,
both pulse registers, by up to 1.250 ns. The path from
``u_lane1.m_product_ri[1]`` took about 5 ns through the rebuilt sums, and
then a copied sg13g2_nor2_1 in lane 1 drove 0.110 pF in 1.450 ns towards the
OR gate, which sat in the middle of the field, and the OR drove 0.074 pF to
the pulse register, which had been put in the south strip next to its
clock leaf. The repair only sized 22 cells and stopped at -0.807 ns:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.

The cause was placement and wire, not logic depth: the mean of a cone that
spans both lanes and the AHB registers lies in empty field, and no step
buffered the new long nets before they were routed.

Fixes
-----

``lp_eco/insert.tcl`` takes release 1.1's steps with these changes, each
from the paths above:

- A new register is placed by the logic on its data input, and its clock
  leaf is chosen from every leaf of its branch with a free load under the
  fanout limit of 8, the distance back to that logic counted at half
  weight. The free eq_clk branch has 11 such leaves, none within 335 um of
  the ORs, so the pulse registers sit 249 and 312 um from their logic.
- The new nets are buffered before routing (``repair_design
  -max_wire_length 250`` on the new nets alone, 11 buffers), with every
  cell and net of release 3.0 held.
- A register load goes to an instance that still has room under 24 loads,
  or to a new copy: each lane's ``halve_q`` already drove 24 loads in every
  instance, so each lane gains one copy on its own gated branch.
- Where new loads take a net past 8, a buffer is added (3).
- The new scan flip-flops are shared out so that each clock's chains end
  within one flip-flop of each other, and none is stitched next to a
  synchronizer stage.

With these, the routed ECO reached +0.233 ns on the sign-off's
extraction, which still put the lane-to-pulse path at 94.4% of the period,
over the stage bar of 92%. ``lp_eco/repair.tcl`` then asks the repair for
0.45 ns of setup slack, which keeps such a stage at 92% once the 0.25 ns of
uncertainty is counted, holds every cell of release 3.0 and leaves the
clock tree alone (``-skip_last_gasp``). It resized ten new cells. The
router's own extraction read +0.429 ns afterwards and the sign-off's +0.510
ns, and the closing round on the repaired layout's own parasitics found
nothing left.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Worst new path, share of the period
   * - first routed ECO, after its repair
     - -0.807
     -
     - over 100%
   * - placement by data logic, wire buffers, release 3.0 held
     - +0.233
     - +0.144
     - 94.4%
   * - with the repair margin of 0.45 ns (final)
     - +0.511
     - +0.144
     - 91.2%

The final layout
----------------

The whole sign-off run on the final layout, before the release's testbench
was in the patch, passed every check but bench, gatesim, coverage and
mutants (the testbench still expected the old ID) and record (no figures
yet):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 114 s
   PASS  slack        36 of 36 items passed, 220 s
   PASS  power        4 of 4 items passed, 628 s
   PASS  drc          3 of 3 items passed, 1400 s
   PASS  goals        8 of 8 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.1
   * - cells added, removed, moved, resized
     -
     - 1,275, 8, 0, 0
   * - nets routed again
     -
     - 2,000
   * - setup, func, slow (ns)
     - +0.969
     - +0.511
   * - hold, func, fast (ns)
     - +0.144
     - +0.144
   * - power on the workload (mW)
     - 34.096
     - 34.583
   * - power of FFT lanes 0 and 1 (mW)
     - 3.188, 3.171
     - 3.406, 3.386
   * - clock insertion and skew, project report (ns)
     - 2.549, 0.220
     - 2.547, 0.219
   * - stage C of lanes 0 and 1
     - 84.1%, 84.2%
     - 85.8%, 86.0%
   * - stage M of lanes 0 and 1
     - 80.6%, 80.8%
     - 82.0%, 83.1%
   * - scan chains, eq_clk and hclk
     - 537 or 538, 54
     - 538 or 539, 56
   * - IR drop, VDD and VSS
     - 0.098%, 0.073%
     - 0.098%, 0.072%

The cells added are the 1,248 copied gates, 6 scan flip-flops, 2 copies of
``halve_q``, a tie cell for each clear register, an input buffer for each
of hwdata[7:6], 3 fanout buffers, 11 wire buffers and one delay cell for
hold from hwdata[6]. The eight removed gates are the old cones of
``hrdata_q[5:4]`` and ``cross_read_data_q[7:6]``. Stage C rose because the
product registers carry the new loads, and stage M because old multiplier
nets around the new cells were routed longer (one net in
``u_lane1.u_multiplier_ir`` went from 0.020 to 0.025 pF).

The new paths, from the stage table of the final layout:

.. code-block:: text

   S,lanes,7.934,91.2,55.0-92.0,pass,u_lane1.m_product_rr[14]$_DFF_P_/Q,inverse_saturation_q[1]$_DFF_PN0_/D
   S,flags,1.649,19.0,,reported,inverse_saturation_q[0]$_DFF_PN0_/Q,u_ahb_regs.u_eq_regs.inverse_saturated_q[0]$_DFF_PN0_/D

The lane-to-pulse path is the release's worst setup path. The pulse-to-flag
path is a status stage and is reported only. Balanced chains cost two long
stitches (486 and 285 um), which are shift paths alone. Two synchronizer
second stages of the AHB crossing gained three loads each (7 at most, 4
before), which the fanout rule leaves to them.

The layout picture with the added cells in green is
``runs/fde_lp_eco_cells.png``: the two lane clusters in channel A, and a
few cells in the spine and in the south strip, where the AHB registers
lie.

Not checked here: the release's testbench on this layout, which record 27
runs, and the layout's repeat from a clean checkout, also in record 27.
