Release 4.0: the compact layout with spare islands
==================================================

The layout is trial 7's floorplan (``runs/28-compact-trial-route.rst``) with
the spare-cell islands added at the first global placement
(``FDE_SPARES``), built by ``make compact`` into ``build/compact``. The
figures below are from commit 944aeb9.

Spare islands
-------------

``flow/spares.tcl`` placed 30 islands of 16 cells by the registers' places:

.. code-block:: text

   Spare islands: 30 islands, 480 cells, 1.27% of 37820 cells, worst register-to-island distance 135.3 um at (406.9, 661.0)

On the final layout the spare list (``make compact-spare-list``) reads:

.. code-block:: text

   spare list: worst register-to-island distance 135.5 um, u_lane0_bank_b_port.read_data_q\[30\]$_DFF_P_ to spare_i17
   spare list: PASS, 480 spares in 30 islands (60 flip-flops, 300 gates, 120 ties), 1.18% of 40713 cells, worst register 135.5 um from an island, clock leaves up to 8 loads

Each island holds 2 spare flip-flops, 10 spare gates and 4 tie cells. All
480 cells kept their masters through repair, the clock tree and routing.
The 60 spare flip-flops sit on 40 leaves of the free eq_clk tree, each of at
most 8 loads, and on chains 0 to 6 (8, 8, 8, 10, 14, 8 and 4 of them),
none at a chain's end. The picture shows the islands in green
(``runs/fde_compact_spares.png``):

.. image:: fde_compact_spares.png
   :width: 480
   :alt: Compact layout with the spare islands highlighted

The spare list's probe takes the first spare NAND2's input off its tie
net in a copy of the DEF, and the check fails on it:

.. code-block:: text

   spare list: FAIL, spare_i00_nand2_0 input A is not connected
   spare list probe: PASS, the check failed on spare_i00_nand2_0/A as expected

Before and after the spares
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Without spares (trial 7, routed)
     - With spares
   * - global route overflow
     - 0
     - 0
   * - setup, slow corner, after the ECO stage
     - +0.652 ns
     - +0.663 ns
   * - hold, fast corner, after the ECO stage
     - +0.126 ns
     - +0.131 ns
   * - sign-off setup and hold
     - +0.712 and +0.131 ns
     - +0.711 and +0.139 ns
   * - workload power (sign-off)
     - 34.276 mW
     - 34.601 mW
   * - eq_clk chains
     - 537 or 538
     - 546 or 547
   * - utilization at placement
     - 70.68%
     - 71.05%

The spares cost 0.325 mW on the workload, 0.299 mW of it in the spare
flip-flops, which the free clock loads every cycle (about 5 uW each). The
sign-off run without spares was a trial of the same layout and is not a
record run.

Utilization and density, placement and final
----------------------------------------------

The outline check's cap and the floorplan check's channel caps apply at
placement. The final layout carries the clock tree, hold buffers and the
spares' legalized places, and is reported beside it. Densities count only
the area where cells can go:

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (``fde_place.def``)
     - Final (``final.def``)
   * - utilization, cells and macros over the core
     - 71.05% (cap 72%)
     - 72.67%
   * - channel A
     - 68.9% (cap 70%)
     - 72.0%
   * - channel B
     - 41.1%
     - 46.5%
   * - spine's south end
     - 66.4%
     - 78.3%
   * - south strip
     - 34.9%
     - 49.0%
   * - west and east columns
     - 25.4% and 34.3%
     - 29.4% and 36.2%
   * - all channels
     - 60.8%
     - 64.6%

The spine's south end gained 311 hold buffers, 12 buffers of the
sequencer's gated clock tree and a trunk buffer after placement.

Timing and checks of the layout
-------------------------------

The stage table (``make compact-checks``) at the slow corner, from the
final parasitics:

.. code-block:: text

   A  sequencer  5.222 ns  60.1%
   R  rings      7.280 ns  83.7%
   R  weight     7.201 ns  82.8%
   B  lane1      7.445 ns  85.6%
   M  lane1      7.199 ns  82.8%
   C  lane1      7.247 ns  83.3%
   S  lanes      7.034 ns  80.9%
   S  flags      1.867 ns  21.5%

Every stage lies within 55 to 92% (stage A and the flags' stage are
reported only). The lanes' path to the pulse registers, at 91.2% in
release 3.1's ECO, is 80.9% here, since the new layout places its logic
by the path. Register loads stay at 24 at most (200 copies). eq_clk
reaches its registers in 2.304 ns at most, with 0.211 ns of skew, at the
slow corner. Scan shift runs through the 8 chains (546 or 547, and 56),
and the reset check passes on the RTL, the synthesized netlist and the
final layout.

The equivalence checker proves the final netlist equal to release 3.1's
RTL, and each of release 3.1's 13 probes is found different
(``make compact-equivalence``). One scan chain ends on a register copy
whose only load is the scan output's buffer, which the layout holds
dont_touch: the script that writes the checked netlist first stopped on
it (``ODB-0370``) and now frees such cells before it folds the copies.
