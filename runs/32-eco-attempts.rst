Release 4.1: ECO runs that decided the map, the frozen layers and the names
============================================================================

Each run below is on a copy of release 4.0's final database with the map
of ``runs/31-eco-feasibility.rst``. The scripts are those of commit
85870fd. The final DEF of every rebuild since then has been
byte-equal (00e245bdbc2d95a4e6b01b0fef27ff8f).

First rewiring: the map's names
-------------------------------

The first run of ``compact_eco/rewire.tcl`` stopped before it changed
anything, on its own check of the start:

.. code-block:: text

   ECO: FAIL, u_ahb_regs._306_/B1 is on u_ahb_regs.pending_select_q\[0\], not u_ahb_regs.pending_select_q[0]

The database keeps bus bits escaped, and the map's Tcl list dropped the
escapes. The check now compares names with escapes removed on both sides,
and the map braces the names that it creates. The next run rewired 32
spares and touched 71 nets in 3 s.

Equivalence before the route
----------------------------

The rewired database, before detailed routing, was proved equal to the RTL
with the new patch (``make equivalence`` with ``EQ_ODB`` set to
``7_3_grt.odb``): EQUIVALENT, exit 0. This showed the map right before any
wire was drawn.

Route
-----

``compact_eco/route.tcl`` routed the touched nets with the flow's layers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length on LAYER Metal1 = 0 um.
   [INFO ANT-0002] Found 0 net violations.
   ECO: 0 antenna violations

Early sign-off run: names and frozen layers
-------------------------------------------

``signoff run signoff/fde_compact_eco.toml --only rtl,frozen,equiv --out
build/signoff-ce-early1``, with [frozen] listing Metal1 besides the layers
above Metal5:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 37 s
   FAIL  frozen       10 of 11 items passed, 41 s
           fail layer/Metal1: 47 changes: cross_select_next_0 (Via1_YY new at 1853.17 127.68), forward_keep0_n (Via1_YY new at 1752.48 256.02), ...
   PASS  rtl          7 of 7 items passed, 224 s
           note: not a full proof: 238 of 13927 compare points rest on 20000 random cycles (u_lane0.m_product_ii[10], ...)

The RTL comparison paired the six used spare flip-flops with the RTL's
registers and proved their next states: ``registers`` reads "3636 of 3874
registers' next states proved equal to the RTL", and none of the six is
among the 238 points of ``points.txt`` that rest on random runs. By the
plan's rule (review M4), the flip-flops keep their spare names, and
[frozen] lists no exception.

The frozen check counts each new Via1 as a change of Metal1. No wire uses
Metal1, and the comparison of the GDS files by drawing layer finds the
Metal1 mask unchanged (``runs/33-eco-layout.rst``), since every landing
lies on a cell's Metal1 pin. Metal1 was taken off [frozen] layers, and the
check then passed with TopVia1, TopMetal1, TopVia2 and TopMetal2.

First whole run, with release 3.1's bench
-----------------------------------------

A whole run before the bench's new hunks (``build/signoff-ce-full1``)
passed every layout, timing, power and equivalence check, and failed the
bench, coverage, mutants and gate simulation only where the bench expected
release 3.1's ID and bits 9:8 at 0:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 93 s
   PASS  slack        36 of 36 items passed, 165 s
   PASS  lvs          11 of 11 items passed, 411 s
   FAIL  bench        9 of 16 items passed, 547 s
           fail run/test=registers: BENCH FAIL: 22 errors, first: ID byte read: read of 000 (size 0) returns 46444541, expected 46444531 ...
           fail run/test=weight_race: ... inverse_halving, carrier 0 block 7 ...: STATUS 00000100, expected INV_SATURATED1 0, ...
   PASS  drc          3 of 3 items passed, 1112 s
   SIGNOFF FAIL fde_compact_eco (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, record

The second failure showed that release 3.1's inverse_halving case
saturates a forward pass (F7 of blocks 7 and 8), which the bench now
expects from the model.

Mask comparison
---------------

The first ``scripts/mask_diff.py`` merged each layer flat and took minutes
a layer; it now compares hierarchically, in about 80 s for 16 layers. Its
first list named nSD (7/0), which neither GDS holds, and it stopped:

.. code-block:: text

   mask diff: FAIL, layer nSD (7/0) is empty in both layouts

The list now holds the 16 drawing layers that the GDS files have.
