Release 4.1: feasibility of the forward saturation flags on release 4.0
========================================================================

The study read release 4.0's final netlist and database (the layout of
commit 5b85538, final DEF 6f2298dd2b6c64a41d0869d1692cafda) before the
bit positions and the clear rule were fixed. It traced the fan-in of each
register that the change touches, listed the spares of the islands near
each, and mapped the change onto them. The result is the table in the
specification (The metal-only change, Feasibility study) and the map
``compact_eco/spare_map.tcl``.

What the netlist has
--------------------

The lanes' saturation check of release 3.1 forms the OR of its sum and
difference tests before it gates that with ``m_valid`` and the inverse
pass, in both lanes, so the forward clip needs no XOR2 to rebuild it:

.. code-block:: text

   lane 1: u_lane1._4407_ NAND3 (inverse pass, m_valid, u_lane1._1979_)
           u_lane1._1979_ = O21AI u_lane1._4406_ at (1437.6, 982.8), the clip
   lane 0: remap10813 NOR2 (~(m_valid & inverse pass), u_lane0._1977_)
           u_lane0._1977_ = NOR3 u_lane0._4392_ at (386.4, 914.8), the clip inverted
           net5276 = ~inverse pass, net5302 = inverse pass (lane 1)

On the eq_clk side, ``u_ahb_regs.u_eq_regs._005_`` is the cycle that acts
on a request (NOR2B of the acknowledge and the synchronized request) and
``u_ahb_regs.u_eq_regs._065_`` the STATUS select decode (NOR2B of
``cross_select_q``). The next states of ``cross_read_data_q[8]`` and
``[9]`` are inverters of A22OIs of the BLOCKS and BLOCK_CYCLES terms, so
they are 0 whenever STATUS is selected. On the hclk side, the ID bits that
are 1 are NAND2s of ``u_ahb_regs._148_`` (no ID read, inverted) and the
bit's read path, and the bits that are 0 are inverters of the read path.
``cross_select_q[0]`` loads ``pending_select_q[0]`` through the A22OI
``u_ahb_regs._306_``. No hclk register holds hwdata bits 9:8.

The reset tree after the test_mode bypass (the multiplexer
``u_eq_reset_sync._01_``) reaches the STATUS registers through
``net6549`` (5 loads) and lane 0's and lane 1's islands through
``net10743`` and ``net10057`` (3 loads each), all through buffers alone.

Islands and the map
-------------------

.. list-table::
   :header-rows: 1

   * - Island
     - Place (um)
     - Takes
   * - spare_i26
     - 320, 960 (lane 0, 105 um from the check)
     - lane 0's forward clip and its pulse pair: NAND2, NOR2, MUX2, A21OI,
       INV, 2 flip-flops, BUF4, BUF2
   * - spare_i28
     - 1,385, 994 (lane 1, 64 um from the check)
     - the same for lane 1
   * - spare_i03
     - 1,760, 253 (eq_clk register block)
     - FWD_SATURATED0 (flip-flop, A21OI, INV, O21AI), the STATUS read
       (NAND2), read data bit 8 (MUX2)
   * - spare_i00
     - 1,850, 128 (AHB slave)
     - FWD_SATURATED1 (flip-flop, A21OI, INV, O21AI), read data bit 9
       (MUX2), select bit 0 of a read (INV, NOR2), ID bit 6 (NAND2)

That is 6 flip-flops and 26 gates of the 480 spares. ID bits 4 and 5 need
no spare: each bit's NAND2 takes its read path on both inputs. Each pulse
crosses the 1.3 to 2.4 mm from its lane to the flags behind a spare
buffer. A MUX2 per lane splits the carrier 0 pulse and an A21OI with an
inverter the carrier 1 pulse, so that each island's one MUX2 suffices.

Before the route, the rewired database (``7_3_grt.odb``) was written as a
netlist and proved equal to the RTL with the new patch by the
equivalence checker (``build/compact_eco/equivalence``):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one),
   assuming inputs held at constants: scan_en=0; ...

Not done
--------

No other island arrangement was laid out. The lanes' islands lie 286 to
493 um from the pass-control registers whose nets they read; the study
judged those nets early in the cycle, and the layout's slack bears that
out (``runs/33-eco-layout.rst``).
