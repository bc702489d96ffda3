Release 4.1: sign-off of the metal-only ECO
===========================================

Record run
----------

The record run of ``signoff/fde_compact_eco.toml`` (``--record``) on the
layout built from commit 07f4050 (final DEF
00e245bdbc2d95a4e6b01b0fef27ff8f) wrote the release's 18 figures to
``runs/signoff.csv`` and ended:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 101 s
   PASS  bench        16 of 16 items passed, 493 s
   PASS  slack        36 of 36 items passed, 831 s
   PASS  power        4 of 4 items passed, 994 s
   PASS  drc          3 of 3 items passed, 1085 s
   PASS  gatesim      24 of 24 items passed, 1162 s
   PASS  rtl          7 of 7 items passed, 1203 s
   PASS  mutants      2 of 2 items passed, 1286 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fde_compact_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - goals
     - 0 cells added, removed, moved or resized; die 2,217,952 um2 (release
       4.0's); power 34.607 mW (at most 35.9); block cycles 2,823 and
       latency 2,834 (release 4.0's)
   * - frozen
     - base layers, placement, clock tree, pins, pin order, outline and
       TopVia1 to TopMetal2 against release 4.0's final DEF: 0 changes; 72
       nets rerouted
   * - slack
     - setup +0.711 ns and hold +0.139 ns, on release 4.0's paths
   * - antenna, routing
     - 0 nets break an antenna rule; 0 violations, no net above Metal5
   * - drc, lvs
     - 862 KLayout rules, no marker; LVS of 86,991 instances, 41,482 nets
       and 366 ports clean
   * - ir, clocks
     - 0.090% on VDD and 0.080% on VSS; clock pin slew 99.5 ps, port skew
       0.059 ns at most
   * - bench, coverage
     - 16 of 16 (12 runs, 15.8 s of simulation); lines 99.54%, branches
       99.28%
   * - mutants
     - 29 of 30 and 19 of 20; survivors 26 and 99, as at releases 3.1 and
       4.0; the two mutants drawn in the new logic (6, forward_pulse0_q[1]
       stuck at 1, and 12, status_read stuck at 0) are caught
   * - gatesim
     - 24 of 24: every run passes on the synthesized and the final
       netlist, the new cases included
   * - rtl, equiv
     - pass; the six used spare flip-flops are paired with the RTL's
       registers under their spare names

Release run
-----------

The release run (``--release``, ``build/signoff-ce-release``) on the same
layout compared the figures with the recorded ones and ended:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fde_compact_eco: 31 passed; not applicable: rebuilt, levels, faults

Its DRC notes that the kit's extra rules and density are not run on a
release of over 10,000 cells, as for the earlier releases.

Power before and after
----------------------

From ``scripts/power_table.py`` on release 4.0's and release 4.1's record
runs, in mW, with ``--used-spares`` for release 4.1:

.. list-table::
   :header-rows: 1

   * - Unit or group
     - Release 4.0
     - Release 4.1
   * - FFT lane 0 and lane 1
     - 3.263 and 3.237
     - 3.264 and 3.238
   * - spare cells, free
     - 0.299
     - 0.268
   * - spare cells, used (with the scan buffers behind them)
     -
     - 0.030
   * - every other unit
     - 
     - within 0.002 of release 4.0
   * - clock, sequential, combinational, macro
     - 3.835, 9.192, 5.967, 15.607
     - 3.837, 9.194, 5.969, 15.607
   * - total
     - 34.601
     - 34.607

The used spares were clocked every cycle in release 4.0 too, so the new
function costs only its logic's switching.

Testbench
---------

The patch's testbench hunks add phases to the eq_reset and reset_sweep runs
and change the ID and bits 9:8 of the existing STATUS expectations to the
model's; no check is removed or loosened:

- the ``forward`` case: blocks at the 2,046 bound (no flag) and just above
  it, of carrier 0 alone, carrier 1 alone, both and neither, on each lane
  and part, a block above the bound that does not clip, and a block where
  only a twiddle product clips; every chip against the model;
- a word read returns a set flag and clears it, and the next read returns
  0;
- writes of 0, 0x300, each byte lane, both halfwords and 0xffffff30 clear
  neither flag, and writes of 0xcf and all ones clear only the W1C bits;
- byte reads of 0x004 to 0x007 and halfword reads of 0x004 and 0x006 after
  a saturation return the flag and clear it, and the word read after each
  returns 0 in bits 9:8 (M1);
- hresetn in each of the 7 cycles of a STATUS read with both flags set:
  only "both kept" or "both cleared" is accepted, and both are seen (5
  cleared, 2 kept) (M2);
- eq_rst_n clears both flags;
- the ID reads 32'h4644_4541 in every read that the bench makes of it.

Each hand-made RTL copy fails a run:

.. list-table::
   :header-rows: 1

   * - Copy
     - Caught by
   * - writes clear too (``cross_select_q`` loads the write's select)
     - eq_reset: "... after writes with no 1 in a W1C bit: STATUS ...
       returns 00000018, expected FWD_SATURATED1 1"
   * - no clear on reads
     - weight_race, eq_reset ("a second word read ... returns 00000100"),
       reset_sweep
   * - carriers swapped
     - weight_race, eq_reset (00000200 where 00000100 is expected)
   * - the inverse pass taken for the forward pass
     - full_scale, weight_race, line_rate_despreader, ahb_reset, eq_reset,
       reset_sweep, registers
   * - lane 1 left out
     - eq_reset: "carrier 1 antenna 1 above the bound ... returns 00000018"
   * - one ID bit wrong (32'h4644_4540)
     - registers ("ID byte read ... returns 46444540"), both_resets,
       ahb_reset, reset_sweep, eq_reset
   * - the twiddle product left out of the forward check
     - eq_reset: "carrier 0 twiddle product clipped on antenna 0 ...
       returns 00000000"

Not tested in the bench: a saturation in the same cycle as a clearing
read, and the two cycles from a result to bits 9:8, which it cannot time
without reaching inside the design; a forward clip in another pass than
F7; a forward clip while the other carrier's block runs.

Project checks and proofs
-------------------------

``make compact-eco-checks`` on the layout: reset on the RTL, the
synthesized netlist and the layout, pass; scan shift through all 8
chains with the used spares, pass; stage table pass (``runs/33-eco-layout.rst``);
fanout report pass; clock report pass (insertion 2.305 ns, skew 0.211 ns);
outline check on release 4.0's placement pass; current check pass (worst
10.1% of the Metal1 limit); spare list pass and both probes fail the check
as expected; the slack of the changed paths passes at both corners.

``make compact-eco-equivalence``: the final netlist is EQUIVALENT to the
patched RTL (exit 0), and all 19 probes are found different, release 3.1's
13 and one on each used spare flip-flop:

.. code-block:: text

   equivalence probe: spare_i26_flop_0 inverted, found different
   ...
   equivalence probe: spare_i00_flop_0 inverted, found different

Checks seen to fail
-------------------

- The spare list on a used list without a used NAND2's row, and on a
  layout with that NAND2 one site east (``make
  compact-eco-spare-list-probe``), and on 19 hand-broken inputs in its
  development.
- The ECO timing report on a used list that names a missing cell.
- The mask comparison on a layer that neither GDS holds.
- The power table on a used list with no instance column:
  ``power table: FAIL, ... has no instance column``.
- The rewiring's own start check on a pin that was not on the net the
  map expects (``runs/32-eco-attempts.rst``).

CI
--

``.ci/run`` in a clean clone at commit 04cc046 with an empty HOME passed
in 8 minutes 32 seconds, release 4.1's model tests (79) and its lock,
design and bench checks included, and again at commit 5192393 in 8
minutes 44 seconds.

Clean rebuild
-------------

``make signoff`` in a clean clone at commit b99970e, with an empty build
folder, rebuilt all seven levels and exited 0 in 74 minutes 26 seconds.
Every whole run ended SIGNOFF PASS: fde (29 checks), fde_eco, fde_fast,
fde_lp, fde_lp_eco, fde_compact and fde_compact_eco (30 each; the lock is
N/A in a clone). Every project check, spare list probe, equivalence proof
and probe passed, release 4.1's 19 probes included. The final DEFs are
byte-equal to the signed-off ones:

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF (md5)
   * - fde
     - b5511279d9120b7c639c64d71867bf0e
   * - fde_eco
     - 7e48cce670a721edd436d06b0556bec6
   * - fde_fast
     - dfe5c6c01219068a0dc1ec8ea8a2dca1
   * - fde_lp
     - 6618888d0a3e24b14d5902bc484fd1ff
   * - fde_lp_eco
     - 232ea4cd992f792201855f0e6ea820e3
   * - fde_compact
     - 6f2298dd2b6c64a41d0869d1692cafda
   * - fde_compact_eco
     - 00e245bdbc2d95a4e6b01b0fef27ff8f

Whole runs stayed at most four at a time: release 4.1's follows release
3.0's in its own chain.
