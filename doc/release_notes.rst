Andkhoy-FDE release notes
=========================

Release 6.0
-----------

Release 6.0 is release 5.0 with a memory built-in self-test of its six
SRAM macros, for a modem's production test and its power-on self-test,
which the scan chains do not reach. A controller runs March C- with a
solid and a checkerboard background on the macros that MBIST_CTRL selects,
one operation an eq_clk cycle through each macro's functional port, and a
collar in each bank port compares every test read at the capture
register. It is a new layout in release 5.0's outline with its pins, so a
modem top that took release 5.0 takes it unchanged. Its RTL is release
5.0's with a sixth patch, ``mbist/memory_bist.patch``, which also carries
the model, the sign-off bench, a fault-injection bench and the reset
bench. It builds by ``make mbist`` into ``build/mbist``, and its sign-off
configuration is ``signoff/fde_mbist.toml``, which includes release 5.0's
limits with the die held to at most 2,092,000 um2 and the test's length to
20,480 to 25,000 cycles. The specification gives the test, the collars,
the hold, the timing and the power (The memory self-test), the interface
the registers and their rules (Memory self-test), and the integration
notes the production and power-on routines (Release 6.0).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 6.0
   * - Commit
     - 28c4809 (the layout); the record row in ``runs/signoff.csv`` from
       the record run's figures
   * - RTL
     - release 5.0's with ``mbist/memory_bist.patch``; the final netlist
       is proved equal to it, and 33 probes are found different
       (``runs/43-release-6.0.rst``)
   * - Outline and pins
     - release 5.0's: core 1,806.72 by 1,130.22 um at 71.98% starting
       utilization, die 1,825.92 by 1,145.34 um (2,091,299 um2); pins,
       pin order and outline frozen against release 5.0's final DEF
   * - Layout
     - stage R 89.7% (u_ring) and 90.1% (u_weight), clock leads of 0.301
       and 0.278 ns, eq_clk insertion 2.192 ns with a skew of 0.463 ns
       (``runs/42-mbist-layout.rst``)
   * - Sign-off
     - record run: every check passed, power 34.909 mW, setup +0.088 ns,
       hold +0.143 ns; record and release runs in
       ``runs/43-release-6.0.rst``
   * - Record
     - ``runs/40-mbist-placement-study.rst`` to
       ``runs/43-release-6.0.rst``; figures in ``runs/signoff.csv`` under
       fde_mbist

What changed
~~~~~~~~~~~~

- Registers MBIST_CTRL (0x010, SELECT and START), MBIST_STATUS (0x014,
  BUSY, DONE and FAIL) and MBIST_FAIL (0x018, the first failing read). A
  write to 0x014 or 0x018 changes nothing: the AHB slave decodes an
  MBIST_CTRL write on the hclk side.
- A test takes exactly 20,485 cycles of eq_clk (about 178 us) whatever
  SELECT holds, and holds the datapath in reset from START to DONE, as
  eq_rst_n does. Afterwards every memory's contents are undefined, and the
  weights of both carriers must be loaded again.
- A test of all six draws 36.80 mW at the typical corner, a little above
  the workload, and a test of u_ring or u_weight alone about 16 mW.
- The ID register reads 32'h4644_4560.
- The scan chains hold 564 or 565 eq_clk flip-flops each (chains 0 to 6)
  and 72 hclk flip-flops (chain 7).
- 500 spare cells in 31 islands, 4 of them hclk flip-flops in the two
  islands within 150 um of the AHB slave (release 5.0: 470 in 29 islands,
  6 hclk flip-flops in three).

What did not change
~~~~~~~~~~~~~~~~~~~

While no test runs, the function, every port, register, STATUS bit and
cycle, the clock and reset rules and the port budgets are release 5.0's.
Releases 1.0 to 5.0 rebuild with byte-equal final DEFs (see
``runs/43-release-6.0.rst``).

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Where it stands
   * - the patched model's tests
     - 103 passed
   * - sign-off bench, twelve runs in Verilator and the simulator
     - 12 of 12 in both; sign-off bench 16 of 16 (43 s), coverage 97.05%
       and 97.32%, mutants 26 of 30 and 18 of 20, gate level 24 of 24
       (``runs/43-release-6.0.rst``)
   * - fault-injection bench, in Verilator and the simulator
     - 427 tests, every fault kind in every macro, the failing bit of
       every bit of every macro; 11 of 11 hand-made RTL copies caught
   * - outline check at 72.0 +-1% and its probe on release 5.0's start
     - 71.98% (``runs/40-mbist-placement-study.rst``)
   * - trial global route
     - no overflow (``runs/41-mbist-trial-routes.rst``)
   * - clock lead on the routed layout, 0.20 to 0.35 ns
     - 0.301 and 0.278 ns (``runs/42-mbist-layout.rst``)
   * - sign-off, equivalence proof, power and IR drop
     - every check passed; equivalent with 33 probes found different;
       34.909 mW; 0.101% on each rail (``runs/43-release-6.0.rst``)

Release 5.0
-----------

Release 5.0, the six-macro derivative, is release 4.1's function in a
smaller block with six SRAM macros instead of eight, for modem tops that
pay for every macro and every square millimetre. The two overlap rings
share one 1024x64 memory, u_ring, and the two weight rows another,
u_weight, beside the four 256x64 lane banks. It is a new layout at 115 MHz
with release 4.1's constraints, ports, pin order, registers and STATUS
flags. Its RTL is release 4.1's with a fifth patch, ``six/six_macro.patch``,
which also carries the model, testbench and case changes. It builds by
``make six`` into ``build/six``, and its sign-off configuration is
``signoff/fde_six.toml``, which includes release 4.0's limits with the die
held to at most 2,150,000 um2 and the workload power to at most 35.9 mW.
The specification gives the memories, the timing at the memories, the
outline and the floorplan (The six-macro derivative), and the interface
the changed rules (Weight input, Latency and throughput, Output stalls
and overrun).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 5.0
   * - Commit
     - 8c4b32d (the layout); the record row in ``runs/signoff.csv`` at
       82abd9d
   * - RTL
     - release 4.1's with ``six/six_macro.patch``; the final netlist is
       proved equal to it, and 27 probes are found different
       (``runs/39-release-5.0.rst``)
   * - Outline
     - core 1,806.72 by 1,130.22 um at 69.90% starting utilization; die
       1,825.92 by 1,145.34 um (2,091,299 um2), 5.7% below release 4.1's
   * - Pins
     - release 4.1's edges and order (sign-off frozen pin_order), at new
       positions
   * - Layout
     - stage R 7.833 ns (90.1%) for u_ring and 7.806 ns (89.8%) for
       u_weight, clock leads of 0.297 and 0.291 ns, eq_clk insertion
       2.156 ns with a skew of 0.416 ns, setup +0.613 ns and hold
       +0.131 ns in the flow (``runs/38-six-layout.rst``)
   * - Sign-off
     - record run SIGNOFF PASS (30 checks), power 34.369 mW, setup
       +0.612 ns, hold +0.127 ns; release run in
       ``runs/39-release-5.0.rst``
   * - Record
     - ``runs/36-six-timing-study.rst`` to ``runs/39-release-5.0.rst``;
       figures in ``runs/signoff.csv`` under fde_six

What changed
~~~~~~~~~~~~

- Six SRAM macros: two RM_IHPSG13_1P_1024x64_c2_bm_bist (u_ring and
  u_weight) and four RM_IHPSG13_1P_256x64_c2_bm_bist. The macro area falls
  from 973,132 to 900,614 um2.
- The outline and the die, 1,825.92 by 1,145.34 um against 1,880.64 by
  1,179.36 um, and a new floorplan, clock tree, grid offset and layout.
  The pins keep their edges and order at new positions, so the modem top
  moves only its wires.
- The weight port writes a held weight as two words into u_weight, only
  while no weighting pass of either carrier runs. It takes at most one
  weight in three cycles (a table of 512 in at least 1,536 cycles), and a
  weight taken during a weighting pass of either carrier waits for the
  pass's end, 517 cycles from its first read. As before, a weight of a
  carrier taken in the cycle before that carrier's pass starts is used
  from its next block.
- The first forward pass yields to the chips of both carriers, so a block
  takes about 2,833 cycles and the latency is about 2,844 cycles, or about
  5,680 behind the other carrier's block (against 2,823, 2,834 and 5,661).
  After a long output stall the block catches up by 84 cycles a block
  pair instead of 104.
- The ID register reads 32'h4644_4550.
- The scan chains hold 526 or 527 eq_clk flip-flops each (chains 0 to 6)
  and 62 hclk flip-flops (chain 7).
- 470 spare cells in 29 islands, among them 6 hclk spare flip-flops in the
  three islands beside the AHB slave, for a later write-1-to-clear bit.

What did not change
~~~~~~~~~~~~~~~~~~~

The function, every register and STATUS bit with its rules and firmware
routine, the ports and their budgets, the clock and reset rules and the
longest single output stall (about 6,800 cycles) are release 4.1's.
Releases 1.0 to 4.1 rebuild with byte-equal final DEFs (see
``runs/39-release-5.0.rst``).

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Where it stands
   * - the patched model's tests
     - 84 passed
   * - testbench, twelve runs in Verilator and the simulator
     - 12 of 12 in both (19.9 s of Verilator); sign-off bench 16 of 16,
       coverage 99.54% and 99.27%, mutants 29 of 30 and 19 of 20, gate
       level 24 of 24 (``runs/39-release-5.0.rst``)
   * - outline check at 70 +-1% and its probe on release 4.0's outline
     - 69.90% (``runs/37-six-trial-routes.rst``)
   * - timing study at placement
     - pass, stage R 8.033 and 8.007 ns with no lead
       (``runs/36-six-timing-study.rst``)
   * - clock lead on the routed layout, 0.20 to 0.35 ns
     - 0.297 and 0.291 ns (``runs/38-six-layout.rst``)
   * - spare list with its probes, the hclk probe included
     - 470 spares in 29 islands (``runs/38-six-layout.rst``)
   * - sign-off, equivalence proof, power and IR drop
     - SIGNOFF PASS; equivalent with 27 probes found different; 34.369 mW;
       0.102% and 0.109% (``runs/39-release-5.0.rst``)

Release 4.1
-----------

Release 4.1 is release 4.0 with two STATUS flags that report a saturated
forward transform, FWD_SATURATED0 and FWD_SATURATED1 (bits 8 and 9), read
to clear, and the ID 32'h4644_4541. It is a metal-only ECO on release
4.0's routed layout: 32 of release 4.0's 480 spare cells take the new
function, and no cell is added, removed, resized or moved. It builds by
``make compact-eco`` into ``build/compact_eco`` from a copy of release
4.0's final database, with a fourth patch on release 3.1's sources
(``compact_eco/forward_saturation.patch``). The interface gives the
flags' rules (Forward saturation flags), and the specification the study,
the gate map and the layout (The metal-only change). Its sign-off
configuration is ``signoff/fde_compact_eco.toml``, which includes release
4.0's limits and freezes the base layers, placement, clock tree, pins, pin
order, outline and the layers above Metal5 against release 4.0's final
DEF.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 4.1
   * - Commit
     - b99970e; record and release runs on the layout built from 07f4050
       (final DEF 00e245bdbc2d95a4e6b01b0fef27ff8f). ``make signoff`` in a
       clean clone at b99970e rebuilt the seven layouts, with release 4.1's
       final DEF byte-equal to the one signed off and the other six
       byte-equal to releases 1.0 to 4.0
   * - RTL
     - release 3.1's with ``compact_eco/forward_saturation.patch``; the
       final netlist is proved equal to it by the equivalence checker,
       with 19 probes found different, one on each used spare flip-flop
   * - Cells, places, clock tree, pins, outline
     - release 4.0's (sign-off frozen, 10 of 10): 0 cells added, removed,
       moved or resized; 71 nets rewired and one neighbour rerouted
   * - Masks changed
     - Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5. Activ,
       GatPoly, pSD, NWell, Cont, Metal1, TopVia1 and TopMetal1 are
       unchanged
   * - Sign-off
     - SIGNOFF PASS for ``signoff/fde_compact_eco.toml``, 30 checks, power
       34.607 mW (release 4.0: 34.601 mW); record and release runs pass
   * - Record
     - ``runs/31-eco-feasibility.rst`` to ``runs/34-release-4.1.rst``;
       figures in ``runs/signoff.csv`` under fde_compact_eco

What changed
~~~~~~~~~~~~

- Each FFT lane flags a result of a forward pass that lies outside the
  16-bit range before it is saturated, from the same check as the
  inverse flags, tapped before its inverse-pass gate. A pulse register for
  each carrier beside each lane holds it, and the sticky bits 9:8 take
  both lanes' pulses.
- Any STATUS read, of any size, returns bits 9:8 and clears them. Writes
  never clear them. A write crosses to the eq_clk side with select bit 0
  low, so that side tells a STATUS read from a STATUS write.
- The ID register reads 32'h4644_4541.
- The spare list gives each spare as used or free, and the hand-off views
  add an ECO change list: the spares used, the nets changed and the masks
  changed.

What did not change
~~~~~~~~~~~~~~~~~~~

Every other bit and register, the ports, cycles and latency, the clock and
reset rules, the timing budgets and the clock insertion are release 4.0's.
Releases 1.0 to 4.0 rebuild with byte-equal final DEFs.

Release 4.0
-----------

Release 4.0, the compact build, is release 3.1's function, cycle for
cycle, in a die of 1,880.64 by 1,179.36 um (2,217,952 um2), 24.8% smaller
than the 2,951,085 um2 of releases 1.0 to 3.1, for modem tops with less
room. Its RTL is release 3.1's, the three release patches applied
unchanged, and its registers, ports, cycles, constraints, port budgets and
clock gates are release 3.1's. It is a new layout at 70% starting
utilization, by intent and for this build alone, instead of the
requirements' 53%. The pins keep release 3.1's edges and order along each
edge, at new positions, so the modem top only moves its wires. Thirty
islands of spare cells, 480 cells with 60 spare flip-flops on the free
eq_clk and its scan chains, wait for metal-only ECOs. It builds by ``make
compact`` into ``build/compact``, and its sign-off configuration is
``signoff/fde_compact.toml``, which includes the build's locked limits
(release 3.0's, the die held to at most 2,300,000 um2) and freezes the pin
order against release 3.1's final DEF. The specification gives the
outline, the floorplan and the spares (The compact build).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 4.0
   * - Commit
     - 5b85538; record and release runs on the layout of 944aeb9.
       ``make signoff`` in a clean clone at 5b85538 rebuilt the six
       layouts, with release 4.0's final DEF byte-equal to the one signed
       off and the other five byte-equal to releases 1.0 to 3.1
   * - RTL
     - release 3.1's, unchanged; the final netlist is proved equal to it
       by the equivalence checker, with release 3.1's 13 probes found
       different
   * - Outline
     - core 1,861.44 by 1,164.24 um at 69.95% starting utilization; die
       1,880.64 by 1,179.36 um
   * - Pins
     - release 3.1's edges and order (sign-off frozen pin_order, 0
       changes), at the positions the integration notes give
   * - Sign-off
     - SIGNOFF PASS for ``signoff/fde_compact.toml``, 30 checks, power
       34.601 mW (release 3.1: 34.583 mW); record and release runs pass
   * - Record
     - ``runs/28-compact-trial-route.rst``, ``runs/29-compact-layout.rst``
       and ``runs/30-release-4.0.rst``; figures in ``runs/signoff.csv``
       under fde_compact

What changed
~~~~~~~~~~~~

- The outline, the floorplan, the pin positions, the clock trunk (1,510 um
  and seven buffers) and the layout. The side columns of release 1.0 are
  gone: the input writer sits at the west end of channel B, the output
  stage at the east end of channel A, and the weight holding register and
  the sequencer in the spine between the rings.
- Spare-cell islands, each of two scan flip-flops with reset and ten spare
  gates (NAND2, NOR2, two inverters, AND-OR, OR-AND, a 2-input
  multiplexer, XOR2 and two buffers) with their tie cells. The integration
  notes give their list and how a metal-only ECO takes one.
- The scan chains hold 546 or 547 eq_clk flip-flops each, the spares
  included, and 56 hclk flip-flops.
- The hand-off views add the spare list (``spare_list.csv``).

What did not change
~~~~~~~~~~~~~~~~~~~

The function, the register map, the ID (32'h4644_4531), the cycles and
latency, the clock and reset rules and the timing budgets are release
3.1's. Releases 1.0 to 3.1 rebuild with byte-equal final DEFs.

Release 3.1
-----------

Release 3.1 is release 3.0 with two STATUS flags that report a saturated
inverse transform, INV_SATURATED0 and INV_SATURATED1 (bits 6 and 7), and
an ID that names the release, 32'h4644_4531. Its equalized chips, ports,
handshakes, cycles and every other register are release 3.0's, and so are
its pins, outline, power grid, placement and clock tree: it is a
functional ECO on release 3.0's routed database, built by ``make lp-eco``
into ``build/lp_eco`` from release 3.0's patched sources with a third
patch (``lp_eco/inverse_saturation.patch``). The interface gives the flags'
rules (Inverse saturation flags, Release identity), and the specification
the check, the ECO and the bound below which no forward pass saturates
(Number formats, Release 3.1 ECO). Its sign-off configuration is
``signoff/fde_lp_eco.toml``, which includes release 3.0's locked limits,
the power goal of at most 35.9 mW included, and freezes pins, pin order,
outline, placement and clock tree against release 3.0's final DEF.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 3.1
   * - Commit
     - 9239f04; code and build inputs of the layout as of fd00170, the
       patch as of 8a20851. ``make signoff`` in a clean clone rebuilt the
       five layouts, with release 3.1's final DEF byte-equal to the one
       signed off and the other four byte-equal to releases 1.0 to 3.0
   * - RTL
     - release 3.0's RTL with ``lp_eco/inverse_saturation.patch``; proved
       equal to release 3.0's RTL on every output but hrdata by the
       equivalence checker (``make lp-eco-rtl-equivalence-probe``)
   * - Outline, pins, pin order, placement, clock tree
     - release 3.0's (sign-off frozen, 6 of 6): 1,275 cells added, 8
       removed, none moved or resized
   * - Sign-off
     - SIGNOFF PASS for ``signoff/fde_lp_eco.toml``, 30 checks, power
       34.583 mW; record and release runs pass
   * - Record
     - ``runs/25-lp-eco-layout.rst``, ``runs/26-testbench-survivors.rst``
       and ``runs/27-release-3.1.rst``; figures in ``runs/signoff.csv``
       under fde_lp_eco

What changed
~~~~~~~~~~~~

- Each FFT lane flags a result of an inverse pass that lies outside the
  16-bit range before it is saturated: the sum of a pass that does not
  halve, and the rounded product of the difference and the twiddle in
  every pass. A pulse register for each carrier takes both lanes' flags,
  and STATUS keeps them as sticky W1C bits 7:6, cleared by writing 1 in
  byte lane 0 with the crossing and clear rules of SATURATED0 and
  SATURATED1.
- The ID register reads 32'h4644_4531: "FDE", release 3.1.
- hwdata[7:6] now load the block, so the LEF gives them antenna data.
- The testbench catches the AHB read data taken late in the crossing, a
  mutant that survived releases 1.0 to 2.0, and covers the new flags and
  the ID (``runs/26-testbench-survivors.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.1
   * - power, workload at the typical corner
     - 34.10 mW
     - 34.58 mW
   * - setup and hold slack
     - +0.969 and +0.144 ns
     - +0.511 and +0.144 ns
   * - worst setup path
     - lane stage C
     - a lane's product register to the pulse register, 91.2% of the period
   * - eq_clk insertion and skew, clock report
     - 2.549 and 0.220 ns
     - 2.547 and 0.219 ns
   * - scan chains, eq_clk and hclk
     - 537 or 538, and 54
     - 538 or 539, and 56
   * - mutants caught, all and control draws
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20

The eq_clk clock arcs of the views are release 3.0's within a few ps, since
the tree only gained sinks on leaves with a free load.

Release 3.0
-----------

Release 3.0 is release 1.1's function at 115 MHz with less power: 34.10 mW
on the workload at the typical corner, against release 1.1's 39.92 mW and
the goal of at most 35.9 mW. Its ports, registers and cycles are release
1.1's, cycle for cycle, and it has release 1.0's outline, pins and power
grid, so it drops into release 1.1's slot. It is a new layout, built by
``make lp`` into ``build/lp`` from release 1.1's patched RTL with a second
patch of clock gates (``lp/low_power.patch``) and release 1.0's scripts
with the release's settings (``lp/config.mk``). The specification gives
the power tables, the goal's derivation, the measures and those not taken
(Release 3.0 power). Its sign-off configuration is ``signoff/fde_lp.toml``
with the locked limits ``signoff/fde_lp.limits.toml`` (release 1.0's with
``power_mw`` at most 35.9) and a ``[frozen]`` table that holds pins, pin
order and outline to release 1.0's final DEF.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 3.0
   * - Commit
     - 9cc69b8; code and build inputs of the layout as of d1fd44c.
       ``make signoff`` in a clean clone rebuilt the four layouts, with release 3.0's final DEF
       byte-equal to the one signed off and the other three byte-equal to
       releases 1.0, 1.1 and 2.0
   * - RTL
     - release 1.0's frozen RTL with ``eco/status_saturation.patch`` and
       ``lp/low_power.patch``; proved equal to release 1.1's RTL by the
       equivalence checker (``make lp-rtl-equivalence-probe``)
   * - Outline, pins, pin order
     - release 1.0's (sign-off frozen, 3 of 3)
   * - Sign-off
     - SIGNOFF PASS for ``signoff/fde_lp.toml``, 30 checks, power 34.096
       mW; record and release runs pass
   * - Record
     - ``runs/21-power-analysis.rst`` to ``runs/24-release-3.0.rst``;
       figures in ``runs/signoff.csv`` under fde_lp

What changed
~~~~~~~~~~~~

- 19 clock gates on registers of the free clock: the read data of the
  eight bank ports, the input writer's input, ring write, pointer and
  block start registers, the sequencer's pass control, block start and
  finished-block registers, and the AHB registers' block counters, block
  lengths and read data. Each is enabled by its registers' own load
  condition and tested by scan_en.
- The clock trees are built of sg13g2_buf_2, _4 and _8 alone, where the
  builder had driven 440 leaf clusters with sg13g2_buf_16.
- The repairs aim 10% under every slew limit.
- The eq_clk tree is later: the Liberty views' clock tree arcs at the slow
  corner are 2.177 to 2.386 ns, against release 1.1's 1.749 to 2.009 ns.
  The port budgets in ns are release 1.0's and count from the block's mean
  clock arrival, as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 3.0
   * - power, workload at the typical corner
     - 39.92 mW
     - 34.10 mW
   * - clock, sequential, combinational, macro
     - 6.52, 11.91, 5.87, 15.62 mW
     - 3.78, 8.95, 5.75, 15.62 mW
   * - static IR drop, VDD and VSS
     - 0.1125% and 0.156%
     - 0.098% and 0.073%
   * - setup and hold slack
     - +0.946 and +0.125 ns
     - +0.969 and +0.144 ns
   * - eq_clk insertion and skew, clock report
     - 2.152 and 0.272 ns
     - 2.549 and 0.220 ns
   * - clock pin slew, typical corner
     - 122.1 ps
     - 102.8 ps
   * - logic cells, buffers and ties aside (synthesized cells)
     - 33,651 (35,570)
     - 31,899 (33,640), since the gates replace the enable multiplexers
   * - block cycles and latency
     - 2,823 and 2,834
     - 2,823 and 2,834

Weaknesses of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- Three mutants survive the locked testbench: 13 (a lane 0 bank a read
  grant stuck at 1), 26 (the weight unit's capture flag left out of the
  reset) and 99 (the output stage's second slot loaded in every cycle),
  release 1.0's survivors 13, 27 and 98 in a new draw. Each needs a better
  test in a later release.
- The input writer's pointer and chip count arrays are written behind one
  gate for each carrier, and the simulator warns of an array driven on two
  clocks. Both the RTL comparison and the equivalence checker prove them.
- The lane banks' power rests on the SRAM views' state tables, which the
  power run reads with A_MEN, A_WEN and A_REN taken as independent.
- The clock arcs of the views are about 0.4 ns later than release 1.1's.
- The weaknesses of release 1.1 stand.

Release 2.0.1
-------------

Release 2.0.1 signs off the 122.88 MHz grade of release 2.0. The layout,
the RTL and the function are those of release 2.0, and its final DEF is
byte-equal to it. What changes is the testbench, which hung in its
registers run at the grade's clocks and derived hclk from eq_clk (design
review G2).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 2.0.1
   * - Commit
     - 65c7f1c; ``make signoff`` in a clean clone rebuilt the three
       layouts with final DEFs byte-equal to releases 1.0, 1.1 and 2.0
   * - Sign-off
     - SIGNOFF PASS for ``signoff/fde_fast.toml``, 30 checks, and its
       record and release runs pass. Releases 1.0 and 1.1 end SIGNOFF PASS
       in the same run
   * - Record
     - ``runs/20-release-2.0.1.rst``

What changed
~~~~~~~~~~~~

- The testbench takes eq_clk from ``+period_ns``, hclk from
  ``+hclk_period_ns`` (16.276 ns by default), and hclk's start from
  ``+hclk_start_ns`` (3.1 ns by default). The grade's bench wrapper is
  gone, and the grade's bench top is ``fde_tb``.
- The test_mode reset check runs twice, with carrier 1 and then carrier 0
  chips offered through the reset, so a first-edge chip of each carrier is
  taken whatever the parity of the release cycle. After the first reset
  STATUS must show BUSY low after 191 chips and high after the 192nd, so a
  chip port that opens an edge late or early fails the check with its own
  message. The registers run is 6,785 cycles longer (6,790 at 8.138 ns),
  and its traffic's bound moves with it.
- ``eco/status_saturation.patch`` is regenerated against the corrected
  testbench. Its RTL, model and test-case hunks are unchanged, so the
  patched RTL is byte-equal to release 1.1's.
- CI also runs the grade's bench. ``make bench-clocks`` and ``make
  bench-probe`` run the testbench at both clock pairs from five hclk start
  times and on the chip port probes.

The other 11 runs behave as before, line for line, so the figures and the
power are unchanged.

.. list-table::
   :header-rows: 1

   * - Grade's check
     - Release 2.0
     - Release 2.0.1
   * - bench
     - 15 of 16
     - 16 of 16
   * - coverage, lines and branches
     - not measured
     - 99.18% and 99.05%
   * - mutants caught, all and control
     - not measured
     - 26 of 30 and 19 of 20
   * - gatesim
     - 22 of 24
     - 24 of 24

Weaknesses of release 2.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- At the exact 2:1 pair the reset sweep meets the AHB side's LAUNCH state
  at one phase only, so the grade's coverage misses the branch in which
  that state sees the eq_clk reset. Release 1.1's runs reach it.
- The test_mode reset check counts the first-edge chip through STATUS for
  carrier 1 only. The carrier 0 chip is checked by the output of the block
  that it opens.
- The patched registers run ends 5% short of its watchdog.
- The weaknesses of release 2.0 stand, except the pending testbench items,
  which are closed.

Release 2.0
-----------

Release 2.0 is a second grade of the block, with eq_clk at 122.88 MHz
(8.138 ns) in place of 115 MHz, so that the modem can run the equalizer
from the clock of its despreaders. It has release 1.1's function, bit for
bit, and release 1.0's outline, pins and power grid, so the modem top takes
either grade in the same slot. It is a new layout: the frozen RTL with
``eco/status_saturation.patch``, synthesized at 8.138 ns and placed and
routed anew by release 1.0's scripts with the grade's settings
(``fast/config.mk``). The specification derives its budgets and gives each
setting that differs from release 1.0 with its reason (The 122.88 MHz
grade). Its sign-off configuration is ``signoff/fde_fast.toml``, with the
grade's locked limits (release 1.0's with the period at 8.138 ns) and a
``[frozen]`` table that holds pins, pin order and outline to release 1.0's
final DEF.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 2.0
   * - Commit of the layout
     - 164a1a2; the final DEF equals, byte for byte, the one built at
       9724cc8, on which the figures were recorded
   * - RTL
     - release 1.0's frozen RTL with ``eco/status_saturation.patch``, as in
       release 1.1; no change for timing
   * - Outline, pins, pin order
     - release 1.0's (sign-off frozen, 3 of 3)
   * - Sign-off
     - not signed off: SIGNOFF OPEN, with bench, coverage, mutants and
       gatesim pending on the registers run of the locked testbench, which
       hangs at the grade's clocks for a reason in the testbench (design
       review G2). Every other check passes; see ``runs/19-release-2.0.rst``
   * - Record
     - ``runs/19-release-2.0.rst``; figures in ``runs/signoff.csv`` under
       fde_fast

What changed
~~~~~~~~~~~~

- eq_clk runs at 8.138 ns, and the reset and crossing bounds follow it
  (``constraints/fde_fast_func.sdc``). hclk stays at 16.276 ns, now exactly
  two eq_clk periods, and the clocks are still asynchronous.
- Synthesis and every repair work to the new period, and every repair
  keeps 0.7 ns of setup slack for the stage table's 92%.
- The floorplan's repair keeps the synthesized buffers, the scan enable
  tree keeps its placed sizes, and the pins are copied from release 1.0.
- The grade's estimates take the technology LEF's cut resistances, and its
  routed layout is extracted as the sign-off extracts it, so its repair,
  its views and the sign-off read the same parasitics.
- The scan chains are stitched anew: seven eq_clk chains of 544 or 545
  flip-flops and one hclk chain of 54.
- The bench runs the release 1.1 testbench, unchanged, inside
  ``fast/fde_fast_tb.sv``, which keeps hclk at 16.276 ns. Release 2.0.1
  corrects the testbench and removes the wrapper.

What is signed off
~~~~~~~~~~~~~~~~~~

The whole sign-off run of ``signoff/fde_fast.toml`` on the grade's layout,
in both modes at the slow, typical and fast corners, passes every check
but four, and those four are pending: 26 checks pass in the clean clone,
among them frozen, slack, clocks, electrical, power, ir, drc, lvs, equiv,
rtl and record, and the lock check, which a clean clone cannot run, passes
in the working checkout. The
four that fail all repeat the registers run of the release 1.1 testbench,
which at the exact 2:1 clock ratio waits for a chip that the testbench
never offers. Its other 11 runs pass at the grade's clocks on the RTL, the
synthesized netlist and the final netlist. Beside the run, ``make
fast-signoff`` ran the project's checks on the grade's layout (reset,
scan shift through all eight chains, stage table, fanout report, clock
report, outline and current density), all passing, and the equivalence
checker proved the final netlist equal to the patched RTL, with its seven
probes found different. The grade is not signed off, since its verdict is
SIGNOFF OPEN and not SIGNOFF PASS.

Figures beside releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 1.1
     - Release 1.0
   * - eq_clk
     - 122.88 MHz
     - 115 MHz
     - 115 MHz
   * - Setup slack, worst of both modes and three corners
     - +0.554 ns
     - +0.946 ns
     - +0.946 ns
   * - Hold slack, worst
     - +0.142 ns
     - +0.125 ns
     - +0.124 ns
   * - Placed cells; synthesized cells without buffers and ties
     - 42,279; 33,770
     - 41,435; 33,651
     - 41,149; 33,605
   * - Cell area, utilization of the core
     - 622,245 um2, 55.2%
     - 610,567 um2, 54.8%
     - 607,603 um2, 54.7%
   * - eq_clk insertion delay and skew, slow corner (clock report)
     - 2.277 ns, 0.274 ns
     - 2.152 ns, 0.272 ns
     - 2.127 ns, 0.330 ns
   * - Clock pin slew, typical corner
     - 122.6 ps
     - 122.1 ps
     - 119.2 ps
   * - Worst judged stage of the stage table
     - R, weight rows, 7.326 ns, 90.0% of 8.138 ns
     - R, rings, 86.2% of 8.695 ns
     - R, rings, 7.503 ns, 86.3% of 8.695 ns
   * - Register loads, worst
     - 24 (250 copies)
     - 24
     - 24 (248 copies)
   * - Static IR drop, VDD and VSS
     - 0.130%, 0.181%
     - 0.1125%, 0.156%
     - 0.112%, 0.156%
   * - DC current density, worst
     - 18.2% of the Metal1 limit
     - 15.7%
     - 15.7%
   * - Power on the workload, typical corner
     - 41.73 mW at 122.88 MHz (no budget)
     - 39.92 mW at 115 MHz
     - 39.86 mW at 115 MHz
   * - Block cycles and latency, workload
     - 2,823 and 2,834
     - 2,823 and 2,834
     - 2,823 and 2,834
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
     - 0, clean

Release 1.0's clock report and stage table read the flow's extraction and
the others the sign-off's. Release 1.0's layout read with the sign-off's
extraction gives 2.153 ns and 0.271 ns, and 7.499 ns on its rings.

The workload's power rises by 4.7% for a clock 6.9% faster. The SRAMs
take 16.60 mW against 15.62 mW in release 1.0, and the clock network
6.11 mW against 6.52 mW.

Weaknesses of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- The registers run of the locked testbench hangs at the grade's clocks,
  so the bench, coverage, mutants and gatesim checks of the grade are
  pending (design review G2). The design does what the testbench expects.
  The function is that of release 1.1, whose RTL passes all of them at
  115 MHz, and moving every hclk edge 1.0 to 9.1 ns later lets the run
  pass at 2:1 in a probe.
- Coverage and mutants were therefore not measured on the grade's runs;
  the RTL is release 1.1's, measured there.
- The ID register is the same in all releases, so firmware cannot tell the
  grade (G10).
- Stage R of the 512x64 SRAMs is 0.16 ns inside the stage table's 92%,
  with no clock step to hold it there: the tree of release 1.0's scripts
  clocks each SRAM 0.02 to 0.08 ns before its capture register (G1).
- The weaknesses of release 1.1 stand.

Rebuilding release 2.0
~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout::

   make fast fast-views   # release 1.0's placement, then the grade to GDS and its eleven views in build/fast/views
   make fast-signoff      # the same, release 1.0's GDS, the grade's whole sign-off run, its checks and its equivalence
   make signoff           # all three releases, with the grade's log in build/fast-signoff.log
   signoff run signoff/fde_fast.toml --release

Release 1.1
-----------

Release 1.1 adds two sticky flags to STATUS, SATURATED0 (bit 2) and
SATURATED1 (bit 3), which report that a weighting pass of that carrier
saturated a weighted sum. Firmware reads them to rescale the MMSE weights
and clears them by writing 1. The equalized chips are the same, bit for
bit, as in release 1.0. The interface document gives the flags in full
(Registers, Saturation flags, Where requests meet).

The change is a functional ECO on the routed database of release 1.0,
which make still builds from the frozen RTL and scripts. The RTL, model
and testbench change is ``eco/status_saturation.patch``, which make
applies to a copy under ``build/eco/src``, and ``make eco`` copies the fan-in
cones of the changed registers from the patched synthesis into the
database (see the specification, Release 1.1 ECO). Its sign-off
configuration is ``signoff/fde_eco.toml``, with the same locked limits, a
``[frozen]`` table against release 1.0 and the ECO's own goals.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.1
   * - Commit of the layout
     - 363e6bd
   * - RTL
     - release 1.0's frozen RTL with ``eco/status_saturation.patch``
   * - Outline, pins, pin order, placement of release 1.0, clock tree
     - unchanged (sign-off frozen, 6 of 6)
   * - Sign-off
     - SIGNOFF PASS in the whole run of ``make signoff`` and in the release
       run (``--release``), frozen included; see ``runs/17-release-1.1.rst``
   * - Record
     - ``runs/17-release-1.1.rst``; figures in ``runs/signoff.csv`` under
       fde_eco

Frozen figures
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Goal
   * - Cells added
     - 292: 282 gates of the copied cones, 6 scan flip-flops, 2 tie cells,
       2 input buffers
     - at most 294
   * - Cells removed
     - 6, the old read path of STATUS bits 3:2
     -
   * - Cells resized, cells moved
     - 0, 0
     - moved 0
   * - Nets rerouted
     - 520
     -
   * - Fillers
     - 376 taken out under new cells, 320 added in the gaps; every other
       filler keeps its name and place
     -

What changed for integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- STATUS bits 3:2 as above. hwdata[3:2] are now read, so the LEF gives
  those two pins antenna data; pins, layers and places are unchanged.
- The scan chains: chain 3 holds 548 flip-flops and chain 7 54, so a full
  load takes 548 shift cycles.
- The views are timed on the sign-off's own extraction, with the
  technology LEF's cut resistances. Their clock tree arcs are up to
  0.08 ns later than release 1.0's at the fast corner, almost all of it
  from the extraction: the ECO itself moves them by at most 0.005 ns. The
  integration notes give the figures.
- Power on the workload rises from 39.86 mW to 39.92 mW, mostly the
  copied sums of the weight unit.

What is signed off
~~~~~~~~~~~~~~~~~~

Every check of the sign-off command, in both modes at the slow, typical
and fast corners, on the ECO layout built by ``make signoff`` from a clean
checkout, with the bench, the RTL comparison and equivalence reading the
patched sources: 30 checks passed, among them frozen and the goals.
Beside it, ``make signoff`` ran the project's own checks on the ECO layout
(reset on the patched RTL, the patched netlist and the layout, scan shift
through all eight chains at their new lengths, stage table, fanout report,
clock report, outline and current density), and the equivalence checker
proved the ECO's final netlist equal to the patched RTL. The same run
rebuilt release 1.0, whose final DEF equals, byte for byte, the one that
release 1.0 was signed off on, and signed it off again.

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0
   * - Setup slack, worst of both modes and three corners
     - +0.946 ns
     - +0.946 ns
   * - Hold slack, worst
     - +0.125 ns
     - +0.124 ns
   * - Clock pin slew, typical corner
     - 122.1 ps
     - 119.2 ps
   * - eq_clk insertion delay and skew, slow corner (clock report)
     - 2.152 ns, 0.272 ns
     - 2.127 ns, 0.330 ns
   * - Stage delays, judged stages
     - 70.3 to 86.2% of the period
     - 70.3 to 86.3%
   * - Register loads, worst
     - 24
     - 24
   * - Static IR drop, VDD and VSS
     - 0.1125%, 0.156%
     - 0.112%, 0.156%
   * - DC current density, worst
     - 15.7% of the Metal1 limit
     - 15.7%
   * - Power on the workload, typical corner
     - 39.92 mW
     - 39.86 mW
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - Synthesized cells without buffers and ties
     - 33,651
     - 33,605
   * - Coverage, mutants
     - 99.18% and 99.05%; 26 of 30 and 19 of 20
     - 99.2% and 99.0%; 26 of 30 and 19 of 20

The clock report and the stage table of release 1.1 read the sign-off's
extraction and those of release 1.0 the flow's, so part of the difference
in insertion delay and stage A comes from the extraction.

Weaknesses of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- Only the weighting pass is watched. Weights of a gain above one can
  still saturate the inverse transform unreported (design review E2).
- The ID register is unchanged, so firmware cannot tell release 1.1 from
  release 1.0, where bits 3:2 read zero (E8).
- The ECO copies the two 34-bit sums of the weight unit's last stage (250
  gates) rather than reuse release 1.0's range checks (E9).
- The testbench cannot tell "saturation wins" from "clear wins" when both
  meet in one cycle, since the ports do not show the cycle in which the
  crossing acts: a hand-made RTL copy in which the clear wins passes it.
  Neither can it see ``saturation_q`` left out of the reset, which clears
  itself within a cycle of any legal reset. Both rules stand in the
  interface and the RTL as written.
- The rounding-edge blocks move the sum in steps of 16 and test bin 0
  only, with real weights, so an offset within 15 of 8,192, a check gated
  by position or a cross-term fault at the rail would not be seen there.
- No drawn mutant of the default draw falls in the new logic. The draws of
  seeds 2 and 4 had some, and all were caught.

Rebuilding release 1.1
~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout::

   make eco eco-views   # release 1.0, then the ECO, its GDS and its eleven views in build/eco/views
   make eco-signoff     # the same, the whole sign-off run of release 1.1, its checks and its equivalence
   make signoff         # both releases, each signed off, with the release 1.1 log in build/eco-signoff.log
   signoff run signoff/fde_eco.toml --release

The views of release 1.1 are the eleven of release 1.0, made the same way
from the ECO layout, except that both SPEF views come from the sign-off's
extraction of the final DEF (``eco/extract.tcl``).

Release 1.0
-----------

Release 1.0 of fde is the layout built from commit ff5f703 in a clean
checkout with an empty build folder. It is signed off: the whole sign-off run and the release run on
that layout both end SIGNOFF PASS, and nothing is open or pending.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.0
   * - Commit of the layout
     - ff5f703 (later commits change documents and run records only)
   * - RTL
     - frozen at commit b1e88e1, unchanged
   * - Outline
     - die 2,168.64 by 1,360.80 um (2,951,085 um2), core 2,149.44 by
       1,345.68 um, frozen with the RTL
   * - Sign-off
     - SIGNOFF PASS in the whole run (29 passed) and in the release run
       (``--release``, 29 passed); not applicable: lock (the clean clone has
       no lock beside it; ``--only lock`` passes in the working
       checkout), frozen, rebuilt, levels, faults
   * - Record
     - ``runs/14-release.rst``; figures in ``runs/signoff.csv``

What is signed off
~~~~~~~~~~~~~~~~~~

Every check of the sign-off command, in both modes (func, shift) at the
slow, typical and fast corners, passed in the whole run and again in the
release run on the same layout (``runs/14-release.rst``): bench, coverage,
mutants, gate-level simulation, size, equivalence with the synthesized
netlist and with the RTL, structure, crossings, placement, macros, grid,
routing, antennas, power, IR drop, DRC, LVS, corners, parasitics, slack,
clocks, electrical, SDC, constraints, exceptions, goals and the record.

Beside it, from ``make signoff`` on the same layout: the project's own
checks (reset, scan shift through all eight chains, stage table, fanout
report, clock report, outline and current density) all pass, the
equivalence checker proves the final netlist equal to the RTL with the 248
register copies folded, and its seven probes are found different.

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of both modes and three corners
     - +0.946 ns at 115 MHz
   * - Hold slack, worst
     - +0.124 ns
   * - eq_clk insertion delay and skew, slow corner (clock report)
     - 2.127 ns, 0.330 ns
   * - Block cycles, latency, contended latency
     - 2,823, 2,834, 5,661 cycles
   * - Stage delays, judged stages
     - 70.3 to 86.3% of the period
   * - Register loads, worst
     - 24, with 248 copies
   * - Static IR drop, VDD and VSS
     - 0.112%, 0.156%
   * - DC current density, worst
     - 15.7% of the Metal1 limit
   * - Power on the workload, typical corner
     - 39.86 mW
   * - DRC markers, LVS
     - 0, clean
   * - Cells without buffers and ties, registers
     - 33,605, 3,608
   * - Die
     - 2,168.64 by 1,360.80 um, 2,951,085 um2
   * - Coverage, mutants
     - 99.2% lines, 99.0% branches; 26 of 30 and 19 of 20

Open and pending items
~~~~~~~~~~~~~~~~~~~~~~

None. ``signoff/pending`` is empty. The sign-off's RTL comparison passes
with the input writer's queue flags and three registers behind them listed
under ``[[retimed]]``; what they feed rests on its random runs, as the
weaknesses below say.

Listed weaknesses
~~~~~~~~~~~~~~~~~

These are known and left as they are. Each is in the README with its
reason.

- Five mutants survive the bench within the sign-off bars (26 of 30 and
  19 of 20 caught): 11, 13, 16, 27 and 98, each traced as not changing what
  the ports show.
- The bench cannot disturb a stored weight at an eq_clk reset; it loads a
  different weight set after every eq_clk reset instead.
- The static IR drop is the block's own, with ideal supplies on every
  TopMetal1 pin shape; the modem's grid adds its share.
- Extraction uses the kit's nominal rules scaled by 1.12 and 0.88 for the
  slow and fast corners.
- DRC and LVS treat the SRAMs as black boxes, and the sign-off DRC does not
  check density: metal fill and density are left to the modem top.
- Power is estimated on the workload without cell delays, so glitch power
  is left out.
- The RTL comparison rests on random cycles for 278 of its 14,017 points,
  among them the input writer's queue flags and the three registers behind
  them, which it cannot pair; the equivalence checker's proof of the final
  netlist and its probes stand beside it.
- The constraints set no clock-path transition limit, so the project's
  clock report measures insertion delay and skew only.

Rebuilding the views
~~~~~~~~~~~~~~~~~~~~

From a clean checkout, with the tools of ``tools/README.rst`` installed::

   mkdir -p /var/cache/fde-build && ln -s /var/cache/fde-build build   # optional
   make views          # flow, GDS and all eleven views in build/views
   make signoff        # the same, then the whole sign-off run and the own checks
   signoff run signoff/fde.toml --release

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Made by
   * - fde.gds
     - the GDS merge of the final layout (``make gds``)
   * - fde.lef
     - the abstract of the final layout, written in the slow corner's
       session
   * - fde_slow.lib, fde_fast.lib
     - the timing model of each corner, each written in a session with that
       corner alone, on the final layout's own parasitics
   * - fde.v
     - the final netlist
   * - fde_slow.spef, fde_fast.spef
     - the final layout's extraction, capacitance scaled by 1.12 and 0.88
   * - fde_func.sdc, fde_shift.sdc
     - the constraints of each mode as read on the final layout
   * - stage_table.csv
     - ``scripts/stage_table.tcl`` on the final layout
   * - fanout_report.txt
     - ``scripts/fanout_report.tcl`` on the final layout

``make views`` fails if any of the eleven is missing or empty.

Changes since the RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL has not changed since the freeze. Changes to the flow, the checks
and the bench:

- The limits now hold the frozen die area as a goal; the sign-off
  configuration no longer repeats it.
- The fanout rule holds every register but the synchronizer stages, the
  output stage and the input writer included. Their bank select, slot
  pointer and input enable (257, 139 and 113 loads) now get copies, 248 in
  all; the fanout report lists every unit and every register above the
  limit with its class.
- The sign-off's RTL comparison lists the input writer's queue flags and
  the three registers behind them under ``[[retimed]]``, and passes; the
  ``tool:`` row is gone from ``signoff/pending``. ``make equivalence-probe``
  shows that the equivalence proof of the final netlist reaches those seven
  registers.
- The ECO repairs capacitance with a 5% margin, after the sign-off read
  300.9 fF against a 300 fF limit on a net that the flow read at 298.9 fF.
- ``make views`` writes the stage table and the fanout report with the
  other views, and fails on a missing or empty view.
- The bench's full_scale run sends a full-scale tone in bin 64, so that the
  conjugate of -32768 is exercised at the ports.
- ``make signoff`` runs the equivalence check of the final netlist and its
  probes after the sign-off run and the own checks.
