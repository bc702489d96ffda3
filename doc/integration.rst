Andkhoy-FDE integration notes
=============================

Andkhoy-FDE is delivered as one hardened block, fde, for IHP SG13G2. It
holds its eight SRAM macros, so you place it as a single macro. Its outline
is a 1.6:1 rectangle with the long side east-west, about 2.2 by 1.4 mm, and
the LEF gives the exact size. The ports, the protocols, the registers and
the reset rules are specified in the interface document.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 10 16 20 18 36

   * - Clock
     - Entry
     - Frequency
     - Uncertainty (setup, hold)
     - Inside the block
   * - eq_clk
     - southwest corner
     - 115 MHz, 25 MHz in scan shift
     - 0.25 ns, 0.05 ns
     - a trunk along the south strip and up the spine, then a balanced tree
       to every register and the eight SRAMs
   * - hclk
     - south edge
     - 61.44 MHz, 25 MHz in scan shift
     - 0.5 ns, 0.05 ns
     - only the AHB slave and its half of the crossing, in the south strip

The two clocks are asynchronous. Every signal that crosses between them
goes through a two-stage synchronizer or the AHB slave's four-phase
handshake, so declare them as asynchronous clock groups in your
constraints. The eq_clk tree is built to an insertion delay of at most
2.7 ns and a skew of at most 0.6 ns. The Liberty views carry the insertion
delay measured on the layout, and you balance the modem's tree against it.
Clock gates inside the block stop each lane, the weight unit's pipeline and
the output stage while they are idle.

Resets
------

eq_rst_n enters at the southwest corner and hresetn on the south edge.
Both are active low, asserted asynchronously and released through a
synchronizer inside the block, so they need no timing relation to either
clock. Their minimum lengths, the effect of each reset alone and the weight
reload that every eq_rst_n requires are given in the interface document
(section Resets).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Edge
     - Ports
     - Neighbour
   * - west, at the height of the rings
     - chip_in_data, chip_in_carrier, chip_in_valid
     - front-end filter, adjacent
   * - south
     - weight_in_data, weight_in_addr, weight_in_valid, weight_in_ready
     - weight source
   * - south
     - hsel, haddr, htrans, hwrite, hsize, hwdata, hready, hrdata,
       hreadyout, hresp, hclk, hresetn, scan_en, test_mode, scan_in,
       scan_out
     - AHB fabric and test control
   * - southwest corner
     - eq_clk, eq_rst_n
     - modem clock generator
   * - east, at the height of the lanes
     - chip_out_data, chip_out_carrier, chip_out_valid, chip_out_ready
     - despreaders, across the spine

The block is timed with an sg13g2_buf_4 driving every input and a load of
20 fF on every output, 50 fF on the chip_out ports. Your paths to and from
the pins must fit into the external delays of the interface document.

Routing and power
-----------------

Signals inside the block use Metal1 to Metal5. The power grid uses Metal5
and TopMetal1, with the standard-cell rails on Metal1. TopMetal1 straps run
north-south over the whole block and are its supply pins in the LEF, so the
modem's TopMetal2 grid can drop onto them anywhere. The block uses no
TopMetal2, which is left to the modem top for its grid and its routing over
the block.

The supply is VDD at 1.2 V nominal (1.08 V at the slow corner) and ground
is VSS. The SRAMs' supplies are joined to them inside the block.

Static IR drop is limited to 3% per rail from the modem's supply to the
cells. The drop in the modem's grid down to the block's TopMetal1 pins adds
to the drop inside the block, so the two levels share the 3%. The block's
own drop, measured from its pins, is recorded in its sign-off run, and the
modem's grid must keep its drop to the block's pins within the rest. DC
current densities stay within the limits of the technology LEF.

Hand-off views
--------------

``make views`` runs the flow from a clean checkout and writes every view into
``build/views/``.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - Content
   * - layout
     - fde.gds
     - the final layout with the SRAM macros merged
   * - abstract
     - fde.lef
     - outline, pins, obstructions and the TopMetal1 supply straps
   * - timing model
     - fde_slow.lib, fde_fast.lib
     - slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners
   * - netlist
     - fde.v
     - the final netlist with scan chains, clock tree and repair buffers
   * - parasitics
     - fde_slow.spef, fde_fast.spef
     - extracted from the final layout, one file a corner
   * - constraints
     - fde_func.sdc, fde_shift.sdc
     - one file a mode, with clocks, port delays, drivers and loads

The per-stage timing table and the fanout report that go with the views are
written by ``make signoff`` and kept in the run records.

Scan
----

Every flip-flop is a scan flip-flop. The block has eight chains: chains 0
to 6 hold the eq_clk flip-flops and chain 7 the hclk flip-flops, so no
chain crosses a clock domain. Chain n runs from scan_in[n] to scan_out[n].

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 24 40

   * - Mode
     - test_mode
     - scan_en
     - Clocks
     - Notes
   * - func
     - 0
     - 0
     - 115 MHz and 61.44 MHz
     - normal operation
   * - shift
     - 1
     - 1
     - both at 25 MHz
     - the SRAMs are disabled, the clock gates are open and the resets
       follow the pins directly

Only these two modes are timed. In capture (test_mode 1, scan_en 0) the
paths are the functional ones, and the resets still follow the pins.
