Andkhoy-FDE integration notes
=============================

Andkhoy-FDE is delivered as one hardened block, fde, for IHP SG13G2. It
holds its SRAM macros (eight, or six in releases 5.0 and 6.0), so you place it as a
single macro. Its outline is a 1.6:1 rectangle with the long side
east-west, and the LEF of each release gives the exact size. The
ports, the protocols, the registers and the reset rules are specified in
the interface document.

Release 1.1
-----------

Release 1.1 adds two sticky flags to STATUS (offset 0x004): bit 2,
SATURATED0, and bit 3, SATURATED1, set when a weighting pass of that
carrier saturated a weighted sum and cleared by writing 1. Both read zero
in release 1.0. The interface document gives their timing, their clear and
what a read returns (Registers, Saturation flags). The pins, their layers
and places, the outline and the power grid are those of release 1.0. hwdata[3:2],
which release 1.0 left unread, now load the block, so the LEF gives them
antenna data. The figures below that the ECO moved are given for release
1.1: the clock insertion in the views, the scan chain lengths, the IR drop
and the power.

Release 6.0
-----------

Release 6.0 is release 5.0 with a memory built-in self-test of its six
SRAMs, which your production test and your power-on self-test can run
through three registers. Its layout is new, so take its views from
``build/mbist/views``. The function, the STATUS flags and their firmware
routine, the weight port, the cycles, the clock and reset rules and the
port budgets are release 5.0's while no test runs.

* Outline and pins. The die is release 5.0's, 1,825.92 by 1,145.34 um
  (2,091,299 um2), and every pin keeps release 5.0's edge, place and
  order. The sign-off checks the outline, the pins and their order against
  release 5.0's final layout, so a modem top that took release 5.0 takes
  release 6.0 without moving a wire.
* Registers. MBIST_CTRL (0x010), MBIST_STATUS (0x014) and MBIST_FAIL
  (0x018) are new. They read zero on every earlier release. The interface
  gives their fields, the write rules and the test's timing (Registers,
  Memory self-test).
* ID. 32'h4644_4560 is release 6.0 (major 6, minor 0). Check it before
  you start a test, because on an earlier release DONE never reads 1.
* SRAMs. The test uses each macro's functional port. The bit mask, the
  BIST port and A_DLY stay tied as described under SRAMs, so the macros'
  own BIST port is still never selected.

Running the test
~~~~~~~~~~~~~~~~

A test holds the equalizer's datapath in reset from START to DONE, as
eq_rst_n does. Blocks in flight are lost, STATUS, BLOCKS and BLOCK_CYCLES
read zero afterwards, and the contents of all six memories are undefined.
Run it before you load weights and send chips, or stop the traffic first.
If you need STATUS's flags, read STATUS with release 4.1's routine before
you start.

The production test runs all six macros at once:

#. Read ID (0x000) and check 32'h4644_4560.
#. Write MBIST_CTRL (0x010) with 32'h0000_013F as a word, which sets
   SELECT to all six macros and starts the test.
#. Poll MBIST_STATUS (0x014) until DONE (bit 1) reads 1. BUSY (bit 0)
   reads 1 until then.
#. Read FAIL (MBIST_STATUS bits 13:8). A part passes when it is 0. Bit m
   names a failing macro: 0 u_ring, 1 u_weight, 2 u_lane0_bank_a, 3
   u_lane0_bank_b, 4 u_lane1_bank_a, 5 u_lane1_bank_b.
#. Read MBIST_FAIL (0x018) for the first failing read: address (bits
   9:0), lowest failing bit (15:10), macro (18:16), march element (22:20),
   background (24) and VALID (31).
#. Load the weights of both carriers again before the 192nd chip of either
   carrier, as after eq_rst_n. Chips may flow from the first edge that
   takes transfers.

MBIST_FAIL keeps one failing read for all the macros that a test selects.
To log the first failing read of each failing macro, run a test on each of
them alone.

The power-on self-test takes the same steps. A test of all six draws a
little more than the workload (see Test power below), so where your
supply at power-on is sized for less, test u_ring and u_weight in separate
runs, for example SELECT 6'h01, 6'h02 and 6'h3C in turn, three runs of
about 178 us, each at less than half the workload's power. Load the
weights of both carriers after the last run.

.. code-block:: c

   #define FDE_ID            0x000u
   #define FDE_MBIST_CTRL    0x010u
   #define FDE_MBIST_STATUS  0x014u
   #define FDE_MBIST_FAIL    0x018u

   /* Returns the FAIL bits (0 when every selected macro passed), or -1 */
   int fde_mbist_run(uint32_t select, uint32_t *first_fail)
   {
       uint32_t status;
       unsigned polls = 0;

       if (fde_reg32(FDE_ID) != 0x46444560u)
           return -1;

       /* A START is taken only while no test runs */
       while (fde_reg32(FDE_MBIST_STATUS) & 0x1u)         /* BUSY */
           if (++polls > FDE_MBIST_POLL_LIMIT)
               return -1;

       fde_reg32_write(FDE_MBIST_CTRL, 0x100u | select);  /* START */
       if ((fde_reg32(FDE_MBIST_STATUS) & 0x3u) != 0x1u)  /* BUSY, not DONE */
           return -1;

       polls = 0;
       do {
           status = fde_reg32(FDE_MBIST_STATUS);
           if (++polls > FDE_MBIST_POLL_LIMIT)
               return -1;
       } while (!(status & 0x2u));                        /* DONE */

       *first_fail = fde_reg32(FDE_MBIST_FAIL);
       return (status >> 8) & 0x3fu;
   }

Set FDE_MBIST_POLL_LIMIT so that the loop runs well past 178 us at your bus
rate. A test that does not end in that time was aborted by eq_rst_n, which
reads every MBIST register as 0, or eq_clk has stopped. Every access to an
MBIST register crosses into eq_clk and takes at most 7 wait states (see the
interface, Registers). A write to MBIST_CTRL while BUSY is 1 is ignored,
also at the edge that sets DONE, and nothing else tells you, so the routine
waits for BUSY to read 0 and then checks that its START set BUSY. A call
that returns -1 may leave a test running. Writes to MBIST_STATUS and
MBIST_FAIL never start or clear anything. Keep test_mode and scan_en low
from START to DONE: with test_mode high the datapath is not held. hresetn
alone leaves a running test and its result as they are.

Test time
~~~~~~~~~

A test takes exactly 20,485 eq_clk cycles from the edge that takes START
to the edge that sets DONE, about 178 us at 115 MHz, whatever SELECT
holds: 20 operations on each of 1,024 addresses and 5 cycles of pipeline.
A lane bank is tested at its 256 addresses within the same sequence, so
adding the lane banks to a run costs no time. Each run of a power-on
self-test in groups adds another 178 us.

Test power
~~~~~~~~~~

Every selected 1024x64 macro is read or written in every cycle of the
test, while the hold stops the datapath's gated clocks, which clock most
of the flip-flops. A test of all six therefore draws a little more than
the workload, and a test of one 1024x64 macro less than half of it. The
goal of 35.9 mW holds the workload, not the test. The figures below are at the typical corner, from
the activity of the testbench's test runs
(``make mbist-test-power`` on the final layout with its parasitics, runs/42). The IR drop is scaled from the
workload's and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 38

   * - SELECT
     - Macros
     - Plan
     - Power at the typical corner
   * - 6'h3F
     - all six
     - 40 to 48 mW (design review B2)
     - 36.80 mW
   * - 6'h01
     - u_ring alone
     - about 30 mW
     - 15.87 mW
   * - 6'h02
     - u_weight alone
     - about 30 mW
     - 16.51 mW
   * - 6'h3C
     - the four lane banks
     -
     - 13.69 mW
   * - none
     - the workload, for comparison
     - 34.369 mW in release 5.0
     - 34.91 mW

With all six selected the block's own static drop is about
0.107% on each rail (the workload's 0.101% scaled by the power, an estimate), so
check your grid's share of the 3% at the test's current. If your supply
or your grid is sized for the workload alone, test u_ring and u_weight in
separate runs.

What the test covers
~~~~~~~~~~~~~~~~~~~~

March C- with a solid and a checkerboard background finds, in every
selected macro, stuck-at cells, transition faults, address faults (two
addresses on one word) and coupling faults between two words, in which a
write to one word flips a bit of another. It runs through the wrapper's
functional paths: the address, write data and enable at the macro's pins
and the capture register at its output. It does not cover:

* a coupling fault between two bits of one word, because every write of
  March C- inverts the whole word
* the bit-mask pins, the BIST pins and A_DLY, which stay tied
* a macro that SELECT leaves out
* the equalizer's logic, which the scan chains test

Clock arcs and scan
~~~~~~~~~~~~~~~~~~~

The clock tree is built anew, so balance the top's tree against this
release's Liberty views. The eq_clk insertion is
2.192 ns with a skew of 0.463 ns, the macro pins counted, and the
two 1024x64 clock pins keep a lead of
0.301 and 0.278 ns over their
capture registers. Chains 0 to 6 hold
564 or 565 eq_clk flip-flops and
chain 7 holds 72 hclk flip-flops, the
test's new flip-flops included.

Release 5.0
-----------

Release 5.0 is release 4.1's function in a smaller block with six SRAM
macros instead of eight. The two overlap rings share one 1024x64 memory,
and the two weight rows another. Its layout is new, so take its views from
``build/six/views``. The registers, the STATUS flags and their firmware
routine, the clock and reset rules and the port budgets are release 4.1's.
The weight port is slower, the first forward pass yields to the chips of
both carriers, and the ID is new.

* Outline. The die is 1,825.92 by 1,145.34 um (2,091,299 um2), a 1.6:1
  rectangle with the long side east-west, against release 4.0's and 4.1's
  1,880.64 by 1,179.36 um (2,217,952 um2). Give it a slot at least that
  size. The LEF gives the exact size.
* Pins. Every pin keeps its edge and its place in the order along that
  edge, and eq_clk and eq_rst_n still enter at the southwest corner. The
  positions move with the outline, so only the wires to the block move.
  The LEF gives each pin's place. The spans: chip input on the west edge
  at y 360.36 to 401.52 um, chip output on the east edge at y 576.24 to
  631.68 um, and on the south edge the weight input at x 823.68 to
  956.16 um, the AHB slave at x 1,696.32 to 1,779.84 um, test and scan at
  x 236.16 to 252.48 um, eq_clk and eq_rst_n at x 19.92 and 24.72 um.
* Macros. The block holds six SRAM macros: two
  RM_IHPSG13_1P_1024x64_c2_bm_bist (the rings and the weight rows) and
  four RM_IHPSG13_1P_256x64_c2_bm_bist (the lane banks). Their pins are
  tied as before (see SRAMs), and an eq_rst_n leaves all six undefined.
* Weight port. The two matrix rows of a weight are written into one memory
  as two words, and that memory is read in every cycle of a weighting pass
  of either carrier. A weight taken during the weighting pass of either
  carrier is therefore held until the pass ends, 517 cycles from its first
  read, and weight_in_ready stays low meanwhile. The port takes at most one
  weight in three cycles, so a table of 512 weights takes at least 1,536
  cycles (release 4.1: one in two cycles, 1,024 cycles). Loading one
  carrier's table while the other carrier's weighting pass runs takes up
  to about 517 cycles longer than in release 4.1, which wrote those
  weights between the pass's reads. If your weight source needs a table in
  place by a deadline, allow about 786 weights in each 2,875-cycle block
  period with both carriers at line rate. As in release 4.1, a weight of a
  carrier taken in the cycle before that carrier's pass starts is not
  used by that pass but by the next. The interface gives the rules cycle
  by cycle (Weight input).
* Cycles. A block takes about 2,833 cycles (limit 2,875). The latency is
  about 2,844 cycles (limit 3,000), and about 5,680 behind the other
  carrier's block, as the testbench measures them in its workload and
  in_phase runs (see the interface, Latency and throughput). A
  despreader that takes one transfer in 15 cycles, just below the two
  carriers' line rate, makes a block take about 2,901 cycles (2,894 in
  release 4.1, the testbench's line_rate_despreader run), so blocks then
  fall behind by about 52 cycles a pair instead of 38, and a long run at
  that rate drops a block sooner. A long despreader stall is caught up more
  slowly, by 84 cycles a block pair instead of 104. The longest single
  stall is still about 6,800 cycles, and a second one soon after must be
  shorter (see the interface, Output stalls and overrun).
* ID. 32'h4644_4550 is release 5.0 (major 5, minor 0). It has all ten
  STATUS bits of release 4.1, with the same rules, so keep the STATUS
  routine of release 4.1.
* Power. The workload's goal stays at 35.9 mW. The estimate at placement
  is about 34.7 mW, 0.076 mW above release 4.0's placement
  (``runs/36-six-timing-study.rst``); the sign-off measures 34.369 mW at
  the typical corner, and a static drop of 0.102% on VDD and 0.109% on
  VSS with the block fed over its TopMetal1 pins
  (``runs/39-release-5.0.rst``).
* Clock arcs and scan. The tree is new, and the two 1024x64 clock pins
  lead their capture registers by about 0.3 ns, so balance the top's tree
  against this release's Liberty views. The eq_clk insertion is 2.156 ns
  with a skew of 0.416 ns in the layout (``runs/38-six-layout.rst``).
  The sign-off's mean eq_clk arrival at the port registers is 1.882 ns at
  the slow corner and 0.837 ns at the fast one, against release 4.1's
  2.081 and 0.892 ns (``runs/39-release-5.0.rst``). Chains 0 to 6 hold 526 or 527 eq_clk
  flip-flops each and chain 7 holds 62 hclk flip-flops.
* Spares. 470 spare cells, tie cells included, stand in 29 islands.
  Among them are 6 hclk spare flip-flops, two in each of the three
  islands within 150 um of the AHB slave's hclk registers, on leaves of
  hclk and on the hclk chain, so that a later metal-only change can add a
  write-1-to-clear bit. The spare list in the views gives every spare with
  its island, place and clock.

Release 4.1
-----------

Release 4.1 is release 4.0 with two STATUS flags that report a saturated
forward transform, FWD_SATURATED0 and FWD_SATURATED1 (bits 8 and 9), and
the ID 32'h4644_4541. It is a metal-only ECO on release 4.0's routed
layout: the die, pins, pin order, cells, places, clock tree, scan chains
and power grid are release 4.0's, and 32 of its spare cells take the new
function. Take its views from ``build/compact_eco/views``. The cycles,
latency, clock and reset rules and port budgets are release 4.0's.

* Flags. A bit is set when a result of a forward pass of a block of that
  carrier saturates in either lane, which a chip with a modulus above
  2,046 can cause. Any read of STATUS (0x004), of any size and byte lane,
  returns the bits and clears them. No write clears them, eq_rst_n clears
  them, and a STATUS read that hresetn cuts short may clear them without
  returning them. The interface gives the full rule (Forward saturation
  flags).
* Firmware. Read STATUS as a word in one routine only, which ORs bits 9:8
  into a software copy, and let every other part of the firmware, a poll
  of BUSY included, read that copy:

  .. code-block:: c

     static uint32_t status_copy;

     uint32_t fde_read_status(void)
     {
         uint32_t status = fde_reg32(FDE_STATUS);  /* a word read */

         status_copy |= status & 0x300u;           /* FWD_SATURATED1:0 */
         return status;
     }

  Clear bits 9:8 of the copy once you have acted on them. A byte or
  halfword read of STATUS, or a debugger's view of it, clears the bits
  too and loses them.
* ID. 32'h4644_4541 is release 4.1. A part that reads 32'h4644_4531 is
  release 3.1 or 4.0 and reads 0 in bits 9:8. hwdata bits 9:8 are still
  not read.
* Masks. A respin of release 4.0 as release 4.1 changes eight masks:
  Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5. Activ,
  GatPoly, pSD, NWell, Cont, Metal1, TopVia1 and TopMetal1 are unchanged
  (a comparison of the two GDS files by drawing layer, in
  ``build/compact_eco/views/eco_changes.txt``). Metal1 gains 47 Via1
  landings, each within a cell's Metal1 pin, so its mask stays as it is.
* Power and timing. The workload draws 34.61 mW, 0.01 mW more than release
  4.0. The clock insertion and the port timing are release 4.0's, and the
  worst setup and hold slacks (+0.711 and +0.139 ns) are on the same
  paths.
* Spares. 448 spare cells stay free, with their ties, 54 of them
  flip-flops. Islands spare_i00 and spare_i03 (the AHB slave and the
  eq_clk register block) have 8 and 10 cells left, tie cells included,
  and spare_i26 and spare_i28 (lanes 0 and 1) have 7 each, among them
  one flip-flop in each of spare_i00 and spare_i03 and none in spare_i26
  and spare_i28. The
  other 26 islands are whole. ``spare_list.csv`` in the views gives each
  spare as used or free, with the function of each used one.

Release 4.0
-----------

Release 4.0, the compact build, is release 3.1 in a smaller slot. Its
function, register map, ID (32'h4644_4531, as release 3.1), cycles, clock
and reset rules and timing budgets are release 3.1's, so firmware and the
modem's timing treat it as release 3.1. Its layout is new, so take its
views from ``build/compact/views``.

* Outline. The die is 1,880.64 by 1,179.36 um (2,217,952 um2), against
  2,168.64 by 1,360.80 um, with the core 9.60 um in from the west and east
  edges and 7.56 um from the south and north edges, as before. Give it a
  slot at least that size.
* Pins. Every pin keeps its edge and its place in the order along that
  edge, so only the wires to the block move. The layers are release 3.1's
  (Metal2 on the south edge, Metal3 on the west and east edges). The LEF
  gives each pin's place; the groups are:

  .. list-table::
     :header-rows: 1

     * - Edge
       - Pins, in order
       - Span (um)
     * - South
       - eq_clk, eq_rst_n
       - x = 19.92 and 24.72
     * - South
       - test_mode, scan_en, scan_in[0:7], scan_out[0:7]
       - x = 49.60 to 255.68
     * - South
       - weight_in_valid, weight_in_ready, weight_in_addr, weight_in_data
       - x = 850.16 to 1,030.16
     * - South
       - hclk, hresetn, hsel, hwrite, hready, htrans, hsize, haddr, hwdata,
         hrdata, hreadyout, hresp
       - x = 1,751.04 to 1,871.04
     * - West
       - chip_in_data, chip_in_carrier, chip_in_valid
       - y = 216.00 to 309.60
     * - East
       - chip_out_data, chip_out_carrier, chip_out_valid, chip_out_ready
       - y = 648.00 to 1,051.20

* Power. The workload draws 34.60 mW at the typical corner, 0.02 mW more
  than release 3.1: the spare flip-flops add 0.30 mW, and the two lanes,
  laid out anew, draw 0.29 mW less. The supply pins are TopMetal1 straps at
  the same 50.4 um pitch; the block's own static drop is 0.090% on VDD and
  0.080% on VSS.
* Clock arcs. The trunk is shorter, and eq_clk reaches its registers in
  2.304 ns at most at the slow corner (release 3.1: 2.547 ns). Balance the
  top's tree against the Liberty views of this release, not release 3.1's.
* Scan. Chains 0 to 6 hold 546 or 547 eq_clk flip-flops, the spare
  flip-flops included, and chain 7 the 56 hclk flip-flops.

Spare cells
~~~~~~~~~~~

Thirty islands of 16 cells stand for metal-only ECOs, every register
within 136 um of one. Each holds two scan flip-flops with reset
(sg13g2_sdfrbpq_1), a NAND2, a NOR2, two inverters, an AND-OR
(sg13g2_a21oi_1), an OR-AND (sg13g2_o21ai_1), a 2-input multiplexer, an
XOR2, two buffers (sg13g2_buf_2 and sg13g2_buf_4), and three tie-low and
one tie-high cells that tie their inputs. ``spare_list.csv`` in the views
lists all 480 cells with their island, kind and place, and each spare
flip-flop's clock leaf and that leaf's load count. The islands' centres:

.. list-table::
   :header-rows: 1

   * - Island
     - Centre x, y (um)
     - Region
   * - spare_i00
     - 1,852.6, 129.2
     - east column
   * - spare_i01
     - 986.0, 138.4
     - spine's south end
   * - spare_i02
     - 889.3, 135.4
     - spine's south end
   * - spare_i03
     - 1,763.9, 254.4
     - channel B
   * - spare_i04
     - 523.6, 258.5
     - channel B
   * - spare_i05
     - 103.6, 258.9
     - channel B
   * - spare_i06
     - 1,354.1, 258.5
     - channel B
   * - spare_i07
     - 311.0, 263.2
     - channel B
   * - spare_i08
     - 1,164.5, 265.1
     - channel B
   * - spare_i09
     - 725.8, 268.6
     - channel B
   * - spare_i10
     - 1,561.9, 270.5
     - channel B
   * - spare_i11
     - 1,567.3, 693.6
     - channel A
   * - spare_i12
     - 1,234.0, 697.9
     - channel A
   * - spare_i13
     - 527.8, 716.5
     - channel A
   * - spare_i14
     - 1,000.2, 723.4
     - channel A
   * - spare_i15
     - 755.1, 739.7
     - channel A
   * - spare_i16
     - 137.0, 748.7
     - channel A
   * - spare_i17
     - 315.1, 759.8
     - channel A
   * - spare_i18
     - 1,761.9, 763.6
     - channel A
   * - spare_i19
     - 1,408.9, 779.6
     - channel A
   * - spare_i20
     - 1,183.2, 867.5
     - channel A
   * - spare_i21
     - 932.1, 899.4
     - channel A
   * - spare_i22
     - 505.7, 936.3
     - channel A
   * - spare_i23
     - 1,591.2, 935.8
     - channel A
   * - spare_i24
     - 131.2, 939.3
     - channel A
   * - spare_i25
     - 1,760.8, 949.0
     - channel A
   * - spare_i26
     - 321.6, 964.8
     - channel A
   * - spare_i27
     - 716.2, 981.1
     - channel A
   * - spare_i28
     - 1,389.0, 992.5
     - channel A
   * - spare_i29
     - 1,146.5, 997.9
     - channel A

To take a spare in a metal-only ECO:

* Cut the spare gate's inputs from their tie net and wire them, and its
  output, to the logic. For a spare flip-flop, wire D and Q; its clock
  and its place on the scan chain stay as they are, since it already
  sits on a leaf of the free eq_clk and on the nearest chain, and its Q
  may keep driving the next scan input. Move RESET_B from its tie-high
  to a reset net with a free load if the new register needs a reset.
* Only Metal1 to Metal5 and Via1 to Via4 change. The base layers
  (Activ, GatPoly, the implants, Cont), every cell's place, the clock
  tree, the scan chains, TopMetal1 and TopMetal2, the power grid and the
  pins stay frozen. A sign-off configuration for such an ECO keeps
  ``base_layers``, ``pins`` and ``outline`` frozen against this release's
  final DEF.
* A new register on hclk or behind a clock gate has no spare: it needs
  a new cell and a change of the clock tree, so it is not a metal-only
  change.

Release 3.1
-----------

Release 3.1 is the part that carries the new ID and the inverse saturation
flags. It is release 3.0 with a functional ECO: the same pins, their layers
and places, outline, power grid, placement and clock tree, and the same
timing budgets, so it takes release 3.0's slot, and release 1.1's. Take its
views from ``build/lp_eco/views``. Firmware reads the ID register (0x000)
first:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - ID
     - What firmware does
   * - 32'h4644_4531
     - Release 3.1. STATUS bits 3:2 report a saturated weighting pass and
       bits 7:6 a saturated inverse transform, for carriers 0 and 1.
   * - 32'h4644_4501
     - Releases 1.0 to 3.0, which firmware cannot tell apart by reading
       the block. Take bits 7:6 as unused, and trust bits 3:2 only where
       the modem is known to carry release 1.1 or later.

When SATURATED or INV_SATURATED of a carrier is set, that carrier's weights
have too much gain for its signal, and its chips are clipped. Scale the
carrier's weights down (halving every weight halves the inverse transform's
input), read BLOCKS and wait until that carrier's count has grown by one, so
that the block that was running at the rescale has set its flags. Then write
1 to the bit, read BLOCKS once the write has completed, and trust the bit
once that carrier's count has grown by two from that read. Keep every chip's
modulus within 2,046 LSB, because no flag reports a saturated forward pass.
The interface gives the rules (Saturation flags, Inverse saturation flags,
Release identity).

For you, beside the register map, these change:

* Power. The workload draws 34.58 mW at the typical corner, 0.49 mW more
  than release 3.0, almost all of it in the two lanes' new checks. The
  block's own static drop is 0.098% on VDD and 0.072% on VSS.
* hwdata[7:6], which release 3.0 left unread, now load the block, so the
  LEF gives them antenna data.
* Clock arcs. The tree gained only sinks on leaves with a free load, and
  the views' clock tree arcs are release 3.0's within 1 ps (eq_clk at the
  slow corner, 0.0186 ns at the pin, rising edge: 2.177 to 2.386 ns).
* Scan. Chains 0 to 6 hold 538 or 539 eq_clk flip-flops and chain 7 the 56
  hclk flip-flops.

Release 3.0
-----------

Release 3.0 is release 1.1 at lower power. Its function, registers and
cycles are release 1.1's, and its pins, their layers and places, the
outline, the power grid and the timing budgets are release 1.0's, so it
takes release 1.1's slot. It is a new layout, so take its own views from
``build/lp/views``. For you three things change:

* Power and drop. The workload draws 34.10 mW at the typical corner, against
  39.92 mW in release 1.1. The block's own static drop at that power is
  0.098% (1.17 mV) on VDD and 0.073% (0.87 mV) on VSS, which leaves the
  modem's grid up to 2.90% down to the block's pins. The worst DC current
  density is 13.5% of the Metal1 limit, on VSS (``make lp-checks``).
* Clock arcs. The eq_clk tree is built of smaller buffers and is about 0.4
  ns later. At an input transition of 0.0186 ns on the clock pin, rising
  edge, the views give:

  .. list-table::
     :header-rows: 1
     :widths: 14 22 22 42

     * - Clock
       - Slow corner (ns), min to max
       - Fast corner (ns), min to max
       - Also measured
     * - eq_clk
       - 2.177 to 2.386
       - 0.934 to 1.005
       - clock report: latest arrival 2.549 ns, skew 0.220 ns
     * - hclk
       - 0.280 to 0.285
       - 0.125 to 0.128
       - 54 flip-flops in the south strip

  Balance the modem's tree against these arcs. The port budgets count from
  the block's mean clock arrival, as in every release, so they hold in ns.
* Scan. The chains are stitched anew: chains 0 to 6 hold 537 or 538
  eq_clk flip-flops and chain 7 the 54 hclk flip-flops. Every clock gate
  passes every edge while scan_en is high, so each shift cycle clocks every
  flip-flop. In a capture cycle, with scan_en low, a gate passes the edge
  only where its enable is high, as the lanes' gates do in every release.

Choosing a grade
----------------

The block comes in two grades of the same function. Take release 2.0, the
122.88 MHz grade, if the modem clocks the equalizer from the same 122.88 MHz
source as its despreaders (32 times the chip rate), and release 1.1,
release 3.0, its lower-power build, or release 3.1, which adds the inverse
saturation flags and its own ID, if it supplies 115 MHz. Both grades have
the outline, the pins, their layers and
places, the power grid and the register map of release 1.0, so either one
fits the same slot of the modem top, and hclk stays at 61.44 MHz in both.
Release 1.0 lacks the saturation flags of STATUS. The port budgets in ns
are the same in both grades, and the port delays count from the block's
mean clock arrival at its registers, so time the neighbours of the block
against that arrival, which the views carry as their clock tree arcs.

Releases 1.0 to 3.0 read the same ID, so firmware cannot tell the grades
apart. Release 3.1, at 115 MHz, reads its own. The modem that fits a part and supplies its clock has to know
its grade: a 115 MHz part run at 122.88 MHz is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - Release 1.0
     - Release 1.1
     - Release 2.0
   * - eq_clk
     - 115 MHz (8.695 ns)
     - 115 MHz (8.695 ns)
     - 122.88 MHz (8.138 ns)
   * - hclk
     - 61.44 MHz
     - 61.44 MHz
     - 61.44 MHz, exactly half of eq_clk, still asynchronous
   * - STATUS saturation flags
     - no
     - yes
     - yes
   * - Views
     - ``build/views``
     - ``build/eco/views``
     - ``build/fast/views``
   * - Scan chains, eq_clk and hclk
     - 543 or 544, and 52
     - 543 to 548, and 54
     - 544 or 545, and 54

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
     - 115 MHz (122.88 MHz in release 2.0), 25 MHz in scan shift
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
2.7 ns and a skew of at most 0.6 ns. Clock gates inside the block stop each
lane, the weight unit's pipeline and the output stage while they are idle.

If you rerun the testbench at another clock pair, give each clock its own
period. The testbench takes eq_clk from ``+period_ns`` and hclk from
``+hclk_period_ns`` (16.276 ns by default), and ``+hclk_start_ns`` sets the
time from which hclk starts to toggle (3.1 ns by default). Nothing derives
one clock from the other. At a ratio of whole numbers, keep hclk's edges
off eq_clk's: at 8.138 and 16.276 ns a start of 4.069 ns puts every hclk
edge on an eq_clk edge, which gives the synchronizers races of zero delay
in simulation. ``make bench-clocks`` runs every run of the testbench at both
grades' pairs from five start times.

Balance the modem's tree against the insertion delay that the Liberty views
carry as their clock tree path arcs (min_clock_tree_path and
max_clock_tree_path on each clock pin). At an input transition of 0.0186 ns
on the clock pin, rising edge, release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Slow corner (ns), min to max
     - Fast corner (ns), min to max
     - Also measured
   * - eq_clk
     - 1.749 to 2.009
     - 0.803 to 0.918
     - slow corner with the 5% late derate: see the release notes for the
       clock report's latest arrival and skew
   * - hclk
     - 0.105 to 0.170
     - 0.054 to 0.082
     - 54 flip-flops in the south strip

The arcs grow with the transition at the pin (eq_clk at the slow corner,
max: 2.055 ns at 0.0966 ns and 2.090 ns at 0.174 ns); the tables run from
0 to 2.5 ns. The figures come from the views of the release 1.1 layout,
each corner written in a session with that corner alone.

Release 2.0 has a tree of its own, built by the same scripts on its own
placement. Its views, written the same way and timed on the sign-off's
extraction, give at the same transition:

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Slow corner (ns), min to max
     - Fast corner (ns), min to max
     - Also measured
   * - eq_clk
     - 1.868 to 2.128
     - 0.802 to 0.959
     - clock report: latest arrival 2.277 ns, skew 0.274 ns
   * - hclk
     - 0.237 to 0.240
     - 0.112 to 0.115
     - 54 flip-flops in the south strip

Balance the modem's tree against the views of the grade that you fit: the
grade's eq_clk arcs are about 0.12 ns later at the slow corner than
release 1.1's and up to 0.04 ns later at the fast one, and its hclk arcs
0.07 to 0.13 ns later at the slow corner.

Release 1.1's views are timed on the final layout extracted as the sign-off
extracts it, with the technology LEF's cut resistances. Release 1.0's views
were timed on the flow's own extraction, whose cut layers carry a tenth of
that resistance, and so give less insertion delay: eq_clk 1.669 to 1.983 ns
at the slow corner and 0.723 to 0.837 ns at the fast one, hclk 0.093 to
0.164 ns and 0.046 to 0.076 ns. Release 1.0's layout, extracted as the
sign-off extracts it, gives eq_clk 1.752 to 2.010 ns and 0.803 to
0.918 ns, and hclk 0.100 to 0.169 ns and 0.053 to 0.082 ns, so the ECO
itself moves the arcs by at most 0.005 ns. If you balanced the modem's tree
against release 1.0's views, take the release 1.1 figures, which are up to
0.08 ns later at the fast corner.

Resets
------

eq_rst_n enters at the southwest corner and hresetn on the south edge.
Both are active low, asserted asynchronously and released through a
two-stage synchronizer inside the block, so they need no timing relation to
either clock. Both clocks must run while either reset is asserted. The
minimum lengths, from the interface document (section Resets):

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Minimum length
   * - eq_rst_n
     - 8 cycles of eq_clk and 5 of hclk
   * - hresetn
     - 3 cycles of hclk and 6 of eq_clk

The effect of each reset alone and the weight reload that every eq_rst_n
requires are given in the same section. In test_mode the synchronizers
are bypassed and the resets follow the pins.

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

Pin layers and places in the release layout's LEF, in um from the die's
southwest corner (die 2,168.64 by 1,360.80 um):

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Ports
     - Layer
     - Place
   * - chip_in_data (48), chip_in_carrier, chip_in_valid
     - Metal3
     - west edge, y 426.7 to 467.9
   * - chip_out_data (64), chip_out_carrier, chip_out_valid, chip_out_ready
     - Metal3
     - east edge, y 837.5 to 892.9
   * - eq_clk, eq_rst_n
     - Metal2
     - south edge, x 19.9 and 24.7
   * - test_mode, scan_en, scan_in (8), scan_out (8)
     - Metal2
     - south edge, x 379.2 to 395.5
   * - weight_in_valid, weight_in_ready, weight_in_addr (9), weight_in_data
       (128)
     - Metal2
     - south edge, x 1,041.6 to 1,174.1
   * - hclk, hresetn, hsel, hwrite, hready, htrans, hsize, haddr, hwdata,
       hrdata, hreadyout, hresp
     - Metal2
     - south edge, x 1,369.9 to 1,453.4
   * - VDD, VSS
     - TopMetal1
     - straps north-south over the whole block

Routing and power
-----------------

Signals inside the block use Metal1 to Metal5. The power grid uses Metal5
and TopMetal1, with the standard-cell rails on Metal1. TopMetal1 straps run
north-south over the whole block and are its supply pins in the LEF, so the
modem's TopMetal2 grid can drop onto them anywhere. The block uses no
TopMetal2 (the LEF names no TopMetal2 shape), which is left to the modem top
for its grid and its routing over the block.

The block holds filler cells but no metal fill. Its sign-off DRC does not
check density, so metal fill and the density rules are left to the modem
top, over the block as over the rest of the die.

The supply is VDD at 1.2 V nominal (1.08 V at the slow corner) and ground
is VSS. The SRAMs' supplies are joined to them inside the block.

Static IR drop is limited to 3% per rail from the modem's supply to the
cells. The drop in the modem's grid down to the block's TopMetal1 pins adds
to the drop inside the block, so the two levels share the 3%. The block's
own drop, measured from ideal supplies on every TopMetal1 pin shape at the
workload's power (39.92 mW at the typical corner in release 1.1, 39.86 mW
in release 1.0), is 0.1125% (1.35 mV) on VDD and 0.156% (1.87 mV) on VSS
in the release 1.1 run (0.112% and 0.156% in release 1.0), so the modem's
grid may drop up to 2.84% down to the block's pins. DC current densities stay within the limits of the technology
LEF: the worst is 15.7% of the Metal1 limit (``make checks``, current
check). Release 2.0 draws 41.73 mW on the same workload at 122.88 MHz, and
its own drop is 0.130% (1.56 mV) on VDD and 0.181% (2.17 mV) on VSS, which
leaves the modem's grid up to 2.81%. Its worst current density is 18.2% of
the Metal1 limit (``make fast-checks``).

SRAMs
-----

The SRAM macros are wrapped inside the block, and their test and
delay pins are tied there: A_DLY to 1, as the SRAM's datasheet asks (its
model ignores the pin, and the sign-off does not judge it); the bit mask
A_BM to all ones; and the BIST port (A_BIST_EN, A_BIST_CLK, A_BIST_MEN,
A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM) to 0, so the
BIST port is never selected. The memory enable A_MEN is held low while
scan_en is high, so scan shift writes nothing into the arrays. Releases
1.0 to 5.0 have no memory self-test of their own. Release 6.0 tests its
macros through their functional ports and leaves these pins tied (see
Release 6.0).

Hand-off views
--------------

``make views`` runs the flow from a clean checkout and writes every view of
release 1.0 into ``build/views/``. ``make eco eco-views`` then makes
release 1.1 from it and writes the same eleven views of release 1.1 into
``build/eco/views/``, and ``make fast-views`` builds release 2.0 and writes
its eleven views into ``build/fast/views/``. Release 2.0's constraints
views give eq_clk at 8.138 ns.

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
     - extracted from the final layout, one file a corner. Each file holds
       the nominal extraction and carries its corner in the capacitance
       unit (``*C_UNIT 1.12 PF`` slow, ``*C_UNIT 0.88 PF`` fast), with
       resistance at nominal (``*R_UNIT 1 OHM``), as the sign-off's own
       corner files do. A timer that ignores the unit reads nominal
       capacitance, so check that yours applies it. The files of releases
       1.1 and 2.0 are extracted as the sign-off extracts, and release
       1.0's with the flow's cut resistances, a tenth of the LEF's
   * - constraints
     - fde_func.sdc, fde_shift.sdc
     - one file a mode, with clocks, port delays, drivers and loads

   * - stage table
     - stage_table.csv
     - the delay of each pipeline stage as a share of the period, on the
       final layout at the slow corner
   * - fanout report
     - fanout_report.txt
     - the loads of every register, counted through buffer trees, by unit,
       with every register above 24 loads and its class

The step fails if any view is missing or empty. The release record
(``runs/14-release.rst``) holds excerpts of the release layout's stage
table and fanout report.

Scan
----

Every flip-flop is a scan flip-flop. The block has eight chains: chains 0
to 6 hold the eq_clk flip-flops and chain 7 the hclk flip-flops, so no
chain crosses a clock domain. Chain n runs from scan_in[n] to scan_out[n].
In the three releases:

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 22 26

   * - Chains
     - Clock
     - Release 1.0
     - Release 1.1
     - Release 2.0
   * - 0, 2, 4, 6
     - eq_clk
     - 543
     - 543
     - 544
   * - 1
     - eq_clk
     - 544
     - 544
     - 545
   * - 5
     - eq_clk
     - 544
     - 544
     - 544
   * - 3
     - eq_clk
     - 544
     - 548
     - 545
   * - 7
     - hclk
     - 52
     - 54
     - 54

The ECO of release 1.1 stitched each new flip-flop into the chain of its
clock nearest to it, so the four new eq_clk flip-flops joined chain 3. A
full load therefore takes 548 shift cycles in release 1.1 (544 in release
1.0). Release 2.0 is stitched anew by placement, so its chains differ by
one flip-flop at most and a full load takes 545 shift cycles. The scan shift simulation of
``make checks`` shifts a pattern through every chain of the final layout.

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
     - 115 MHz (122.88 MHz in release 2.0) and 61.44 MHz
     - normal operation
   * - shift
     - 1
     - 1
     - both at 25 MHz
     - the SRAMs are disabled, the clock gates are open and the resets
       follow the pins directly

Only these two modes are timed. In capture (test_mode 1, scan_en 0) the
paths are the functional ones, and the resets still follow the pins.
