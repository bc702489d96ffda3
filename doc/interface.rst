Andkhoy-FDE interface
=====================

Andkhoy-FDE takes the chips of two carriers, each received on two antennas,
on its west edge. It equalizes each carrier in blocks of 192 new chips with
the 2x2 weights that you load on its south edge, and it sends the equalized
chips east as two streams. An AHB-Lite slave on the south edge gives you
status and block figures. Every data port is synchronous to eq_clk, and the
AHB slave runs on hclk. The transforms, number formats and rounding are
given in the specification, and the reference model follows them bit for
bit, so every output chip can be compared with the model.

Ports
-----

The external delay is the part of the clock period that is used outside the
block, as input delay on inputs and output delay on outputs, in functional
mode. In scan shift mode every port has 20 ns of the 40 ns period.

Chip input, west edge:

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 8 9 50

   * - Port
     - Direction
     - Width
     - Clock
     - External delay
     - Function
   * - chip_in_data
     - in
     - 48
     - eq_clk
     - 3.5 ns
     - one chip of both antennas
   * - chip_in_carrier
     - in
     - 1
     - eq_clk
     - 3.5 ns
     - carrier of the chip
   * - chip_in_valid
     - in
     - 1
     - eq_clk
     - 3.5 ns
     - a chip is present

Weight input, south edge:

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 8 9 50

   * - Port
     - Direction
     - Width
     - Clock
     - External delay
     - Function
   * - weight_in_data
     - in
     - 128
     - eq_clk
     - 3.9 ns
     - the 2x2 weight matrix of one bin
   * - weight_in_addr
     - in
     - 9
     - eq_clk
     - 3.9 ns
     - {carrier, bin}
   * - weight_in_valid
     - in
     - 1
     - eq_clk
     - 3.9 ns
     - a weight is offered
   * - weight_in_ready
     - out
     - 1
     - eq_clk
     - 3.9 ns
     - the block can take a weight

Chip output, east edge:

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 8 9 50

   * - Port
     - Direction
     - Width
     - Clock
     - External delay
     - Function
   * - chip_out_data
     - out
     - 64
     - eq_clk
     - 4.35 ns
     - one equalized chip of both streams
   * - chip_out_carrier
     - out
     - 1
     - eq_clk
     - 4.35 ns
     - carrier of the chip
   * - chip_out_valid
     - out
     - 1
     - eq_clk
     - 4.35 ns
     - a chip is offered
   * - chip_out_ready
     - in
     - 1
     - eq_clk
     - 4.35 ns
     - the despreader takes the chip

AHB-Lite slave, south edge:

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 8 9 50

   * - Port
     - Direction
     - Width
     - Clock
     - External delay
     - Function
   * - hsel
     - in
     - 1
     - hclk
     - 8.1 ns
     - slave select
   * - haddr
     - in
     - 12
     - hclk
     - 8.1 ns
     - byte address in the 4 KB window
   * - htrans
     - in
     - 2
     - hclk
     - 8.1 ns
     - transfer type
   * - hwrite
     - in
     - 1
     - hclk
     - 8.1 ns
     - write when 1
   * - hsize
     - in
     - 3
     - hclk
     - 8.1 ns
     - transfer size
   * - hwdata
     - in
     - 32
     - hclk
     - 8.1 ns
     - write data
   * - hready
     - in
     - 1
     - hclk
     - 8.1 ns
     - the previous transfer has ended
   * - hrdata
     - out
     - 32
     - hclk
     - 8.1 ns
     - read data
   * - hreadyout
     - out
     - 1
     - hclk
     - 8.1 ns
     - low while the slave inserts wait states
   * - hresp
     - out
     - 1
     - hclk
     - 8.1 ns
     - always 0 (OKAY)

Clocks, resets and test, at the southwest corner (eq_clk, eq_rst_n) and on
the south edge (the others):

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 8 9 50

   * - Port
     - Direction
     - Width
     - Clock
     - External delay
     - Function
   * - eq_clk
     - in
     - 1
     -
     -
     - equalizer clock, 115 MHz (8.695 ns)
   * - eq_rst_n
     - in
     - 1
     - none
     - 4.35 ns
     - reset of the eq_clk domain, active low, asynchronous
   * - hclk
     - in
     - 1
     -
     -
     - AHB clock, 61.44 MHz (16.276 ns), asynchronous to eq_clk
   * - hresetn
     - in
     - 1
     - none
     - 4.35 ns
     - reset of the hclk domain, active low, asynchronous
   * - scan_en
     - in
     - 1
     - none
     - 4.35 ns
     - scan shift enable
   * - test_mode
     - in
     - 1
     - none
     - 4.35 ns
     - scan test, bypasses the reset synchronizers
   * - scan_in
     - in
     - 8
     - eq_clk, hclk
     - 4.35 ns
     - chain inputs, bit 7 on hclk and bits 6:0 on eq_clk
   * - scan_out
     - out
     - 8
     - eq_clk, hclk
     - 4.35 ns
     - chain outputs, bit 7 on hclk and bits 6:0 on eq_clk

Chip input
----------

The block takes a chip at every rising edge of eq_clk at which chip_in_valid
is high. The port has no backpressure, so every chip that you send is
taken. chip_in_carrier names the carrier, and chip_in_data holds the chip of
both antennas:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 11:0
     - antenna 0, I
   * - 23:12
     - antenna 0, Q
   * - 35:24
     - antenna 1, I
   * - 47:36
     - antenna 1, Q

Each part is Q1.11 in two's complement.

The port carries at most one chip a cycle for both carriers together. Each
carrier must keep to the line rate of 3.84 Mchip/s, one chip in 29.95
cycles of eq_clk, over every window: in any n consecutive cycles it may send
at most n / 29.95 + 1 chips, rounded up. A burst beyond this bound can
overwrite a block that has just started. The throughput of the block and
the overrun guard (see Output stalls and overrun) rest on this rate.

The block counts each carrier's chips from the end of an eq_clk reset.
Chips 0 to 191 of a carrier form its first block, chips 192 to 383 its
second, and so on. Each block is transformed together with the 64 chips
before it, and for the first block after a reset these 64 chips are taken
as zero. A block becomes ready when its 192nd chip is taken.

Weight input
------------

A weight is taken at a rising edge of eq_clk at which weight_in_valid and
weight_in_ready are both high. You may raise and drop weight_in_valid at any
time. One transfer loads the 2x2 matrix of one bin of one carrier.
weight_in_addr[8] is the carrier and weight_in_addr[7:0] the bin k, in
natural order (bin k is the DFT term exp(-j 2 pi k n / 256) over the 256
chips n of the block). weight_in_data holds the matrix:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 15:0
     - w00, I
   * - 31:16
     - w00, Q
   * - 47:32
     - w01, I
   * - 63:48
     - w01, Q
   * - 79:64
     - w10, I
   * - 95:80
     - w10, Q
   * - 111:96
     - w11, I
   * - 127:112
     - w11, Q

Each part is Q2.14 in two's complement. Stream s of bin k is
w_s0 X0(k) + w_s1 X1(k), where X0 and X1 are the spectra of antennas 0
and 1. With w00 = w11 = 16384 and w01 = w10 = 0 in every bin, stream 0
returns antenna 0 and stream 1 returns antenna 1, apart from rounding.

weight_in_ready is the registered empty flag of a one-entry holding
register, so it never depends on weight_in_valid or weight_in_addr in the
same cycle. It falls after every transfer and rises again once the held
weight has been written into the weight memories.

A held weight is never written into a carrier while that carrier's
weighting pass runs. The sequencer starts a carrier's weighting pass in the
cycle after one in which no weight of that carrier is held, and a weight
of that carrier taken in that same cycle, the cycle before the pass's
first read, is held through the pass and not used by it. Every weight of
the carrier taken earlier is written before the pass's first read and is
used by the pass. A weight accepted during the pass is held until the pass
ends, and weight_in_ready stays low meanwhile. A table that you load while
chips flow takes effect bin by bin, because each block uses, for every
bin, the last weight of its carrier taken at least two cycles before its
weighting pass's first read.

You can tell the boundary case at the port. A weight whose transfer keeps
weight_in_ready low for longer than the write takes has waited for a
weighting pass. If that pass was of the weight's own carrier, the pass did
not use it, and it takes effect from that carrier's next block. A weight
that waited for the other carrier's pass is used by its own carrier's next
pass.

How the held weight is written depends on the release. Releases 1.0 to 4.1
keep the two matrix rows in two weight memories. Release 5.0 keeps both in
one, which its weighting passes read in every cycle. A transfer in cycle T
is taken at the rising edge that ends T. A weighting pass runs from its
first weight read, in cycle F, through the drain of the weight unit's
pipeline, and takes exactly 517 cycles (512 reads and 5 of drain), so its
last cycle is L = F + 516. The drain waits only for the lanes and the
weight unit to go idle, and neither holds data back during the pass.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Releases 1.0 to 4.1
     - Release 5.0
   * - write of a held weight
     - one cycle, both rows
     - two cycles, row 0 (bits 63:0) and then row 1 (bits 127:64)
   * - cycles that can take a write
     - every cycle without a weighting-pass read, but none in the held
       weight's own carrier's pass
     - every cycle in which no weighting pass of either carrier runs
   * - weight_in_ready after a transfer in cycle T, with no pass running
     - low in T+1, high from T+2
     - low in T+1 and T+2, high from T+3
   * - a weight for the other carrier, taken during a pass
     - written in T+1 or T+2, whichever has no weighting-pass read, so
       weight_in_ready is high from T+2 or T+3
     - held until the pass ends
   * - a weight of the pass's own carrier, taken in F-1 or during the pass
     - written in L+1, weight_in_ready high from L+2 = F+518
     - held until the pass ends (rule 5 below)
   * - a weight of the pass's own carrier, held when the pass is due
     - taken two cycles before, it starts the pass 1 cycle late, which
       BLOCK_CYCLES counts
     - the pass starts up to 2 cycles late (rule 4 below)
   * - weights taken, at most
     - one in two cycles, a table of 512 in at least 1,024 cycles
     - one in three cycles, a table of 512 in at least 1,536 cycles, about
       786 in each 2,875-cycle block period

In release 5.0 the port follows these rules, cycle by cycle.

1. Outside reset (see Resets), weight_in_ready is high in a cycle exactly
   when the holding register is empty in it. After a transfer in cycle T
   it is low in T+1.
2. The held weight is written as two words, row 0 first. Each word is
   written in the first cycle, from T+1 on, in which no weighting pass of
   either carrier runs. With no pass running, the words go in T+1 and T+2.
3. The register stays full until its second word is written, and
   weight_in_ready is high from the next cycle on. Two transfers are
   therefore at least three cycles apart.
4. The sequencer starts a carrier's weighting pass in the cycle after one
   in which no weight of that carrier is held, whether none or one of its
   words has been written. A weight of that carrier taken in that cycle
   (T = F - 1) is held through the pass and not used by it. If a weight
   of the carrier is held when the pass is due, the pass starts up to 2
   cycles late, and those cycles count in BLOCK_CYCLES. A pass of the
   other carrier may start between the two words, and the second word
   then waits for the end of that pass.
5. During a pass of either carrier the port takes at most one weight,
   which it holds until the pass ends. weight_in_ready then rises in cycle
   L+3 = F+519, or in L+2 = F+518 if row 0 of the held weight was written
   before the pass started.

A weight for the other carrier that arrives during a pass therefore waits
for the whole pass, and loading that carrier's table across a pass takes up
to about 517 cycles longer than in release 4.1. The figure of about 786
weights a block period is (2,875 - 517) / 3, since one pass of 517 cycles
falls in every 2,875 cycles with both carriers at line rate.

After every eq_rst_n you must load the weights of both carriers again before
the 192nd chip of either carrier, because the reset leaves the weight
memories undefined. Chips may flow from the first edge that takes transfers.
The block does not check this. The same rule holds after a self-test (see
Memory self-test). In release 5.0 an eq_rst_n between the two writes of a
weight also leaves that bin half written, row 0 new and row 1 as it was,
which the same reload covers.

Chip output
-----------

A chip leaves at a rising edge of eq_clk at which chip_out_valid and
chip_out_ready are both high. Once chip_out_valid is high it stays high, and
chip_out_data and chip_out_carrier stay unchanged, until the chip is taken
or an eq_clk reset is asserted. No path runs through the block from
chip_out_ready to an output. chip_out_data holds one chip of both streams:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 15:0
     - stream 0, I
   * - 31:16
     - stream 0, Q
   * - 47:32
     - stream 1, I
   * - 63:48
     - stream 1, Q

Each part is 16-bit two's complement with the input's scale (one LSB is
2^-11), saturated.

Each block leaves as a burst of 192 transfers, one for each new chip of the
block in the order in which the chips came in, and chip_out_carrier holds
the block's carrier for the whole burst. Bursts never interleave, and blocks
leave in the order in which they became ready. chip_out_valid may fall
inside a burst while the next block keeps the memories busy, so do not
expect the 192 transfers in consecutive cycles.

During a burst the despreader must accept at least one transfer in every
two cycles in which chip_out_valid is high. The output then drains in the
cycles that the next block leaves free, and the block keeps its cycle
budget. A slower despreader is allowed but costs throughput. While the output
stage still has words to read of the previous block during the next
block's inverse passes, the sequencer inserts a read bubble of two cycles,
at most one in eight cycles. Each bubble lets up to two output reads
through, and every bubble cycle counts in the block's cycles
(BLOCK_CYCLES). Once the blocks take longer than 2,875 cycles with both
carriers at line rate, the rings fall behind and blocks are dropped.

Latency and throughput
----------------------

Latency is counted from the rising edge that takes a block's 192nd new chip
to the first rising edge at which chip_out_valid is high with the block's
first chip.

.. list-table::
   :header-rows: 1

   * - Case
     - Releases 1.0 to 4.1, eq_clk cycles
     - Release 5.0, eq_clk cycles
   * - the lanes are idle when the block becomes ready
     - about 2,834 (limit 3,000)
     - about 2,844 (limit 3,000)
   * - the other carrier's block became ready at the same time and is served
       first
     - about 5,660
     - about 5,680

The figures are those that the testbench measures, in its workload run for
the first and its in_phase run for the second (FIGURE lines
latency_cycles and contended_latency_cycles, in ``runs/signoff.csv``). The
earlier column is release 4.1's.

A block takes 2,815 cycles from the first read of its first forward pass to
the last write of its last inverse pass, plus one cycle for each cycle in
which the first pass yields to a chip write. That is 256 cycles for the
first forward pass, 896 for the other seven, 512 for the weighting pass,
1,024 for the eight inverse passes and 127 for the 17 pipeline round trips
and pass turnarounds. In releases 1.0 to 4.1 each carrier has its own ring,
and the first pass yields only to its carrier's chips, about 8 at line
rate, so a block takes about 2,823 cycles. In release 5.0 both carriers'
chips go into one memory, and the first pass yields to the chips of both.
At line rate it then takes 256 / (1 - 2/29.95) = 274 cycles, about 18
yields, and a block about 2,833 cycles. A weighting pass held back by a
weight of its own carrier (see Weight input) adds up to 2 cycles.

At the burst bound of Chip input each carrier may send at most
278 / 29.95 + 1, rounded up, that is 11 chips in a window of a first
pass's length. The block's own carrier sends one of its 11, the chip that
makes the block ready, 2 to 5 cycles before the pass starts, so the first
pass yields at most 10 + 11 = 21 times and a block takes at most about
2,836 cycles. The testbench's burst case (run full_scale) sends one chip
of each carrier early into a first pass that meets 18 at line rate, and
measures 20 yields, a block of 2,835 cycles and a latency of 2,846. From
release 6.0 it also delays carrier 1 by 5 cycles, so that one of its
chips lands on the latest start of carrier 0's first pass, and measures
21 yields, a block of 2,836 cycles and a latency of 2,847. Taken at
exactly 29.95 cycles a chip, line rate with one chip sent early exceeds
the bound in windows of more than about 500 chips, so the bench checks
its chips against n x 3.84 / 115 + 1, rounded up. The first block after
an eq_clk reset reads zeros, not the ring, at the 64 steps of its first
pass that read positions 0 to 63, which are the even steps 0 to 126, and
a chip write at those steps costs no cycle.

The latency of a block is its BLOCK_CYCLES plus 11 cycles for the input
writer and the output stage, in every release. A block that finds the
other carrier's block running waits for all of it, which gives the second
figure. A despreader that keeps to the rate of Chip output causes no read
bubble, and the limit of 3,000 cycles holds for it. Read bubbles for a
slower one add to both figures.

Both carriers at line rate deliver one block each in 5,750 cycles, so the
block must not take more than 2,875 cycles. BLOCK_CYCLES reports the
longest and the latest block.

Ready blocks are served oldest first and one at a time. Two blocks can
never become ready in the same cycle, because the port carries one chip a
cycle. The sequencer starts a new block only when at most one finished
block still has reads outstanding, because the new block's first pass
writes the memory half that holds the older finished block. The output
stage reads a finished block at most 8 chips ahead of its transfers.

Output stalls and overrun
-------------------------

chip_out_ready may stay low for up to about 6,800 cycles (59 µs) without an
overrun, when the carriers are in phase. The figure follows from the ring.
A block becomes ready when its 256 chips fill 256 of the ring's 512 words.
The input writer drops it when the write pointer comes within 16 chips of
its first chip, so the block must start within 512 - 256 - 16 = 240 chips
of becoming ready, which is about 7,190 cycles at 29.95 cycles a chip.

A stall does the most harm when it begins just as block A has finished and
the next block B starts, while the other carrier's block C became ready
together with B. This is the case when the carriers are in phase. B
finishes one block time later, and C then waits because A and B both have
reads outstanding. When chip_out_ready rises, the 192 transfers of A take
up to 384 cycles at the slowest allowed acceptance rate, and C starts after
them. The stall must therefore end within about 7,190 - 384 = 6,806 cycles
of its start. B has finished long before, so the figure does not depend on
the block time, and every release at 115 MHz has it.

The sequencer then catches up, by the cycles that a pair of blocks leaves
free in the 5,750 cycles in which both carriers deliver one. The figures
below are for release 5.0, with a block of about 2,833 cycles:

* A block pair leaves 5,750 - 2 x 2,833 = 84 spare cycles.
* In steady state C starts when B ends, 2,833 cycles after it became
  ready, so it has 7,190 - 2,833 = 4,357 cycles of slack. After the longest
  stall C starts with none, and the waiting block of each later pair has
  84 cycles more than the one before. The full allowance of 6,806 cycles is
  back after 4,357 / 84 = 52 block pairs, 52 x 5,750 = 299,000 cycles
  (about 2.6 ms).
* A stall of S cycles that begins as a block starts, just after the block
  before it has finished, holds the next block back until 384 cycles after
  the stall ends, S + 384 - 2,833 = S - 2,449 cycles later than it would
  have started. Every block behind it moves by as much, and the first one
  whose slack is smaller is dropped.
* A second stall soon after the first must therefore be shorter. One that
  begins as the block after C starts may last 2,449 + 84 = 2,533 cycles,
  since the next waiting block has 84 cycles of slack. One that begins a
  block later may last 2,449 + 2 x 84 = 2,617 cycles, and each later pair
  adds 84 cycles, up to 6,806.

In releases 1.0 to 4.1, with a block of about 2,823 cycles, the same sums
give 5,750 - 5,646 = 104 spare cycles a pair, second stalls of
2,439 + 104 = 2,543 and 2,439 + 2 x 104 = 2,647 cycles (about 2,650), and
the full allowance back after 4,367 / 104 = 42 block pairs (about 2.1 ms).

With the carriers offset by half a block period, C becomes ready 2,875
cycles after B starts, and the stall may be that much longer.

These cycle figures are for 115 MHz. At 122.88 MHz a chip takes 32 cycles,
so the 240 chips are 7,680 cycles and a stall may last about 7,296 cycles
(also 59 µs), a block pair leaves 6,144 - 2 x 2,823 = 498 spare cycles, and
a second stall may last 2,439 + 498 = 2,937 cycles. Half a block period is
3,072 cycles there.

A longer stall drops the block. Its 192 chips never leave the block, its
carrier's OVERRUN bit in STATUS is set, BLOCKS does not count it, and the
next blocks of both carriers are equalized as usual. A block whose first
pass has started is never overwritten, because the pass reads its chips in
about 265 cycles (274 in release 5.0, and at most about 278 at the burst
bound), and 16 chips of its carrier take about 480 at line rate and at
least about 420 at the burst bound.

Saturation flags
----------------

From release 1.1, STATUS bits 2 and 3 (SATURATED0 and SATURATED1) tell you
that a carrier's weights are too large for its signal. A bit is set when the
weighting pass of a block of that carrier saturates the real or the
imaginary part of any bin of either stream, that is, when w_s0 X0 + w_s1 X1
after rounding lies outside [-32768, 32767] (see the specification, Number
formats). The equalized chips are exactly those of release 1.0, saturation
included, and the flags only report it. When a flag is set, scale that
carrier's weights down and clear the bit as described below.

Only the weighting pass sets these bits. With weights of a gain above one,
the inverse transform can still saturate where the weighting pass did not
(for example, two bins of 31,998 that the first inverse pass adds). Releases
1.1 to 3.0 report that nowhere. From release 3.1 STATUS bits 6 and 7 report
it (see Inverse saturation flags).

The weight unit forms one stream of one bin a cycle in its last stage, the
cycle in which the result is written to the lane memory (the odd position
of a word pair) or held for that write (the even position). If the result
of cycle T saturates, the
weight unit registers a pulse for the pass's carrier at the end of T, and
the STATUS bit is set at the end of T + 1, so it reads 1 from cycle T + 2
on. The weighting pass ends more than a thousand cycles before the block's
last inverse pass, so a STATUS read that follows a read of BLOCKS counting
the block always shows the block's flag.

A write of 1 to the bit, in byte lane 0, clears it in the eq_clk cycle in
which the crossing acts on the write, together with any OVERRUN bit written
as 1. A write of 0 leaves the bit as it is. If a saturation pulse reaches
the bit in that same cycle, the saturation wins and the bit stays set. A
pulse one cycle later sets the bit again.

A block's weighting pass runs from about 1,210 to 1,730 cycles after the
block starts, which is a few cycles after its 192nd new chip when the
sequencer is idle, and later when a block of the other carrier runs first.
Whether a write of 1 that meets a saturating weighting pass of that carrier
leaves the bit set is free. After you rescale a carrier's weights, read
BLOCKS and wait until that carrier's count has grown by one, so that the
block that was running at the rescale has set its flags. Then write 1 to
the flag, read BLOCKS once the write has completed, and trust the flag once
that carrier's count has grown by two from that read.

A read returns STATUS as it stands in the eq_clk cycle in which the crossing
acts on the read, which comes a few cycles of each clock after the address
phase (see Registers). A saturation whose pulse reaches the bit after that
cycle is seen by the next read. The flags are zero after an eq_clk reset,
and the reset also drops a pulse that has not yet reached STATUS. hresetn
alone leaves them as they are.

Inverse saturation flags
------------------------

From release 3.1, STATUS bits 6 and 7 (INV_SATURATED0 and INV_SATURATED1)
tell you that the inverse transform of a block of that carrier saturated,
so that its equalized chips are clipped. A bit is set when a result of any
inverse pass (I1 to I8) of a block of that carrier, in either lane, lies
outside [-32768, 32767] in its real or its imaginary part before it is
saturated. The results are those of the butterfly (see the specification,
Number formats):

* the sum a + b of a pass that does not halve (I1, I3, I5 and I7)
* the product of the difference and the conjugate twiddle after rounding,
  (p + 2^(k-1)) >> k with the rounding offset included, in every pass

The halved sum (s + 1) >> 1 of passes I2, I4, I6 and I8 never sets the bit,
because s lies in [-65536, 65534], so the halved sum always fits. The
forward passes and the weighting pass never set these bits, and a block
that saturates only in its weighting pass sets SATURATED0 or SATURATED1
alone. The equalized chips are exactly those of release 3.0.

A forward pass can saturate too, once a chip's modulus exceeds 2,046.
Releases 1.0 to 4.0 report that nowhere. From release 4.1 STATUS bits 8
and 9 report it (see Forward saturation flags).

Each lane forms a butterfly's sum and difference in its last stage. If a
result formed in cycle T saturates, a pulse for the block's carrier is
registered at the end of T, and the STATUS bit is set at the end of T + 1,
so it reads 1 from cycle T + 2 on. The last inverse pass never saturates,
so the last pulse of a block comes more than 100 cycles before BLOCKS
counts the block, and a STATUS read that follows a read of BLOCKS counting
the block always shows the block's flag.

When a bit is set, scale that carrier's weights down (halving every weight
halves the inverse transform's input) and clear the bit as described below.
The clear, the crossing and the order of a pulse and a clear in one cycle
follow the rules of SATURATED0 and SATURATED1: a write of 1 in byte lane 0
clears the bit in the eq_clk cycle in which the crossing acts on the write,
together with any other write-1-to-clear bit written as 1, and a write of 0
leaves it. If a pulse reaches the bit in that same cycle, the saturation
wins and the bit stays set. A pulse one cycle later sets the bit again.

A block's inverse passes run from about 1,730 cycles after the block starts
to its end. Whether a write of 1 that meets a saturating inverse pass of
that carrier leaves the bit set is free. After you rescale a carrier's
weights, read BLOCKS and wait until that carrier's count has grown by one,
so that the block that was running at the rescale has set its flags. Then
write 1 to the flag, read BLOCKS once the write has completed, and trust
the flag once that carrier's count has grown by two from that read.

A read returns the bits as they stand in the eq_clk cycle in which the
crossing acts on the read. The flags are zero after an eq_clk reset, and
the reset also drops a pulse that has not yet reached STATUS. hresetn alone
leaves them as they are.

Forward saturation flags
------------------------

From release 4.1, STATUS bits 8 and 9 (FWD_SATURATED0 and FWD_SATURATED1)
tell you that the forward transform of a block of that carrier saturated,
so that the carrier's input was too loud and the spectrum that was weighted
is clipped. A bit is set when a result of any forward pass (F1 to F8) of a
block of that carrier, in either lane, lies outside [-32768, 32767] in its
real or its imaginary part before it is saturated. The check is that of the
inverse flags on the same results, the sum a + b of a pass that does not
halve (F1, F3, F5 and F7) and the rounded product of the difference and the
twiddle in every pass. The weighting pass and the inverse passes never set
these bits. The equalized chips are exactly those of release 4.0.

If no chip of a block has a modulus above 2,046 (I^2 + Q^2 <= 2046^2), no
forward pass of that block saturates (see the specification, Number
formats), so keep every chip's modulus within 2,046. A rounded tone of
amplitude 2,048, which the input range allows, already saturates one. When a
bit is set, lower the gain of that carrier's input.

Each lane forms the check in its last stage, as for the inverse flags. If a
result formed in cycle T saturates, a pulse register beside the lane holds a
pulse for the block's carrier at the end of T, and the STATUS bit is set at
the end of T + 1, so it reads 1 from cycle T + 2 on. A block's forward
passes end before its weighting pass starts, about 1,210 cycles after the
block starts. A STATUS read that follows a read of BLOCKS counting the block
therefore shows the block's flag, unless a STATUS read since the
saturation has already returned it.

Every read of STATUS clears bits 9:8, whatever its size and byte lanes. The
bits are cleared in the eq_clk cycle in which the crossing acts on the read,
which is the cycle that captures the read data, so the read returns them as
they stood before the clear. If a pulse reaches a bit in that same cycle,
the bit stays set and the next read returns it. A write to STATUS never
clears bits 9:8, whatever its data, and bits 3:0 and 7:6 keep their
write-1-to-clear rule. The flags are zero after an eq_clk reset, and the
reset also drops a pulse that has not yet reached STATUS. hresetn alone
leaves them as they are, but a STATUS read that hresetn cuts short after the
eq_clk side has taken its request may clear them without returning them.
Whether it does is free.

A byte or halfword read of STATUS clears bits 9:8 too, even though it drops
bits 15:8 (a poll of BUSY, for example). Read STATUS as a word in one
routine only, which ORs bits 9:8 into a software copy, and let every other
part of the firmware read that copy. A debugger read of STATUS, a memory
view included, clears the bits as well, and the firmware then misses them.

Memory self-test
----------------

From release 6.0 the block can test its six SRAMs itself, so that your
production test and your power-on self-test reach memories that the scan
chains do not. The test is March C- through each macro's functional port
at full speed, one operation an eq_clk cycle, run once with a solid
background and once with a checkerboard, 20 operations at each address.
The macros that you select in MBIST_CTRL run it side by side. The order of
the operations and their numbers n = 0 to 20,479 are given in the
specification (The memory self-test, March test). A lane bank takes part
only at the addresses below 256. No port is added, and while no test runs
every port, register, cycle and flag is release 5.0's.

To run a test, write MBIST_CTRL (0x010) with the macros to test in SELECT
(bits 5:0) and a 1 in START (bit 8), poll MBIST_STATUS (0x014) until DONE
(bit 1) reads 1, and read the result. FAIL (MBIST_STATUS bits 13:8) has a
bit for each macro in which any read failed, and MBIST_FAIL (0x018) holds
the first failing read of the test. Macro m is the one that SELECT bit m
selects, in both registers.

Let S be the eq_clk edge at which the crossing acts on the write that
starts the test. The test takes exactly 20,485 cycles from S to the edge
that sets DONE, about 178.1 us at 115 MHz, whatever SELECT holds:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Event
   * - S
     - BUSY is set, and DONE, FAIL and MBIST_FAIL are cleared. The datapath
       is held in reset from this edge on.
   * - S + 3 + n
     - each selected macro performs operation n. A lane bank performs only
       the operations at addresses below 256 and is idle at the others.
   * - S + 6 + n
     - the result of read n reaches FAIL and MBIST_FAIL
   * - S + 20,485
     - the result of the last read (n = 20,479) is taken. DONE is set,
       BUSY is cleared, and the datapath's hold is released.

A test with an empty SELECT runs the same sequence with the same timing,
accesses no macro, and ends with DONE 1, FAIL 0 and VALID 0. An unselected
macro is never accessed.

MBIST_FAIL records the failing read with the smallest n. If several macros
fail on that read, it records the lowest macro index. The failing bit is
the lowest bit index whose value differs from the expected one. Element 0
only writes, so a recorded element is 1 to 5, and a lane bank's address is
below 256. Once VALID is set the record does not change until the next
START or eq_rst_n.

During the test the datapath is held in reset exactly as by eq_rst_n,
while the MBIST registers, the crossing and the ID go on answering:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port or register
     - From S to the DONE edge
     - After the DONE edge
   * - chip_in_valid
     - ignored. Blocks queued, running or being sent at S are lost.
     - taken from the next edge on, as after eq_rst_n. The next block of
       each carrier is a first block with zero history.
   * - weight_in_ready
     - low from S on. Whether a weight taken before S reaches the memory
       does not matter, because every weight is loaded again.
     - rises at the next edge, as after eq_rst_n
   * - chip_out_valid
     - low, and the rest of a burst is lost
     - as after eq_rst_n
   * - STATUS, BLOCKS, BLOCK_CYCLES
     - read 0, and a write to STATUS changes nothing. The flags that STATUS
       held before S are cleared at S.
     - 0 until the datapath sets or counts them again
   * - MBIST_CTRL
     - reads SELECT, and a write changes nothing
     - as before the test
   * - MBIST_STATUS
     - BUSY 1, DONE 0, and FAIL with the fails found so far
     - BUSY 0, DONE 1, and FAIL final, until the next START or eq_rst_n
   * - MBIST_FAIL
     - the first failing read found so far
     - final, until the next START or eq_rst_n
   * - ID
     - answers
     - answers

After a test the contents of all six memories are undefined, because the
selected ones hold test patterns and the hold resets the datapath as
eq_rst_n does. You must load the weights of both carriers again before the
192nd chip of either carrier, as after eq_rst_n, and chips may flow from the
first edge that takes transfers. If you need STATUS's flags, read STATUS
before you start a test.

Release identity
----------------

The ID register tells you the release. Bits 31:8 read 24'h464445 ("FDE" in
ASCII). From release 3.1 on, bits 7:4 give the major and bits 3:0 the minor
release number. Releases 1.0 to 3.0 read 8'h01 there, which carries no
release number.

.. list-table::
   :header-rows: 1

   * - Release
     - ID
     - STATUS bits that it sets
   * - 1.0
     - 32'h4644_4501
     - 1:0, 5:4
   * - 1.1, 2.0 and 3.0
     - 32'h4644_4501
     - 3:0, 5:4
   * - 3.1 and 4.0
     - 32'h4644_4531
     - 7:0
   * - 4.1 (level fde_compact_eco, a metal-only ECO on release 4.0)
     - 32'h4644_4541
     - 9:0
   * - 5.0 (level fde_six, release 4.1's function with six memories)
     - 32'h4644_4550
     - 9:0
   * - 6.0 (level fde_mbist, release 5.0's function with a memory
       self-test)
     - 32'h4644_4560
     - 9:0

Releases 1.0 to 3.0 carry the same ID, so firmware that reads 32'h4644_4501
must not trust STATUS bits 3:2, and must take bits 7:6 as unused. Releases
4.0 and earlier read 0 in bits 9:8. A part that reads 32'h4644_4531 has bits
7:0, and one that reads 32'h4644_4541 or 32'h4644_4550 has all ten bits. A
part that reads 32'h4644_4550 takes at most one weight in three cycles and
holds a weight taken during a weighting pass of either carrier until the
pass ends (see Weight input).

A part that reads 32'h4644_4560 has the memory self-test. On earlier
releases offsets 0x010 to 0x018 are unmapped and read zero, so DONE never
reads 1 there. Check the ID before you start a test.

Registers
---------

The registers sit in a 4 KB window (haddr[11:0]) and are 32 bits wide.
hresp is always OKAY. A read of any size returns the whole register on
hrdata, and a read of STATUS of any size clears its RC bits. A write of a
byte, halfword or word acts on the byte lanes written. Unmapped addresses
read zero and ignore writes, and writes to read-only fields are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 8 8 54

   * - Offset
     - Name
     - Domain
     - Bits
     - Access
     - Content
   * - 0x000
     - ID
     - hclk
     - 31:0
     - RO
     - release identity, 32'h4644_4560 in release 6.0 (see Release
       identity)
   * - 0x004
     - STATUS
     - eq_clk
     - 0
     - W1C
     - OVERRUN0, sticky, set when a block of carrier 0 is dropped, cleared
       by writing 1
   * -
     -
     -
     - 1
     - W1C
     - OVERRUN1, the same for carrier 1
   * -
     -
     -
     - 2
     - W1C
     - SATURATED0, sticky, set when a weighted sum of a carrier 0 block
       saturated, cleared by writing 1 (release 1.1, reads 0 in release 1.0)
   * -
     -
     -
     - 3
     - W1C
     - SATURATED1, the same for carrier 1
   * -
     -
     -
     - 4
     - RO
     - BUSY, 1 from a block's start to the end of its last inverse pass.
       A ready block that waits to start and chips still to be sent leave
       it 0
   * -
     -
     -
     - 5
     - RO
     - WEIGHT_HELD, the weight holding register is full
   * -
     -
     -
     - 6
     - W1C
     - INV_SATURATED0, sticky, set when a result of an inverse pass of a
       carrier 0 block saturated, cleared by writing 1 (release 3.1, reads
       0 before)
   * -
     -
     -
     - 7
     - W1C
     - INV_SATURATED1, the same for carrier 1
   * -
     -
     -
     - 8
     - RC
     - FWD_SATURATED0, sticky, set when a result of a forward pass of a
       carrier 0 block saturated, cleared by every read of STATUS, which
       returns it first (release 4.1, reads 0 before)
   * -
     -
     -
     - 9
     - RC
     - FWD_SATURATED1, the same for carrier 1
   * -
     -
     -
     - 31:10
     - RO
     - 0
   * - 0x008
     - BLOCKS
     - eq_clk
     - 15:0
     - RO
     - blocks of carrier 0 finished (last inverse pass done), counted from 0
       after an eq_clk reset and wrapping
   * -
     -
     -
     - 31:16
     - RO
     - the same for carrier 1
   * - 0x00C
     - BLOCK_CYCLES
     - eq_clk
     - 15:0
     - RO
     - longest block since the eq_clk reset, from the first read of its
       first forward pass to the last write of its last inverse pass
   * -
     -
     -
     - 31:16
     - RO
     - the most recent block, counted in the same way
   * - 0x010
     - MBIST_CTRL
     - eq_clk
     - 5:0
     - RW
     - SELECT, the macros that the next test covers: bit 0 u_ring, 1
       u_weight, 2 u_lane0_bank_a, 3 u_lane0_bank_b, 4 u_lane1_bank_a, 5
       u_lane1_bank_b (release 6.0, reads 0 before)
   * -
     -
     -
     - 8
     - WO
     - START, a write of 1 starts a test. Reads 0
   * -
     -
     -
     - 7:6, 31:9
     - RO
     - 0
   * - 0x014
     - MBIST_STATUS
     - eq_clk
     - 0
     - RO
     - BUSY, 1 from the edge that takes START to the edge that sets DONE
       (release 6.0, reads 0 before)
   * -
     -
     -
     - 1
     - RO
     - DONE, set at the end of a test, cleared by START
   * -
     -
     -
     - 13:8
     - RO
     - FAIL, bit m set when any read of macro m failed in this test,
       cleared by START
   * -
     -
     -
     - 7:2, 31:14
     - RO
     - 0
   * - 0x018
     - MBIST_FAIL
     - eq_clk
     - 9:0
     - RO
     - address of the first failing read since START (release 6.0, reads
       0 before)
   * -
     -
     -
     - 15:10
     - RO
     - lowest failing bit of the word read
   * -
     -
     -
     - 18:16
     - RO
     - macro index, numbered as SELECT
   * -
     -
     -
     - 22:20
     - RO
     - march element, 0 to 5
   * -
     -
     -
     - 24
     - RO
     - background, 0 solid, 1 checkerboard
   * -
     -
     -
     - 31
     - RO
     - VALID, a failing read is recorded. Bits 31:0 are cleared by START
   * -
     -
     -
     - 19, 23, 30:25
     - RO
     - 0

Every eq_clk register is zero after an eq_clk reset. An access to an eq_clk
register holds hreadyout low while a four-phase request and acknowledge
handshake crosses into eq_clk and back. At the rated clocks (hclk at
61.44 MHz, eq_clk at 115 MHz or, in release 2.0, 122.88 MHz) an access to
an eq_clk register takes at most 5 wait states, at most 7 when it follows
another such access at once and at most 6 when one cycle lies between them,
and one more for the first after hresetn. The ID register and unmapped
addresses answer without the crossing, with no wait state.

In release 6.0 the MBIST registers cross as the other eq_clk registers do,
and offset 0x01C is unmapped, reads zero and answers without the crossing.
A read returns the register as it stood before the eq_clk edge at which
the crossing acts on it. A write to MBIST_CTRL acts at that edge. While
BUSY is 1 it changes nothing, neither SELECT nor START, and it completes
on the bus as usual. Otherwise SELECT takes hwdata[5:0] if the write covers
byte lane 0, and if the write covers byte lane 1 with hwdata[8] at 1, the
test starts at that same edge with the SELECT that the write leaves. A
byte write covers the lane that haddr[1:0] names, a halfword write covers
lanes 0 and 1 when haddr[1] is 0 and lanes 2 and 3 otherwise, and a word
write covers all four, as for STATUS. Writes to MBIST_STATUS and MBIST_FAIL,
of any data and size, change nothing and start nothing. They cross and
complete as usual.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Write to MBIST_CTRL while BUSY is 0
     - Outcome
   * - word at 0x010, 32'h0000_013F
     - SELECT 6'h3F, and a test of all six starts
   * - halfword at 0x010, 16'h0102
     - SELECT 6'h02, and a test of u_weight starts
   * - byte at 0x010, 8'h3F
     - SELECT 6'h3F, and no test starts
   * - byte at 0x011, 8'h01 (hwdata[15:8])
     - a test starts with SELECT as it was
   * - halfword at 0x012, any data
     - nothing changes

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own clock domain. Both clocks must run while either
reset is asserted. The domain leaves reset at the second rising edge of its
clock after the reset pin rises, or at the third if the rise comes too close
to the first, and its ports take transfers from the next edge on. The
weight port is one edge later, because weight_in_ready is a registered flag
that rises at that edge. test_mode
bypasses the synchronizers, so that scan test controls the resets from the
pins.

.. list-table::
   :header-rows: 1
   :widths: 10 20 35 35

   * - Reset
     - Minimum length
     - Clears
     - Ports while asserted
   * - eq_rst_n
     - at least 8 cycles of eq_clk and 5 of hclk
     - the eq_clk domain: rings, block queues, lanes, weight unit, output
       stage, STATUS, BLOCKS and BLOCK_CYCLES. The contents of all
       memories become undefined, eight in releases 1.0 to 4.1 and six in
       releases 5.0 and 6.0.
     - chip_in_valid is ignored, and weight_in_ready and chip_out_valid are
       low. An access to an eq_clk register completes with OKAY and no
       wait state once the AHB side sees the reset, two or three hclk edges
       after eq_rst_n falls, reads zero and writes nothing, and an access
       already waiting on the crossing ends then. The ID register still
       answers.
   * - hresetn
     - at least 3 cycles of hclk and 6 of eq_clk
     - the AHB slave and its half of the crossing only
     - the AHB slave takes no transfer. Equalization and the chip and
       weight ports go on, and the eq_clk registers keep their values,
       except that a STATUS read cut short may clear STATUS bits 9:8.
   * - eq_rst_n, release 6.0
     - as above
     - also every MBIST register (SELECT, BUSY, DONE, FAIL and MBIST_FAIL),
       the self-test controller and the collars. A running test is aborted,
       and every MBIST register reads 0 after the reset.
     - as above
   * - hresetn, release 6.0
     - as above
     - nothing of the self-test. A running test runs on, and its result
       can be read once the AHB slave leaves reset.
     - as above
   * - self-test hold, release 6.0
     - exactly 20,485 cycles of eq_clk, from the edge that takes START to
       the edge that sets DONE
     - the eq_clk datapath, as eq_rst_n does: rings, block queues, lanes,
       weight unit, output stage, STATUS, BLOCKS and BLOCK_CYCLES. Not the
       MBIST registers, the crossing or the ID. The contents of all six
       memories are undefined after the test.
     - chip_in_valid is ignored, and weight_in_ready and chip_out_valid are
       low. The eq_clk registers answer through the crossing, and STATUS,
       BLOCKS and BLOCK_CYCLES read zero.

Both clocks must keep running during either reset. The eq_rst_n length lets
the AHB side see the eq_clk reset through its two-stage synchronizer and
drop a pending crossing request before the eq_clk side leaves reset, which
would otherwise act on the same request twice. The hresetn length lets the
eq_clk side lower an acknowledge for a request that the reset cut short
before the AHB side samples it again. While the AHB side still sees the
eq_clk domain in reset, up to about 5 hclk cycles after eq_rst_n rises, an
access to an eq_clk register reads zero and writes nothing. Because the AHB
side learns of the eq_clk reset two or three hclk edges late, a read that
completes within three hclk cycles after eq_rst_n falls returns either the
value before the reset or zero, and which one is free. The eq_clk side's
read data register has no reset, so the value is never a mix of the two.
hreadyout is high while hresetn is asserted, from the second hclk edge of
the reset on. The slave takes address phases from the edge after its domain
leaves reset, as for every reset. The first access to an eq_clk register
then may take one wait state more than the bound under Registers while the
crossing's synchronizers settle. A write cut short by hresetn takes effect
once or not at all. A STATUS read cut short by hresetn after the eq_clk side
has taken its request is still acted on there, because that side cannot tell
it from a completed read, so it clears bits 9:8 without returning them.
Whether the eq_clk side takes the request before the reset is free. An
access to an eq_clk register also needs eq_clk running to complete, and
eq_clk must run while hresetn is asserted.

After eq_rst_n, the next block of each carrier is a first block with zero
history. After every eq_rst_n you must load the weights of both carriers
again before the 192nd chip of either carrier, because the reset leaves the
weight memories undefined. Chips may flow from the first edge that takes
transfers. Blocks that were queued, running or being sent are lost, so a
burst can end early.

The self-test's hold is released synchronously at the edge that sets DONE,
and the datapath leaves reset at that edge as the domain does at the end of
eq_rst_n. Its ports take transfers from the next edge on and the weight port
one edge later. You must load the weights of both carriers again before the
192nd chip of either carrier, and chips may flow from the first edge that
takes transfers (Memory self-test). test_mode keeps control of the resets
from the pins, so scan test is unaffected by the hold.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - chip write and first-pass read on one ring in the same cycle
     - The write wins and the read waits one cycle. This costs about 9
       cycles a block, which the budget includes. In release 5.0 both
       carriers' rings are one memory, so a chip write of either carrier
       wins, which costs about 18 cycles a block at line rate and at most
       21 at the burst bound.
   * - output read and pass read or write on one lane memory
     - The pass wins and the output read waits for an idle cycle. During
       the inverse passes the sequencer makes room with a bubble of two
       cycles, at most one in eight cycles, which counts in the block's
       cycles.
   * - held weight write and weighting-pass read on the weight memories
     - The read wins. The weight is written in a cycle without a read, and
       never into a carrier during its weighting pass. A weight of the
       pass's carrier taken in the cycle before the pass's first read is
       held through the pass and not used by it, every earlier one is used,
       and one accepted during the pass is held until the pass ends. In
       release 5.0 a weight of either
       carrier is written only while no weighting pass runs, and a pass of
       the other carrier that starts between its two words holds the second
       word until it ends.
   * - two blocks ready
     - The older is served first. Two blocks cannot become ready in the
       same cycle.
   * - a block's first pass starts in the cycle in which a chip write
       would drop it
     - The start wins. The block is processed and sent, and the overrun
       bit is not set.
   * - weight transfer and eq_rst_n
     - No weight is taken while eq_rst_n is asserted, because
       weight_in_ready falls as the reset is asserted. Whether a weight
       taken in the last cycles before the reset reaches the memories is
       free, and all weights must be loaded again in any case. In release
       5.0 it may also reach them in part, row 0 without row 1.
   * - chip input or output and eq_rst_n
     - Chips sent during the reset are ignored, and no chip taken before it
       counts toward a block after it. chip_out_valid falls as the reset is
       asserted, and the rest of the burst is lost.
   * - AHB access to an eq_clk register and eq_rst_n
     - The access completes with OKAY, reads zero and writes nothing, also
       when it was already waiting on the crossing. The hclk side sees the
       reset and its release through a synchronizer, so an access that
       starts in the first few hclk cycles after the release is still
       treated in this way.
   * - AHB access and hresetn
     - An access cut short by hresetn gets no response. Whether its write
       takes effect is free. With eq_clk running through hresetn, as Resets
       requires, a new access after hresetn waits until the eq_clk side has
       finished the old handshake.
   * - STATUS read and hresetn
     - Whether the read clears bits 9:8 is free. If the eq_clk side has
       taken the request, it clears them, and their values are lost.
   * - STATUS read and eq_rst_n
     - The reset clears bits 9:8 in any case. The read returns zero, or the
       value from before the reset if it completes within three hclk cycles
       after eq_rst_n falls, and which one is free (see Resets).
   * - weight or chip transfer and hresetn
     - No effect on the transfer.
   * - overrun and a write of 1 to the same STATUS bit in the same cycle
     - The overrun wins and the bit stays set.
   * - saturation pulse (of the weighting or an inverse pass) and a write
       of 1 to the same STATUS bit in the same cycle
     - The saturation wins and the bit stays set.
   * - a write of 1 to a SATURATED bit while a weighting pass of that
       carrier saturates
     - Whether the bit ends set is free. It is set by any pulse after the
       cycle in which the crossing acts on the write.
   * - a write of 1 to an INV_SATURATED bit while an inverse pass of that
       carrier saturates
     - Whether the bit ends set is free. It is set by any pulse after the
       cycle in which the crossing acts on the write.
   * - forward saturation pulse and a STATUS read in the same cycle
     - The saturation wins. The read returns the bit as it stood before,
       and the bit stays set for the next read. A pulse in an earlier cycle
       is returned by the read, and one in a later cycle by the next read.
   * - STATUS read and STATUS write
     - The slave takes one access at a time, so the crossing acts on them
       in different eq_clk cycles, in bus order. A write crosses with
       select bit 0 low, so the eq_clk side sees the STATUS code for a read
       alone. The write never clears bits 9:8, and the read returns and
       clears them.
   * - register read and an update of that register
     - Whether the read returns the value before or after the update is
       free.
   * - START and chip or weight traffic
     - The datapath is reset at S, as by eq_rst_n. Blocks queued, running
       or being sent and chips offered are lost, and weight_in_ready and
       chip_out_valid fall. The test runs as it would without traffic.
   * - START while BUSY is 1
     - Ignored, and SELECT is unchanged. The write completes on the bus as
       usual, and the running test goes on.
   * - START on which the crossing acts at the DONE edge
     - Ignored, as while BUSY, and DONE stays set from the test that has
       just ended. A START that the crossing takes from the next edge on
       starts a test. Nothing else tells you that a START was dropped, so
       read MBIST_STATUS once after the write: BUSY 1 and DONE 0 show that
       the test started.
   * - a test with test_mode or scan_en at 1
     - The self-test is a functional-mode feature and is timed in the
       functional mode only. With test_mode at 1 the hold is bypassed, so
       the datapath runs, weight_in_ready can rise and a weight taken is
       lost. With scan_en at 1 the macros' A_MEN is held low and the scan
       chains shift. Keep both low from START to DONE.
   * - START with SELECT 0
     - The whole sequence runs with its timing and accesses no macro. DONE
       is set at S + 20,485 with FAIL 0 and VALID 0, and the datapath is
       held as in any test.
   * - a write to MBIST_STATUS or MBIST_FAIL, in or out of a test
     - Nothing changes and no test starts, whatever the data and size.
   * - eq_rst_n during a test
     - The test is aborted, the controller and the collars are idle, and
       every MBIST register reads 0. The datapath is in reset as usual, and
       you must start the test again once eq_rst_n is released.
   * - hresetn during a test
     - The test runs on. Its result can be read once the AHB slave leaves
       reset. A START write that hresetn cuts short starts a test once or
       not at all, and which is free.
   * - STATUS read during a test
     - Returns 0 and clears nothing, because STATUS is held in reset. Flags
       set before S were cleared at S.
   * - MBIST_STATUS read as the test ends
     - A read on which the crossing acts at the DONE edge or before
       returns BUSY 1 and DONE 0, and a later one BUSY 0 and DONE 1.
