Routing, ECO, GDS and views
===========================

With the global route clean, detailed routing ended with 0 violations and
0 antenna violations (19 diodes from the global route's repair, 1 from the
router). Fill uses sg13g2_fill_1 to sg13g2_fill_8 only.

The ECO step times the routed database on its extracted parasitics, with
the capacitance scaled 1.12 at the slow corner and 0.88 at the fast one as
the sign-off does. It found one hold miss in both modes at the fast corner,
and repaired it with 223 hold buffers and a detailed route of the touched
nets (0 violations):

.. list-table::
   :header-rows: 1

   * - Extracted, before and after the ECO
     - Before
     - After
   * - Setup WNS func, slow (ns)
     - +0.840
     - +0.840
   * - Hold WNS func, fast (ns)
     - -0.003
     - +0.117
   * - Hold WNS shift, fast (ns)
     - -0.003
     - +0.117

The first sign-off run of slack, electrical and clocks on that layout
failed one item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 56 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[7]

Scan chain 7 ends on u_ahb_regs.cross_request_q, whose output also feeds the
crossing's synchronizer, and the stitching connects the port to that net.
The post-tree hook now gives every output port that a register or gate
drives a buffer of its own (scan_out[3] and scan_out[7] in this netlist).
The second run passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 64 s
   PASS  clocks       16 of 16 items passed, 127 s
   figures: period_ns=8.695 setup_slack_ns=0.96182 hold_slack_ns=0.12387

Electrical passed too (the run ended PARTIAL because of --only). The worst
setup path is lane 0's stage C, from u_lane0.kind_q[0] through rounding and
saturation to the data pins of u_lane0_bank_b (+0.962 ns, clock at the
launch register 1.910 ns, 0.306 ns of it in the lane's clock gate). The
worst hold slack is +0.124 ns at the fast corner. Other
figures of that run: clock latency 1.834 ns, clock skew 0.277 ns, clock
slew 124 ps at the typical corner, port skew 0.167 ns. The project's own
clock report on the final layout read an insertion delay of 1.611 ns and a
skew of 0.405 ns at the slow corner (SRAM clock pins 1.21 ns, the weight
unit's last registers 1.61 ns). These two figures are too low: that report
extracted the DEF without the clock nets' wires (see record 11).

The trunk was not bound to layers: the router put the south-strip runs on
Metal5 and the spine on Metal4, as the specification draws it. No signal
wire lies above Metal5 and the GDS has no shape on TopMetal2.

Not run here: DRC and LVS decks, antenna and routing checks of the sign-off,
IR drop and power, equivalence of the routed netlist.
