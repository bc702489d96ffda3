Release 2.0: first layouts of the 122.88 MHz grade
==================================================

The grade is built by ``make fast`` into ``build/fast`` from release 1.1's
patched sources with eq_clk at 8.138 ns and release 1.0's scripts (see the
specification, The 122.88 MHz grade). These runs were made in the working
checkout between commits 951859d and 9724cc8, four threads each. A whole
flow from synthesis to GDS took about two minutes, and a whole sign-off
run about 25 minutes.

Floorplan repair
----------------

The first placement missed setup by 1.95 ns in the weight unit's stage B,
with 194 failing endpoints. The path ran through chains of inverters of
the smallest size, which synthesis had not made:

.. code-block:: text

   func   slow  setup WNS   -1.947 ns  TNS    -95.658 ns     194 failing of 9056 ends
   u_weight_row0_port.read_data_q[3]$_DFFE_PP_/Q -> u_weight_unit.u_multiplier0.u_real.b_row0[15]$_DFF_P_/D
        4    0.123    0.838    1.070    3.374 ^ rebuffer3528/Y (sg13g2_inv_1)
        4    0.166    0.904    1.037    5.385 v rebuffer3824/Y (sg13g2_inv_1)
        3    0.133    0.948    1.244    6.628 ^ rebuffer3826/Y (sg13g2_inv_1)

They came from the floorplan stage's repair, which runs on wire-load
estimates before any placement. At 8.138 ns it found 238 endpoints short
by up to 0.35 ns, took out 1,910 of the synthesized buffers and rebuilt
their nets (730 new cells). Release 1.0 met its period there, so the step
never ran. With the synthesized buffers kept (``SKIP_BUFFER_REMOVAL``) the
repair sized five gates and stopped, and the placement met setup with
+0.313 ns on ideal clocks. The setup margin of 0.7 ns then went in for
the stage table (design review G3).

Judged before detailed routing
------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, fast
     - Overflow
     - Worst judged stage
   * - placement, ideal clocks
     - +0.313 ns
     - -0.227 ns (before the tree)
     -
     - stage R, weight row 1, 7.825 ns with no clock
   * - clock tree and repair
     - +0.509 ns
     - +0.100 ns
     -
     - stage R, weights, 7.418 ns (91.2%)
   * - global route and repair
     - +0.498 ns
     - +0.056 ns
     - 0
     - not read in this run (see below)
   * - detailed route and ECO repair
     - +0.492 ns
     - +0.126 ns
     - 0
     - stage R, weights, 7.384 ns (90.7%)

The chip output paths, which the plan named as tight, kept 1.86 ns of
slack: their budget counts from the mean clock arrival at the registers,
so the insertion delay drops out.

First whole sign-off run, commit 60d9897
----------------------------------------

.. code-block:: text

   FAIL  frozen       2 of 3 items passed, 165 s
           fail pins: 155 changes: chip_out_carrier (was Metal3 2167.92 891.14 2168.64 891.34, is Metal3 2167.92 877.7 2168.64 877.9), ...
   FAIL  bench        15 of 16 items passed, 252 s
           fail clock/hclk: period_ns is 16.276; the runs applied 15.23 ns
   FAIL  electrical   17 of 19 items passed, 289 s
           fail slew/func/slow_1p08V_125C: 14 pins over; worst scan_en_tree_2_641/A 2.949 ns (at most 2.507), ...
   ERROR ir           0 of 1 items passed, 416 s
           error run: the workload's power is not known (period/hclk: the workload test=workload runs hclk at 15.234 ns, ...)
   FAIL  power        3 of 4 items passed, 416 s

Diagnosis:

- The pin placer spreads each edge's pins by the netlist, so the grade's
  pins moved by up to 13.4 um within their ranges.
- The release 1.1 testbench derives hclk from ``+period_ns`` by release
  1.0's ratio, so at 8.138 ns every run applied 15.23 ns, and the power
  check had no workload at the grade's hclk.
- scan_en is free in the flow, so the repair behind the tree sized 646 of
  the scan enable tree's 648 buffers down to buf_1. One drove 0.43 pF at
  2.78 ns. The sign-off holds every pin to the Liberty's default limit of
  2.507 ns, and the flow's timer applies no limit there.

Fixes: the grade copies release 1.0's pins from its placed DEF after the
floorplan, keeps the scan enable tree at its placed sizes, and runs the
testbench, unchanged, inside ``fast/fde_fast_tb.sv``, which sets hclk back
to 16.276 ns.

Registers run at the grade's clocks
-----------------------------------

With hclk at 16.276 ns every run passed but the registers run, which hung
until its watchdog:

.. code-block:: text

   cycle 1365: reads from edge 1 after hresetn: ID 46444501, BLOCKS 00000000, ID 46444501, BLOCKS 00000000
   ERROR cycle 115001: watchdog: the run did not finish within 115000 eq_clk cycles

A probe with the testbench wrapped and monitored (not committed) found the
cause in the testbench. In the test_mode reset check, the chip counted at
the first edge after eq_rst_n rises is the one offered in the last reset
cycle, whose carrier is the parity of the release cycle. At the exact 2:1
ratio the reset spans an even number of eq_clk cycles, and from the
testbench's hclk phase the release fell in cycle 1334, so a carrier 1 chip
was counted. The chip flood then stopped, and the check waited for a
carrier 0 chip that the testbench never offers. At the watchdog
chip_taken was 0 and 1 and all 512 weights had loaded. The design took
the chip, wrote its ring (write_pointer[1] at 1 in cycle 1336) and raised
weight_in_ready at the first edge as the testbench expects.

.. list-table::
   :header-rows: 1

   * - Clocks (ns)
     - Release cycle
     - Registers run
   * - 8.138 and 16.276, the grade
     - 1334
     - hangs
   * - 8.138 and 16.2 or 16.35
     - even
     - hangs
   * - 8.695 and 16.276, release 1.0
     - 1249
     - passes
   * - 8.138 and 15.233, the testbench's own ratio
     - 1249
     - passes
   * - 8.138 and 16.276, every hclk edge moved by d
     - odd for d from 1.0 to 9.1
     - passes for d from 1.0 to 9.1, hangs for d from 0 to 0.95 and from
       9.15 to 16

The testbench is locked, so the run stays in as a listed miss, and the
sign-off's bench, coverage, mutants and gatesim, which all repeat it, are
on the pending list (design review G2).

Extraction
----------

With the cut resistances set from the technology LEF, the router's own
extraction of its database still read 11% more capacitance per net than
the sign-off's extraction of the DEF (``scripts/compare_spef.py``, sign-off
SPEF first):

.. code-block:: text

   Ratio per net, second over first  count     mean   median      p1      p99      min      max
     total capacitance        42967   1.1146   1.0825   0.9619   1.4768   0.9226   2.5484
     total resistance         42967   0.9956   0.9957   0.9809   1.0101   0.7340   2.1328

The grade now extracts the routed DEF as the ECO of release 1.1 does
(``FLOW_EXTRACTION = def``), for the route stage's repair and for the
final SPEF that the views and the project's checks read. Its final SPEF
then equalled the sign-off's to within 0.01% in total capacitance and
resistance. Setup at the slow corner stayed at +0.549 ns, and the worst
judged stage at 90.0%.

The project's stage table script reads placed or routed DEF only. On the
final settings' global route (``5_1_grt.odb`` of commit 9724cc8's
layout), a scratch session ran the script's measurement on global-route
parasitics at the slow corner, with the routes rebuilt by the flow's
settings and the cut resistances of the LEF:

.. code-block:: text

   stage delays at the slow corner, eq_clk 8.138 ns
     A  sequencer  4.370 ns  53.7%
     R  rings      7.286 ns  89.5%
     R  weight     7.336 ns  90.1%
     B  lane1      6.696 ns  82.3%
     M  weight     6.927 ns  85.1%
     C  lane1      6.956 ns  85.5%
   stage table: PASS
   chip_out_data[9] (output)               5.762    4.264    1.499 (MET)

The ring read stages and the chip outputs were within their budgets
before detailed routing, as after it (89.5% and 90.0%, chip_out slack
1.86 ns on the sign-off's extraction).
