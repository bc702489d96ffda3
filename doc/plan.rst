Andkhoy-FDE specification
=========================

Andkhoy-FDE is the frequency-domain MIMO equalizer of an HSPA+ modem. It
equalizes two 3.84 Mchip/s carriers received on two antennas by overlap-save
on 256-point blocks. For each carrier, every 192 new chips and the 64 chips
before them form a block. The block is transformed per antenna, each
frequency bin is multiplied by its 2x2 MMSE weight matrix, and the two
resulting streams are transformed back. The first 64 samples of each inverse
transform are dropped and the other 192 leave the block as equalized chips.

The block is hardened flat on IHP SG13G2 and closes at 115 MHz at the slow
corner (1.08 V, 125 C). Its top module and sign-off level are both ``fde``.
The port-level behaviour, the registers and the rules that a user of the
block must follow are in the interface description. This document gives the
function, the units, the pipeline and the layout plan.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Uncertainty (setup, hold)
     - Notes
   * - eq_clk
     - 115 MHz (8.695 ns)
     - 0.25 ns, 0.05 ns
     - enters at the southwest corner
   * - hclk
     - 61.44 MHz (16.276 ns)
     - 0.5 ns, 0.05 ns
     - asynchronous to eq_clk, AHB fabric clock

There are two modes. In ``func`` both clocks run at the frequencies above.
In ``shift`` both clock ports carry 25 MHz (40 ns), scan_en and test_mode
are 1, and only the scan chains are timed.

Each domain has its own active-low reset, eq_rst_n and hresetn. Each is
asserted asynchronously and released through a two-stage reset synchronizer
(``fde_reset_sync``) in its own domain, which test_mode bypasses. The
minimum length of each reset and the effect of each reset alone are given in
the interface description.

Number formats
--------------

Input chips are Q1.11. They are sign-extended into the 16-bit FFT word
without a shift, which leaves four guard bits for the forward gain of 16.

Twiddles are Q1.15 values of exp(-j 2 pi e / 256) for e = 0 to 127, with
each part rounded to nearest (floor(x * 32768 + 0.5)) and then saturated to
[-32768, 32767]. Only e = 0 saturates (its real part, +1.0, is stored as
32767). The imaginary part of e = 64 is -32768.

The butterfly takes two samples a and b and gives a + b and (a - b) W. The
sum and the difference are formed at 17 bits.

* Sum output: s = a + b per part. In a halving pass s is replaced by
  (s + 1) >> 1 (arithmetic shift). The result saturates to 16 bits.
* Difference output: d = a - b per part, then the complex product with the
  twiddle (wr, wi). In a forward pass re = dr wr - di wi and
  im = dr wi + di wr. In an inverse pass the conjugate twiddle is used,
  re = dr wr + di wi and im = di wr - dr wi. The conjugate is applied by the
  signs of the product terms, never by negating the stored 16-bit value, so
  the conjugate of wi = -32768 acts as +32768 exactly. Each part is rounded
  half up by (p + 2^(k-1)) >> k, with k = 15, or 16 in a halving pass, and
  then saturates to 16 bits.

Passes 2, 4, 6 and 8 of each transform halve, so each transform scales by
1/16 and the pair scales by 1/256, which is 1/N.

A forward pass can saturate once a chip's modulus exceeds 2,046. A pass
that does not halve at most doubles the modulus of a sample, and one that
halves at most keeps it. The largest stored twiddle has a modulus of
1.0000146, and each rounding adds at most 0.71 to the modulus, so after
pass s the modulus is at most M_s, with M_s = 2.00003 M_(s-1) + 0.71 for
a pass that does not halve and 1.00002 M_(s-1) + 0.71 for one that does.
Over the eight forward passes this gives at most 16.0019 M + 21.2 for
chips of modulus M, which is 32,761 for M = 2,046 and 32,777 for M =
2,047. A part can leave [-32768, 32767] only if the modulus exceeds 32,767,
so no forward pass of a block whose chips all have a modulus of 2,046 or
less saturates, with 6 LSB to spare. The input range allows a modulus of up
to 2,896 (both parts at -2,048), and far smaller chips already saturate: a
rounded tone of amplitude 2,048 on bin 1 saturates a sum of pass F7, and so
do chips at the corners of the range whose phase follows bin 32, as the
model's tests show. No flag reports a forward saturation, and the interface
tells the user to keep the chips within the bound.

Weights are Q2.14. The weighted sum of a bin for stream s is
w_s0 X0 + w_s1 X1, formed exactly, rounded half up by (p + 2^13) >> 14 and
saturated to 16 bits, for each part.

Output chips are 16-bit with the input's scale (one LSB is 2^-11). With
identity weights (16384, 0 on the diagonal), the output equals the input
chips apart from rounding, up to full scale for a single tone.

The reference model (``model/fde_model.py``) implements these rules bit for
bit, saturation included, and is the reference for every testbench check.

Transforms
----------

Both transforms work in place on 256 samples. A sample's position is its
index in the block's bank half. Word m of a half holds positions 2m (bits
31:0) and 2m+1 (bits 63:32). A sample holds I in its low 16 bits and Q in
its high 16 bits.

The forward transform is decimation in frequency. Pass F_s (s = 1 to 8) has
span h = 128 >> (s - 1). Its butterfly on positions (q, q + h), where bit h
of q is 0, uses exponent e = (q mod h) (128 / h). The spectrum is left in
bit-reversed order: position p holds bin bitrev8(p).

The inverse transform uses the same butterfly on the bit-reversed spectrum.
Pass I_s has span S = 1 << (s - 1), 1 to 128. Its butterfly on positions
(q, q + S), where bit S of q is 0, uses the conjugate twiddle of exponent
e = (bitrev8(q) mod (128 / S)) S. The result is in natural order. Note that
the first inverse pass (S = 1) uses all 128 twiddles and the last (S = 128)
uses only e = 0.

The model checks both transforms against a floating-point DFT.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Input writer
     - fde_input_writer
     - registers the chip input, writes each chip into its carrier's ring,
       counts 192 new chips a block, keeps each carrier's queue of ready
       blocks and drops a block that its ring is about to overwrite
   * - FFT lane (two copies)
     - fde_fft_lane
     - read pairing, butterfly, twiddle ROM, complex twiddle multiplier,
       rounding, scaling and saturation, write re-pairing
   * - Weight unit
     - fde_weight_unit
     - weight holding register and weight bank writes, WEIGHT_MULTIPLIERS
       complex multipliers, bin sums, rounding and saturation
   * - Output stage
     - fde_output_stage
     - reads samples 64 to 255 of each finished block, buffers a few words
       and drives the valid/ready output
   * - Sequencer
     - fde_sequencer
     - block order, pass schedule, read addressing, pass control, read
       bubbles for the output stage, clock enables, block cycle counter
   * - AHB registers
     - fde_ahb_regs
     - 32-bit AHB-Lite slave on hclk and the handshake crossing into eq_clk
   * - Bank ports (eight)
     - fde_bank_port
     - request selection, address, enable and write data, and the read
       capture register next to each SRAM wrapper
   * - Wrappers
     - fde_sram_512x64, fde_sram_256x64, fde_clock_gate, fde_sync,
       fde_reset_sync
     - kit cells behind project names

The first synthesis with every unit at full size counted these cells at the
slow corner, without buffers and ties (35,611 cells in all, 33,605 without
them, 3,608 flip-flops, by the synthesis run behind the run records):

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned
     - Synthesized
   * - Weight unit
     - 9,500
     - 11,204
   * - FFT lanes (each)
     - 5,800
     - 7,328 and 7,367
   * - Bank ports (eight)
     - 3,000
     - 2,470
   * - Output stage
     - 1,500
     - 2,269
   * - Wrappers and clock gates
     - 300
     - 984
   * - Input writer
     - 900
     - 786
   * - Sequencer
     - 2,600
     - 620
   * - AHB registers
     - 1,700
     - 566

The kit has no full-adder cell, and each real multiplier with its pipeline
registers and adders came to about 1,100 cells against the planned 800.
The wrappers hold the tie cells of the SRAMs' unused and constant pins.

WEIGHT_MULTIPLIERS is 2. The plan allowed 2 to 4. At 2 the first synthesis
already exceeds the planned 32,000 cells (see the run records), and 4 would
add eight real multipliers, so 2 is the value nearest the planned size.
Other values stop elaboration.

Data flow
---------

A block of one carrier is processed as 17 passes, one after the other, on
both lanes in lockstep. Lane 0 holds antenna 0 in the forward transform and
stream 0 in the inverse. Lane 1 holds antenna 1 and stream 1.

1. F1 reads the carrier's ring. Each ring word holds one chip of both
   antennas, so one read feeds both lanes. A butterfly needs two chips, so
   F1 takes 256 reads.
2. F2 to F8 complete the forward transforms, one butterfly per lane per
   cycle.
3. W reads bin k of both antennas and the bin's two weight rows, and writes
   stream 0 into lane 0's other bank and stream 1 into lane 1's.
4. I1 to I8 run the inverse transforms.
5. The output stage reads positions 64 to 255 of both streams in natural
   order and sends them east.

Every pass reads one bank of a lane and writes the other. The 17 passes
leave a block's results in the bank that its F1 wrote (bank X). The
sequencer alternates X and the bank half from block to block: the first
block after reset uses bank a and half 0, the next bank b and half 1, and
so on. Dropped blocks do not count. The bank that holds the previous
block's results is then idle for the whole of the next F1 and for three
cycles in four of its W.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Role
   * - u_ring0, u_ring1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - overlap ring per carrier. Word (pointer mod 512) holds one chip of
       both antennas in bits 47:0, as on chip_in_data. Bits 63:48 are
       written as zero.
   * - u_lane0_bank_a, u_lane0_bank_b, u_lane1_bank_a, u_lane1_bank_b
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - working banks. Address {half, word}, two samples a word.
   * - u_weight_row0, u_weight_row1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - one matrix row each. Address {carrier, bin}. Row r holds w_r0 in bits
       31:0 and w_r1 in bits 63:32.

Each SRAM wrapper ties A_DLY to 1, the BIST inputs to 0 and A_BM to all
ones, drives A_WEN with the write and A_REN with its complement, so A_REN
is high in every cycle without a write, idle ones included, and holds A_MEN
low while scan_en is 1. The macro keeps its last read data on A_DOUT.

The bank port next to each wrapper selects one request a cycle:

.. list-table::
   :header-rows: 1

   * - Bank
     - Requests, highest priority first
   * - ring
     - chip write from the input writer, F1 read from the sequencer
   * - lane bank
     - pass write (lane, or weight unit in W), pass read (sequencer),
       output read (output stage, granted only when the bank is otherwise
       idle)
   * - weight row
     - W read (sequencer), held weight write (weight unit, granted only when
       the bank is otherwise idle)

The sequencer never issues a pass read to a bank that the same cycle
writes, and never issues an F1 read in a cycle that writes that carrier's
ring. The bank port asserts this. Read data is captured into the bank
port's capture register at the end of the cycle after the read.

Pipeline
--------

A read is issued in cycle t: the sequencer drives the SRAM address pins from
its registers through its address logic (stage A), and the macro samples
them at the end of t. The data is captured at the end of t+1 (stage R).
Stages B, M and C follow in t+2, t+3 and t+4, and stage C ends at the data
pins of the destination SRAM.

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane path
     - Weight unit path
   * - A
     - sequencer address logic, pass permutation and bit reversal to the
       SRAM address pins
     - the same, and {carrier, bitrev8(position)} to the weight rows
   * - R
     - SRAM clock to output, to the capture register at the pins
     - the same
   * - B
     - capture register, source select and pairing, sign extension,
       transport to the lane, the 17-bit add and subtract, twiddle ROM read
       in parallel
     - operand select, transport from the banks, Booth recoding of the
       weights and the first partial-product reduction levels
   * - M
     - the four 17x16 products of the twiddle multiply (partial products
       and reduction)
     - the rest of the reduction and the carry-propagate adders
   * - C
     - product sums, round-half-up with the pass's scale, saturation, write
       re-pairing and transport to the SRAM data pins
     - bin sums, rounding, saturation and transport to the lane banks' data
       pins

Each register stage R, B, M and C of both lanes and of the weight unit must
use 55 to 92% of the period after route (4.8 to 8.0 ns). Stage A is
reported too. Registers are named by stage so that the stage table can find
them: the lane's and the weight unit's registers at the end of stage B
begin with ``b_``, those at the end of stage M with ``m_``, and re-pairing
registers in stage C with ``c_``. The capture register of each bank port is
``read_data_q``.

Pass order and pairing
~~~~~~~~~~~~~~~~~~~~~~

A pass with span S of 2 or more reads word pairs. For each position q with
q even and bit S of q zero, in increasing order of q, it reads word q/2 and
then word (q+S)/2. The lane forms the butterflies (q, q+S) and
(q+1, q+S+1), one a cycle, and writes word q/2 = (sum of the first, sum of
the second) and word (q+S)/2 = (difference of the first, difference of the
second) back to the same word addresses of the other bank.

A pass with span 1 reads word q/2 for q = 0, 2, ..., 254 and writes the same
word with (sum, difference) of the butterfly (q, q+1).

F1 reads chips. For j = 0 to 63 it reads chips 2j, 2j+128, 2j+1 and
2j+129 of the block, in that order. The lane forms the butterflies
(2j, 2j+128) and (2j+1, 2j+129) and writes word j = (sums) and word
64+j = (differences). Chip i of a block is at ring address
(block start + i) mod 512, where the block start is the ring pointer of its
first previous chip. For the first block of a carrier after reset, chips 0
to 63 are not read: the sequencer marks them as zero and the lane uses 0.

A read bubble (a cycle without a read) may stand between any two reads.
The lane forms a butterfly from the next valid reads, so a bubble never
splits a pair. In F1 the sequencer skips the cycles in which the input
writer writes the carrier's ring. In I1 to I8 it inserts bubbles of two
cycles, between pairs, for the output stage (see below).

The pass control (kind, span, halving, source bank, destination bank, half,
and the block's carrier, which selects the ring in F1, the weight rows in W
and the STATUS flags of every pass) is held stable for the whole pass and changes only while both
lanes and the weight unit report that nothing is in flight. The bank ports
and lanes keep registered local copies of it, so the sequencer leaves one
cycle between the last write of a pass and the first read of the next.

Weighting pass
~~~~~~~~~~~~~~

The weight unit has two complex multipliers. For each word m of the lanes'
source banks it takes four cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Reads issued
   * - 4m
     - word m of both lanes' source banks, both weight rows at
       {carrier, bitrev8(2m)}
   * - 4m+1
     - none
   * - 4m+2
     - both weight rows at {carrier, bitrev8(2m+1)}
   * - 4m+3
     - none

It computes stream 0 and then stream 1 of bin bitrev8(2m), then of bin
bitrev8(2m+1), one stream a cycle, and writes word m of lane 0's
destination bank with stream 0 of both bins and word m of lane 1's with
stream 1. A pass takes 512 cycles.

The weight holding register accepts one bin's weights when it is empty.
weight_in_ready is its registered empty flag. The held weight is written to
both weight rows in one cycle in which the sequencer reads neither and its
carrier is not in its weighting pass. The sequencer starts a carrier's W
only when no held weight belongs to that carrier. A weight accepted before
a carrier's W starts is therefore used by it, and one accepted during it is
held until it ends.

Saturation report
~~~~~~~~~~~~~~~~~

From release 1.1 the weight unit reports a saturated bin to STATUS (see
the interface's Saturation flags). In its last stage a result is clipped
when bits 33 to 29 of the 34-bit sum of either part differ. The sum
includes the rounding offset of 2^13, which the first multiplier adds, so
p = 2^29 - 2^13 is flagged, since it rounds to 32,768. The unit registers a
pulse for the pass's carrier (``saturation_q``, two bits) on the free
eq_clk. The pass control holds the carrier until both lanes and the weight
unit have drained, so the carrier of the last result of a pass is still
valid. In releases 1.1 to 3.0 the inverse passes are not watched (see
Release 3.1 ECO). The sticky flags
(``saturated_q``) sit beside OVERRUN in the eq_clk half of the register
crossing, which gains two clear bits (``cross_clear_q``, four bits, hclk,
no reset, as the other request data). The equalized chips do not change.

Output stage
~~~~~~~~~~~~

When I8 of a block has written its last word, the sequencer reports the
block (carrier, bank X, half) to the output stage, which keeps up to two
finished blocks. For the oldest it reads words 32 to 127 of the half from
both lanes' bank X, in order, and sends each word as two transfers (the
even position first). A read is granted only in a cycle in which the bank
is otherwise idle. The output stage requests a read only when its buffer
has room for the two transfers.

The output stage holds three words (six transfers) and two output slots.
A word is reserved from the cycle its read is granted, so a read is
requested only while fewer than three words are buffered or in flight. The
slots take turns: chip_out_ready moves only the slot valid bits and the
head pointer, and the 64-bit slot registers load from registered state.

While the output stage wants a read during I1 to I8, the sequencer inserts
a bubble of two cycles into the running pass, at most once every eight
cycles, so the read is granted. Each bubble counts in the block's cycles.

The sequencer starts a new block only when at most one finished block still
has words to read. Otherwise the new block's F1 would overwrite the oldest
finished block.

Block order
~~~~~~~~~~~

The input writer raises a block of a carrier when it has written the
carrier's 192nd new chip. The sequencer serves ready blocks oldest first,
one at a time. A queued block is dropped, and the carrier's overrun bit is
set, when the carrier's write pointer comes within 16 chips of overwriting
the block's first chip. At line rate 16 chips take about 480 cycles, more
than F1's 265, so a block that has started is never overwritten.

Cycle budget
------------

The round trip from a read to the write of its results is L = 7 cycles (A,
R, B, M, C, one cycle of pairing and one of pass turnaround).

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - F1 (ring read)
     - 256
   * - F2 to F8
     - 896
   * - W
     - 512
   * - I1 to I8
     - 1,024
   * - 17 round trips at L = 7
     - 119
   * - ring write stalls during F1 (one chip in 30 cycles)
     - 9
   * - Total
     - 2,816

As built, the pass turnarounds take 6 to 8 cycles depending on the pass's
last pairing, and a block takes 2,815 cycles plus one for each F1 cycle that
yields to a ring write (2,823 in the workload run of the testbench).

The limit is 2,875 cycles, the time in which both carriers deliver a block
at line rate (192 chips at 115 / 3.84 = 29.95 cycles each, for two
carriers). The latency from a block's last new chip to its first output
chip is the block's processing plus a few cycles in the input writer and
output stage, about 2,831 cycles as built against the limit of 3,000. When both
carriers' blocks become ready together the second waits for the first, and
its latency is about 5,650 cycles.

Floorplan
---------

The die is sized by the starting utilization of 53%, counted as the
standard cells of the scan netlist plus the macros over the core area, at an
aspect ratio of 1.6:1 with the long side east-west. With 556,700 um2 of
scan cells and 973,132 um2 of macros the core is 2,149.44 by 1,345.68 um
(2,892,458 um2, 1.597:1) inside a die of 2,168.64 by 1,360.80 um
(2,951,085 um2). This outline is frozen with the RTL. The flow
(``flow/outline.tcl``) takes the frozen core and stops when the scan
netlist would fill it to less than 52% or more than 54%.

The eight macros sit unrotated in two columns of four. Every signal pin of
both macro types lies on the south edge in R0, so a macro above a logic
channel is placed in R0 (pins down) and a macro below it in MX (pins up).

.. list-table::
   :header-rows: 1

   * - Region, south to north
     - Height
     - Contents
   * - South strip
     - 96.30 um
     - AHB slave, hclk and scan pins, weight and AHB pins
   * - Row 4
     - 191.34 um
     - u_ring0 (west), u_ring1 (east), MX
   * - Channel B
     - 172.80 um
     - ring ports, weight-row ports, weight holding register
   * - Row 3
     - 191.34 um
     - u_weight_row0 (west), u_weight_row1 (east), R0
   * - Gap
     - 28.28 um
     - backs of rows 3 and 2
   * - Row 2
     - 118.78 um
     - u_lane0_bank_b (west), u_lane1_bank_b (east), MX
   * - Channel A
     - 424.80 um
     - lane 0 (west), weight unit (centre), lane 1 (east), lane bank ports
   * - Row 1
     - 118.78 um
     - u_lane0_bank_a (west), u_lane1_bank_a (east), R0, 3.26 um below
       the core's north edge

The columns are, west to east, a west column of about 190 um (input writer
and chip input pins, at channel B height), the west macro column
(784.48 um), a 200 um spine (sequencer, vertical buses and the clock trunk),
the east macro column and an east column of about 190 um (output stage and
chip output pins, at channel A height). About 350 nets cross between the
channels through the spine: both rings' data go to both lanes, the weight
read data go to the weight unit, and the pass control reaches every bank
port. A spine of 117 um overflowed the global route (see the run records),
so the spine takes the width from the side columns. The heights of the
south strip and the channels follow the outline in the proportions
100 : 175 : 440. Every macro's pin edge then lies on a boundary of the
global router's 7.2 um grid, counted from the die's origin, because a
gcell that a pin edge cuts loses the tracks under the macro's obstruction.
That moves each row by at most 3.6 um. Channel A holds
about 20,000 cells, so the lanes and the weight unit may spill into the side
columns and the spine. Placement uses region guides for the lanes and the
weight unit, and soft blockages keep the channel mouths free for the buses.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West, at channel B
     - chip_in_data, chip_in_carrier, chip_in_valid
   * - South
     - weight_in_*, the AHB slave, hclk, hresetn, scan_en, test_mode,
       scan_in, scan_out
   * - East, at channel A
     - chip_out_data, chip_out_carrier, chip_out_valid, chip_out_ready
   * - Southwest corner
     - eq_clk, eq_rst_n

Signals are routed on Metal1 to Metal5. TopMetal2 is left to the modem top.

Clock tree
~~~~~~~~~~

eq_clk enters at the southwest corner. A buffered trunk on Metal4 and
Metal5 runs along the south strip to the spine and up the spine to the
centre of the macro field. From there a balanced tree feeds channel A,
channel B and the side columns, with the eight SRAM clock pins balanced
against the flip-flops. The insertion delay must stay within 2.7 ns and the
skew within 0.6 ns at the slow corner. The far corner is about 1.8 mm of
trunk and 1.7 mm of branch from the entry, which leaves about 0.8 ns for
the leaf levels under the kit's fanout limit of 8. hclk feeds only the AHB
slave and its half of the crossing, in the south strip.

Power grid
~~~~~~~~~~

TopMetal1 straps run north-south over the whole die and are the block's
supply pins, so the modem's TopMetal2 can drop onto them anywhere. Metal5
straps run east-west and cross the SRAM supply pins on Metal4 in a macro
grid. Standard-cell rails are on Metal1, joined to the TopMetal1 straps
by via stacks two cuts wide, so that the stacks leave most of the Metal2
to Metal4 tracks under a strap free. The static IR drop must stay
within 3% on each rail, with DC currents within the technology LEF's
limits.

Register fanout
---------------

No register drives more than 24 loads after route. Loads are the sinks
reached through buffers and inverters, so a buffer tree does not hide them.
The rule holds every register of every unit, the output stage and the input
writer included: the sequencer's and the output stage's pass control, the
bank and carrier selects (such as the output stage's ``flight2_bank_q``,
which selects bank a or bank b for the 64-bit read data of both lanes), the
buffer and ring pointers (such as ``head_slot_q``), the enables of the
64-bit multiplexers (such as the input writer's ``input_valid_q``, which in
release 3.0 enables a clock gate instead), and the
stage (``b_``, ``m_`` and ``c_``), capture and operand registers. The one
class left out is the synchronizer stages (``u_*sync``): a copy of a
synchronizer stage would resolve the asynchronous input a second time, so
the copies could disagree. None of them drives more than four loads. The
fanout report lists every register above the limit by name with its class,
and the flow's copy step and the report read the classes from one file.

Copies are made after the first global placement and before the scan chains
are stitched, so every copy is a scan flip-flop. Each copy keeps its
original's name with a suffix (``_copy1``, ``_copy2``) and is placed at the
centre of its loads.

Clock gating
------------

Clock gates (``fde_clock_gate`` on sg13g2_slgcp_1) stop each lane, the
weight unit's pipeline and the output stage when idle. Their test enable is
scan_en. Each gate stands beside the register nearest the centre of the
registers that it drives, since the centre of a unit spread over two
channels can lie in a macro row. In releases 1.0 to 2.0 the bank ports, the
sequencer, the input writer and the weight holding register run on the free
clock. Release 3.0 adds 19 gates on registers of those units and of the AHB
registers (see Release 3.0 power). The weight holding register stays on the
free clock.

Scan
----

Every flip-flop is a scan flip-flop. Chains 0 to 6 hold eq_clk flip-flops
and chain 7 holds hclk flip-flops, so no chain crosses a clock domain.
Chains are stitched by placement, and no chain ends on the first stage of a
synchronizer. The RTL has the scan ports, with scan_out tied low, and the
chains are inserted after synthesis.

scan_en reaches every scan flip-flop through a buffer tree of fanout 8,
built after global placement by bisection of the flip-flops' positions.
Its leaf groups lie wholly west of the spine, in it or east of it, so that
no leaf net crosses the spine's edges where the buses turn into the
channels.

Release 1.1 ECO
---------------

Release 1.1 adds the saturation flags as a functional ECO on the routed
database of release 1.0, which make still rebuilds from the frozen RTL and
scripts. The RTL, model and testbench change is a patch in ``eco/`` that
make applies to a copy under ``build/eco/src``. The ECO never places or
routes the block anew.

The patched RTL is synthesized with the release script. Six registers are
new (``u_weight_unit.saturation_q[1:0]``, ``u_eq_regs.saturated_q[1:0]``
and ``u_ahb_regs.cross_clear_q[3:2]``), and two change their next state
(``u_eq_regs.cross_read_data_q[3:2]``, the STATUS read path). Their fan-in
cones are copied from the patched netlist into a copy of the release 1.0
database, back to register outputs and ports. Register names match in both,
gate and net names do not. The counts from the patched synthesis are:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Source
   * - gates of the copied cones
     - 282
     - patched netlist, 250 of them the two 34-bit sums and their range
       checks in the weight unit
   * - scan flip-flops
     - 6
     - the new registers
   * - tie cells
     - 2
     - the two clear registers, which have no reset, as in the flow
   * - input buffers
     - 2
     - hwdata[3:2], which release 1.0 leaves unread, as the flow buffers
       every input port
   * - delay cells
     - at most 2
     - hold on the two new hwdata paths, one each at most, as hwdata[1] has
   * - added, the ECO's goal
     - at most 294
     -
   * - removed
     - 6
     - the old read path of STATUS bits 3:2
   * - moved
     - 0
     - every cell of release 1.0 stays in place

The copy rebuilds the two sums of the weight unit's last stage from the
132 stage-M product bits, although release 1.0 computes the same range
checks as the select of its saturation. No tool maps the new logic onto
existing nets, and a hand-made map would need a proof for each net, so the
ECO copies the cones whole. This costs 250 cells, one more load on each
product bit, and their switching during the weighting pass.

A new flip-flop is a scan flip-flop. Its clock pin joins a leaf net of the
branch that the patched netlist puts it on (the free eq_clk or hclk) that
still has a free load under the kit's fanout limit of 8, so the tree gains
no level and no buffer. Of the six such leaves nearest the mean position of
its logic, it takes the one that it loads least, and is put on the free
site nearest that leaf's sinks. Placed at the mean of its logic instead,
the first copy of ``saturated_q[0]`` lay 190 um from its leaf and took the
leaf's clock slew to 198 ps against the limit of 150. Its reset and scan
enable come from the nearest net of their trees with a free load, and it
is stitched into its clock's chain ahead of the nearest flip-flop of that
clock.

The gates and buffers are then placed at the mean position of the cells
that they connect to, and only the new cells are legalized, with every
other cell locked. The fillers that no new cell covers keep their names
and places. Every net whose pins changed is routed again by incremental
global and detailed routing, and antennas are checked and repaired after
each route.

The repair times the routed ECO on the sign-off's own extraction of its
DEF, which the flow's extraction does not match net by net (see the run
record on extraction correlation). It keeps the capacitance margin of 5%,
mends hold with a delay cell ahead of each endpoint that misses with the
input ports 0.15 ns early, as in release 1.0, and holds the cells of
release 1.0 in place. The sign-off configuration of release 1.1 keeps
pins, pin order, outline, placement and clock tree frozen against release
1.0 (its final DEF, which ``make gds`` writes from the routed database,
since the sign-off cannot read the router's database format), with the six removed gates and the six new clock sinks as its only
exceptions, and holds cells added to 294 and cells moved to 0.

The ID register keeps its value, so firmware cannot tell release 1.1 from
release 1.0 by reading the block. On release 1.0 bits 3:2 of STATUS read
zero, which release 1.1 firmware would take as no saturation.

The 122.88 MHz grade
--------------------

Release 2.0 is a second grade of the block with eq_clk at 122.88 MHz
(8.138 ns), 32 times the chip rate, so that the modem can clock the
equalizer from the same source as its despreaders. It is a new layout of
release 1.1's function: the frozen RTL with the release 1.1 patch applied,
in release 1.0's outline and with release 1.0's pins, so that the modem top
takes either grade in the same slot. hclk stays at 16.276 ns, which at this
grade is exactly two eq_clk periods. The register crossing is a four-phase
handshake through two-stage synchronizers and does not rely on the ratio,
and both clocks are still treated as asynchronous. The reset lengths of the
interface are given in cycles of both clocks, so they hold at any ratio.

Its limits are those of release 1.0 with the functional eq_clk period at
8.138 ns. The port budgets in ns, the cycle goals, the cell ceiling and the
die area are unchanged, and so are the targets of the stage table, the
fanout report, the clock report and the outline check. The RTL does not
change. Every register stage keeps its cycle, so the round trip stays at
L = 7 cycles and a block at 2,815 cycles plus its ring write stalls. The
cycle goals stay at release 1.0's 2,875 and 3,000, against which the
workload measures 2,823 and 2,834 cycles, as in release 1.1. At 122.88 MHz the chips of
both carriers arrive every 32 cycles, so the line rate allows 3,072
cycles a block, and the workload's chip cadence, set for 115 MHz, is the
harder case.

Budgets at 8.138 ns
~~~~~~~~~~~~~~~~~~~

The stage table holds every register stage to 92% of the period, 7.487 ns,
with the uncertainty left out. A stage's delay is its data path, the setup
time of its capture register and the clock skew between its ends, so the
bar is a timer slack of 8.138 - 0.25 - 7.487 = 0.401 ns. The
capture registers are sg13g2_sdfrbpq_1 scan flip-flops, with a clock to
output delay of about 0.39 ns and a setup time of about 0.33 ns at the slow
corner. The figures below are slow-corner values with the 5% derate.
Release 1.0's figures are read on its final layout with the sign-off's
extraction.

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.0 at 8.695 ns
     - Budget at 8.138 ns
     - How the grade meets it
   * - Stage M, twiddle and weight multiply
     - 7.13 to 7.26 ns after route
     - 7.487 ns, so at most 6.77 ns of logic between the clock to output
       delay and the setup time
     - synthesis keeps release 1.0's margin of 1.5 ns on the new period
       (a target of 6.39 ns), and every repair keeps 0.7 ns of setup slack
       against the bar's 0.401 ns (see Implementation)
   * - Bank round trip, stages A to C
     - 7 cycles; stage A 5.67 ns, stage C 6.97 to 7.38 ns
     - 7 cycles, each stage within 7.487 ns (stage A is reported only)
     - no stage is added, so the cycle budget stands as it is. Stages A
       and C end at the SRAM pins, so a lead of an SRAM clock over its
       capture register costs them what it gives stage R
   * - Stage R of the rings and weight rows (512x64 SRAMs)
     - 7.499 ns (rings), 7.338 ns (weights)
     - 7.487 ns
     - the SRAM gives 6.74 to 6.89 ns from clock to A_DOUT (6.42 to
       6.56 ns in the slow Liberty, by clock slew and load, with the
       derate), the capture register's enable gates about 0.19 ns and
       its setup 0.33 ns. That is 7.26 to 7.41 ns with no skew, so an
       SRAM clock pin may lag its own capture register by 0.08 ns at the
       most, and short A_DOUT nets matter more than skew. Release 1.0's
       rings missed the bar by 0.012 ns. The tree is built by release
       1.0's scripts, so the stage is watched at placement and after
       route in the stage table, macro by macro
   * - Stage R of the lane banks (256x64 SRAMs)
     - 6.11 to 6.44 ns
     - 7.487 ns
     - the 256x64 SRAM gives about 5.4 ns from clock to output, which
       leaves more than 1 ns
   * - chip_out_* outputs, 4.35 ns outside
     - slack 2.22 ns
     - 8.138 - 4.35 - 0.25 = 3.538 ns from the mean clock arrival at the
       registers
     - the sign-off counts port budgets from the mean clock arrival at
       the registers, and the constraints set them so
       (``at_mean_arrival``). The insertion delay of about 2.1 ns drops
       out and only the launching register's offset from the mean counts
       (within the skew of 0.6 ns). Clock to Q, the slot select and the
       50 fF port buffer take about 1.7 ns, and release 1.0's path would
       keep 1.66 ns of slack.
       The modem top times its neighbours against the same mean arrival
       (see the integration notes)
   * - chip_in_* inputs, 3.5 ns outside
     - slack 1.91 ns
     - 8.138 - 3.5 - 0.25 = 4.388 ns, less the setup time
     - release 1.0's path takes 8.695 - 3.5 - 0.25 - 1.91 = 3.04 ns with
       its setup time and the capture register's offset, which leaves
       about 1.35 ns at 8.138 ns
   * - weight_in_* inputs and weight_in_ready, 3.9 ns outside
     - slack 2.07 ns in, 3.62 ns out
     - 3.988 ns each way
     - 1.5 ns in and 3.0 ns out, by release 1.0's paths
   * - Hold at the fast corner, inputs at 0 ns outside
     - slack 0.124 ns
     - 0.05 ns of uncertainty plus the hold time, against the register's
       offset from the mean arrival
     - hold does not depend on the period. The repair keeps release
       1.0's hold margin of 0.1 ns and takes the input ports 0.15 ns early
   * - Clock tree to the northeast corner
     - insertion 2.15 ns, skew 0.27 ns
     - insertion at most 2.7 ns, skew at most 0.6 ns at the slow corner
     - release 1.0's trunk, gate placement and trees, which do not depend
       on the period
   * - Reset and crossing bounds
     - 8.695 ns
     - 8.138 ns, one eq_clk period
     - ``set_max_delay`` follows the period in the grade's constraints

The grade's constraints (``constraints/fde_fast_func.sdc``) are release
1.0's with the eq_clk period and the three ``set_max_delay`` bounds at
8.138 ns. The shift mode is unchanged.

Implementation
~~~~~~~~~~~~~~

make builds the grade into ``build/fast`` with release 1.0's synthesis
script, floorplan, grid, clock, scan and repair scripts. Its settings
(``fast/config.mk``) take release 1.0's and change the following, each for
the reason given:

.. list-table::
   :header-rows: 1

   * - Setting
     - Release 1.0
     - Grade
     - Reason
   * - eq_clk period and the bounds that follow it
     - 8.695 ns
     - 8.138 ns
     - the grade's clock
   * - setup margin of every repair
     - 0
     - 0.7 ns
     - the stage table's 92% is a timer slack of 0.401 ns at 8.138 ns,
       where release 1.0's stages had up to 1.3 ns of room at its own
       period. The repairs work on estimates before route, and between
       the tree's estimates and the routed extraction the grade's stages
       moved by up to 0.48 ns (stage B of lane 1 fell from 7.22 to
       6.74 ns, stage C of lane 0 rose from 6.79 to 6.93 ns). The 0.3 ns
       above the bar covers the rise
   * - buffers of the synthesized netlist
     - removed by the floorplan's repair where it finds a miss
     - kept
     - at 8.138 ns the floorplan's repair, on wire-load estimates before
       any placement, finds 238 short endpoints and rebuilds 1,910
       buffered nets from the smallest cells, which left the weight unit's
       B stage 1.95 ns short after placement. Release 1.0 met its period
       there and never took that step
   * - cut resistances of the flow's estimates
     - the platform's, a tenth of the technology LEF's
     - the technology LEF's
     - the sign-off extracts with the LEF's values (run record on
       extraction correlation)
   * - extraction of the routed layout for the route stage's repair,
       the views and the final SPEF
     - the router's own, of its database
     - OpenROAD on the DEF with the LEF's cut resistances
       (``FLOW_EXTRACTION = def``), as the ECO of release 1.1 does
     - the router's extraction read 11% more capacitance per net than
       the sign-off's, even with the cut resistances alike. With this
       the grade's repair, views and sign-off read the same parasitics.
       Release 1.0's flow is left as it is
   * - pins
     - placed by the pin placer within each edge's range
     - copied from release 1.0's placed DEF
     - the pin placer spreads the pins by the netlist, and moved 155 of
       them by up to 13.4 um
   * - scan enable tree
     - sized by the repairs
     - kept at its placed sizes
     - scan_en is free in the flow, so the repair behind the tree sized
       646 of its 648 buffers down to buf_1, and one of them drove 0.43 pF
       at 2.78 ns against the Liberty's default limit of 2.507 ns, which
       the sign-off applies and the flow's timer does not

The scan chains are stitched anew by placement, seven eq_clk chains of 544
or 545 flip-flops and one hclk chain of 54, so the imbalance that release
1.1 left (chain 3 four longer) is gone.

The synthesized netlist at 8.138 ns has about 35,700 cells against 35,600
at 8.695 ns. The setup margin and the kept buffers add some hundreds of
buffers to the layout, for about half a point of utilization over release
1.0's 56% after repair in the same core. Power rises with the clock: release 1.0's
39.9 mW at 115 MHz on the workload scales to about 43 mW at 122.88 MHz for
the same switching per cycle, with the repairs' extra cells on top. The
layout measured 41.73 mW, less than that, since its clock network draws
less than release 1.0's (see the release notes). The grade has no power
budget.

Testbench
~~~~~~~~~

The grade is tested by release 1.1's testbench, the patched copy of
``tb/fde_tb.sv``, as its bench top. Each clock takes its period from a
plusarg of its own: ``+period_ns`` for eq_clk, which the sign-off sets to
8.138 ns, and ``+hclk_period_ns`` for hclk, which stays at its default of
16.276 ns. ``+hclk_start_ns`` moves hclk's first edge (3.1 ns by default).
Every run, and the workload run that gives the power and the IR drop,
therefore applies the grade's own clocks.

At the exact 2:1 ratio the release of eq_rst_n falls in a cycle of the same
parity each time. The test_mode reset check therefore does not rely on the
parity to choose the carrier of the chip taken at the first edge. It runs
twice, with the chips offered through the reset all of carrier 1 and then
all of carrier 0, and counts the rest of the carrier 1 block through STATUS
(G2 in the design review).

Release 3.0 power
-----------------

Release 3.0 is release 1.1's function at 115 MHz with less power on the
same workload, in release 1.0's outline and with its pins, so that it drops
into release 1.1's slot. Its ports, registers and cycles are release 1.1's,
cycle for cycle, and so are its timing budgets. make builds it into
``build/lp`` from ``lp/``, as the grade is built from ``fast/``.

Goal
~~~~

Power is the sign-off's figure for the workload run of the testbench
(``+test=workload``, 275.76 us at 8.695 ns, about 31,700 eq_clk cycles)
on the final netlist with its extracted parasitics, at the typical corner
(1.20 V, 25 C). Releases 1.0 and 1.1 draw 39.86 and 39.92 mW. The goal is a
tenth below release 1.1: 0.9 x 39.92 = 35.93 mW, held as at most 35.9 mW,
a cut of at least 4.02 mW.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The tables below split release 1.1's sign-off power run by unit, by group
and by clock branch, beside release 3.0's. ``scripts/power_table.py``
reads the run's instance power, the workload's activity and the final DEF,
gives each cell that repair or scan added to the unit that drives it, and
counts for each unit's registers the share of their clock's edges that
reach them (edges) and the share of those edges that load a new value (new
values). ``scripts/power_compare.py`` prints the tables side by side.

.. list-table:: Power by unit (mW), share of the clock's edges that reach the unit's registers, and share of those edges that load a new value
   :header-rows: 1

   * - Unit
     - Release 1.1 mW
     - Release 3.0 mW
     - Release 1.1 edges
     - Release 1.1 new values
     - Release 3.0 edges
     - Release 3.0 new values
   * - lane 0 banks
     - 6.538
     - 6.541
     - 
     - 
     - 
     - 
   * - lane 1 banks
     - 6.535
     - 6.533
     - 
     - 
     - 
     - 
   * - clock tree
     - 6.522
     - 3.780
     - 
     - 
     - 
     - 
   * - FFT lane 0
     - 3.168
     - 3.188
     - 58.2 %
     - 34.0 %
     - 58.2 %
     - 34.0 %
   * - FFT lane 1
     - 3.159
     - 3.171
     - 58.2 %
     - 33.9 %
     - 58.2 %
     - 33.9 %
   * - weight banks
     - 1.575
     - 1.576
     - 
     - 
     - 
     - 
   * - weight multipliers
     - 1.365
     - 1.401
     - 13.1 %
     - 46.8 %
     - 13.1 %
     - 46.8 %
   * - weight unit
     - 1.247
     - 1.246
     - 41.2 %
     - 4.2 %
     - 41.2 %
     - 4.2 %
   * - lane 0 bank ports
     - 1.202
     - 0.853
     - 100.0 %
     - 12.6 %
     - 32.3 %
     - 39.1 %
   * - fanout copies
     - 1.166
     - 0.914
     - 65.4 %
     - 21.5 %
     - 57.6 %
     - 27.6 %
   * - lane 1 bank ports
     - 1.138
     - 0.801
     - 100.0 %
     - 12.6 %
     - 32.3 %
     - 39.0 %
   * - ring banks
     - 0.983
     - 0.982
     - 
     - 
     - 
     - 
   * - FFT lane 0 twiddle multiplier
     - 0.862
     - 0.876
     - 
     - 
     - 
     - 
   * - FFT lane 1 twiddle multiplier
     - 0.861
     - 0.868
     - 
     - 
     - 
     - 
   * - input writer
     - 0.856
     - 0.172
     - 100.0 %
     - 1.5 %
     - 11.9 %
     - 12.4 %
   * - weight bank ports
     - 0.676
     - 0.160
     - 100.0 %
     - 3.4 %
     - 7.9 %
     - 42.8 %
   * - AHB registers
     - 0.620
     - 0.177
     - 100.0 %
     - 0.0 %
     - 27.2 %
     - 0.1 %
   * - sequencer
     - 0.526
     - 0.377
     - 100.0 %
     - 3.1 %
     - 55.0 %
     - 5.7 %
   * - output stage
     - 0.449
     - 0.379
     - 7.4 %
     - 9.0 %
     - 7.4 %
     - 9.0 %
   * - ring bank ports
     - 0.440
     - 0.069
     - 100.0 %
     - 1.5 %
     - 5.0 %
     - 29.7 %
   * - reset synchronizers
     - 0.015
     - 0.015
     - 100.0 %
     - 0.0 %
     - 100.0 %
     - 0.0 %
   * - ports
     - 0.012
     - 0.017
     - 
     - 
     - 
     - 
   * - total
     - 39.916
     - 34.096
     - 
     - 
     - 
     - 

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - Group
     - Release 1.1
     - Release 3.0
     - Change
   * - clock
     - 6.522
     - 3.780
     - -2.742
   * - sequential
     - 11.910
     - 8.946
     - -2.964
   * - combinational
     - 5.867
     - 5.751
     - -0.116
   * - macro
     - 15.617
     - 15.619
     - +0.003
   * - leakage, within the groups above
     - 0.010
     - 0.010
     - -0.000
   * - total
     - 39.916
     - 34.096
     - -5.820

.. list-table:: Clock tree by branch: buffers and gates, and their power (mW)
   :header-rows: 1

   * - Branch
     - Release 1.1 cells
     - Release 1.1 mW
     - Release 3.0 cells
     - Release 3.0 mW
   * - eq_clk free
     - 313
     - 2.500
     - 116
     - 1.236
   * - eq_clk gated u_lane0
     - 114
     - 1.593
     - 99
     - 0.878
   * - eq_clk gated u_lane1
     - 110
     - 1.536
     - 107
     - 0.926
   * - eq_clk gated u_weight
     - 226
     - 0.659
     - 143
     - 0.296
   * - eq_clk gated u_output
     - 106
     - 0.197
     - 98
     - 0.117
   * - hclk free
     - 8
     - 0.037
     - 8
     - 0.063
   * - eq_clk gated u_lane1_bank_b_port
     - 
     - 
     - 13
     - 0.054
   * - eq_clk gated u_lane1_bank_a_port
     - 
     - 
     - 13
     - 0.053
   * - eq_clk gated u_lane0_bank_a_port
     - 
     - 
     - 13
     - 0.053
   * - eq_clk gated u_lane0_bank_b_port
     - 
     - 
     - 12
     - 0.051
   * - eq_clk gated u_input_writer
     - 
     - 
     - 44
     - 0.021
   * - eq_clk gated u_weight_row0_port
     - 
     - 
     - 13
     - 0.013
   * - eq_clk gated u_weight_row1_port
     - 
     - 
     - 12
     - 0.012
   * - eq_clk gated u_ring0_port
     - 
     - 
     - 8
     - 0.004
   * - eq_clk gated u_ring1_port
     - 
     - 
     - 7
     - 0.003
   * - eq_clk gated u_sequencer
     - 
     - 
     - 12
     - 0.000
   * - eq_clk gated u_ahb_regs
     - 
     - 
     - 21
     - 0.000

.. list-table:: Clock gates of release 3.0: share of the clock's edges that each passes
   :header-rows: 1

   * - Gate
     - Edges passed
   * - u_ahb_regs.u_eq_regs.u_blocks_clock_gate
     - 0.0 %
   * - u_ahb_regs.u_eq_regs.u_cycles_clock_gate
     - 0.0 %
   * - u_ahb_regs.u_eq_regs.u_read_data_clock_gate
     - 0.1 %
   * - u_input_writer.g_carrier[0].u_pointer_clock_gate
     - 2.4 %
   * - u_input_writer.g_carrier[1].u_pointer_clock_gate
     - 2.4 %
   * - u_input_writer.u_input_clock_gate
     - 4.8 %
   * - u_input_writer.u_queue_clock_gate
     - 0.1 %
   * - u_input_writer.u_ring_write_clock_gate
     - 4.8 %
   * - u_lane0_bank_a_port.u_read_data_clock_gate
     - 27.0 %
   * - u_lane0_bank_b_port.u_read_data_clock_gate
     - 27.0 %
   * - u_lane0_clock_gate
     - 58.2 %
   * - u_lane1_bank_a_port.u_read_data_clock_gate
     - 27.0 %
   * - u_lane1_bank_b_port.u_read_data_clock_gate
     - 27.0 %
   * - u_lane1_clock_gate
     - 58.2 %
   * - u_output_clock_gate
     - 7.4 %
   * - u_ring0_port.u_read_data_clock_gate
     - 3.0 %
   * - u_ring1_port.u_read_data_clock_gate
     - 3.0 %
   * - u_sequencer.u_block_start_clock_gate
     - 0.0 %
   * - u_sequencer.u_finish_clock_gate
     - 0.0 %
   * - u_sequencer.u_pass_clock_gate
     - 0.4 %
   * - u_weight_clock_gate
     - 13.1 %
   * - u_weight_row0_port.u_read_data_clock_gate
     - 6.5 %
   * - u_weight_row1_port.u_read_data_clock_gate
     - 6.5 %

The release 1.1 columns show where a cut can come from:

* The SRAMs draw 15.6 mW, and the four lane banks 13.1 mW of it. A lane
  bank is enabled in 54.5% of the cycles: 27.4% writes and 27.0% reads, and
  the read data of every read is captured. No idle access was found, so the
  banks' energy per access sets this figure. Whether every captured word is
  used later was not traced.
* The clock network draws 6.5 mW. The tree builder drove 440 of the 675
  leaf clusters of at most eight clock pins with sg13g2_buf_16, whose
  internal power alone is 2.4 mW.
* Registers on the free clock take every edge and seldom load: the lane
  bank ports (276 flip-flops, 1.74 mW, 12.6% new values), the input writer
  (193, 0.81 mW, 1.5%), the weight and ring bank ports (228, 1.02 mW, 3.4%
  and 1.5%), the sequencer (91, 0.41 mW, 3.1%) and the AHB registers (156,
  0.62 mW, none in the workload). Most of their power is the clock pins'.
* The weight holding register is loaded in every cycle in which the weight
  port is ready, 98.3% of them, so a gate on its enable would pass nearly
  every edge.
* The lanes, the weight unit's pipeline and the output stage are already
  gated (58.2%, 13.1% and 7.4% of the edges).

Measures
~~~~~~~~

Each measure was judged on the layout at global route, with the workload
run on that layout's netlist (``make power-estimate``, which reads the
route guides for the wires). The estimate at global route lay within 1%
of the sign-off's figure on every layout that went on to sign-off:

.. list-table::
   :header-rows: 1

   * - Layout
     - Estimate at global route (mW)
     - Sign-off (mW)
   * - Release 1.0
     - 40.22
     - 39.86
   * - Clock tree of small buffers alone, release 1.1's RTL
     - 37.88
     - 37.68
   * - Release 3.0
     - 34.08
     - 34.10

The measures taken are these:

.. list-table::
   :header-rows: 1

   * - Measure
     - Reason from the tables
     - Saving at global route
   * - Clock trees of sg13g2_buf_2, _4 and _8 only. The other buffers are
       barred while the trees are built and freed again for timing repair
       (``lp/config.mk``, ``flow/cts_pre.tcl``)
     - sg13g2_buf_16 at the leaves; the builder sizes by load from every
       buffer of the library, whatever list it is given
     - 2.1 mW (40.22 to 37.88 mW with the leaves resized as below, less
       their 0.22 mW)
   * - Clock gates on the free clock, an RTL patch (``lp/low_power.patch``,
       see below): 20 in the judged layouts, 19 in the final one
     - registers that take every edge and load on 0 to 13% of them
     - 4.49 mW (37.88 to 33.39 mW on the same tree settings)

The two measures were judged one after the other, and add up to the first
layout with both: 40.22 - 2.12 - 4.49 = 33.61 mW at global route, 33.66 mW
at sign-off. The final layout adds the slew margin below and one gate for
the block starts of both carriers in place of one for each, which cost
0.47 mW at global route (34.08 mW) and 0.44 mW at sign-off (34.10 mW). The
savings are judged from release 1.0's layout at global route, since
release 1.1 is an ECO on release 1.0's routed database and has no global
route of its own; release 1.0's estimate lies 0.36 mW above its sign-off
figure, and release 1.1 draws 0.06 mW more than release 1.0. At sign-off
release 3.0 is 1.80 mW under the goal and 5.82 mW (14.6%) under release
1.1.

The clock gates follow the rules for every gate in the design. Each one's
test enable is scan_en. Its enable covers every load condition that its
registers had in release 1.1, and a register that loads on a narrower
condition keeps that condition inside its block, so every register holds
release 1.1's value in every cycle. A synchronous clear, such as that of
the chip counts at the last chip of a block, acts only inside the enable.
Each gate stands beside the register nearest the centre of those it
drives. No synchronizer stage is gated. Fanout copies are made from their
original after the first placement and take its clock net, so they sit
behind the same gate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gate
     - Registers
     - Bits
     - Enable
   * - Lane, weight and ring bank ports (8)
     - ``u_read_data_clock_gate``
     - ``read_data_q``
     - 64 (48 used on the rings)
     - ``read_issued_q``
   * - Input writer
     - ``u_input_clock_gate``
     - ``input_carrier_q``, ``input_data_q``
     - 49
     - ``chip_in_valid``
   * - Input writer
     - ``u_ring_write_clock_gate``
     - ``ring_write_address``, ``ring_write_data``
     - 57
     - ``input_valid_q``
   * - Input writer (one for each carrier)
     - ``g_carrier[c].u_pointer_clock_gate``
     - ``write_pointer[c]``, ``chip_count[c]``
     - 17
     - ``carrier_write[c]``
   * - Input writer
     - ``u_queue_clock_gate``
     - ``queue_start`` of both carriers
     - 36
     - a pop or a new block of either carrier
   * - Sequencer
     - ``u_pass_clock_gate``
     - pass index and pass control
     - 13
     - a pass is loaded
   * - Sequencer
     - ``u_block_start_clock_gate``, ``u_finish_clock_gate``
     - block start, finished block's report
     - 9, 19
     - a block starts, a block finishes
   * - AHB registers, eq_clk side
     - ``u_blocks_clock_gate``, ``u_cycles_clock_gate``,
       ``u_read_data_clock_gate``
     - BLOCKS, BLOCK_CYCLES, the read data held for hclk
     - 32 each
     - a block report, a read request

The block starts of both carriers share one gate. They have no reset, so
the sign-off's comparison with the RTL maps their array as a memory, and it
cannot map a memory written on two clocks. The pointers and chip counts
have a reset and are mapped as registers, so their gates stay one for each
carrier. The gate enables are timed at the slow corner against each gate's
own clock, as every path is. On the final layout, with its parasitics and
the 5% derate, the least setup slack of a new gate's enable is 3.167 ns
at the slow corner (``u_input_writer.u_input_clock_gate``, from the
chip_in_valid port) and the least hold slack 0.348 ns at the fast corner
(``u_ring1_port.u_read_data_clock_gate``).

Measures not taken, with their estimated saving:

.. list-table::
   :header-rows: 1

   * - Measure
     - Estimated saving
     - Reason
   * - Leaves of the tree resized to sg13g2_buf_4 after it is built
     - 0.22 mW at global route
     - the leaves are resized after the tree is balanced, and eq_clk skew
       rose from 0.34 to 0.51 ns of the 0.6 ns limit
   * - A gate on the weight holding register
     - none
     - its enable is high in 98.3% of the cycles. A narrower enable would
       change what the register holds
   * - A_REN held low while an SRAM is not enabled
     - about 4.4 mW in the sign-off's figure, nothing in the macro
     - the SRAM views price a clock edge by the state of A_MEN, A_WEN and
       A_REN, and the power run takes the three as independent. A lane
       bank's A_REN is high in every cycle without a write (72.6% of
       cycles, the 45.5% idle ones included), which puts much of a read's
       energy on idle cycles in the estimate. Holding it low while A_MEN is
       low would bring its duty to the 27.0% of reads and cut the estimate,
       not the energy per access
   * - A_DIN held while an SRAM is not written
     - at most 0.35 mW for each lane bank, if every toggle outside a
       write were saved (A_DIN toggles about once a write)
     - the macro pins would no longer carry release 1.1's values, so the
       RTL could not be proved equal to release 1.1's, which compares the
       SRAMs at their pins; and the goal is met without it
   * - Downsizing of cells with spare slack after route
     - under 0.5 mW (the 202 sg13g2_sdfrbpq_2 flip-flops draw 1.1 mW, and
       the combinational logic 5.9 mW)
     - not tried, since the goal is met
   * - Fewer hold buffers
     - at most 0.34 mW, all that the 1,732 hold buffers of the final
       layout draw (release 1.1: 1,535 and 0.28 mW)
     - not tried. The hold margin of 0.1 ns is the one that hold into the
       SRAMs needs, and the goal is met
   * - Finer gates inside the lanes
     - not estimated (the lanes' registers draw 4.4 mW and take 58% of the
       edges)
     - an RTL change inside the datapath that the tables did not single
       out

The layout keeps release 1.0's floorplan, macro placement and grid, since
the tables give no reason to change them. The flow's repair aims 10% under
each slew limit (``SLEW_MARGIN``), because the sign-off's extraction read
0.629 ns on a lane bank's A_MEN net against the SRAM pin's limit of
0.595 ns where the flow's own read it within the limit.

Release 3.1 ECO
---------------

Release 3.1 reports a saturated inverse transform in STATUS bits 7:6 and
carries its own ID (see the interface, Inverse saturation flags and Release
identity). It is a functional ECO on the routed database of release 3.0,
which make still rebuilds from its patches and scripts. The RTL, model,
testbench and case changes are a patch in ``lp_eco/`` that make applies to
a copy of release 3.0's sources under ``build/lp_eco/src``. The sign-off
level is ``fde_lp_eco``, and it holds release 3.0's limits, the power goal
of 35.9 mW included.

Inverse saturation report
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane checks the results that its stage C forms from the ``m_``
registers, where the sum and the scaled difference are saturated to 16
bits:

.. list-table::
   :header-rows: 1

   * - Result
     - Saturates when
   * - sum of a pass that does not halve
     - bits 16 and 15 of the 17-bit sum differ
   * - halved sum
     - never, so it is not checked
   * - difference
     - bits 17 to 15 of the 18-bit scaled product, which includes the
       rounding offset, are not all equal

The check is qualified by the stage's valid flag and by the pass kind
(inverse) of the lane's copy of the pass control, and split by that copy's
carrier. The lane gives one bit for each carrier in the cycle in which the
result is formed. The top ORs both lanes' bits into the pulse register
``inverse_saturation_q[1:0]`` on the free clock, with eq_rst_n. The lane's
clock stops only once the sequencer has seen both lanes drained, when the
valid flag is low, so a stopped lane never holds a pulse. The AHB
registers keep the sticky bits ``u_eq_regs.inverse_saturated_q[1:0]``
beside ``saturated_q``, set and cleared in the same way, and STATUS reads
them as bits 7:6. ``u_ahb_regs.cross_clear_q`` grows from four to six bits
(hwdata[3:0] and hwdata[7:6]), and the ID constant becomes 32'h4644_4531.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Reset
     - Change
   * - ``inverse_saturation_q[1:0]``
     - eq_clk, free
     - eq_rst_n
     - new
   * - ``u_eq_regs.inverse_saturated_q[1:0]``
     - eq_clk, free
     - eq_rst_n
     - new
   * - ``u_ahb_regs.cross_clear_q[5:4]``
     - hclk, free, loaded at launch
     - none, as bits 3:0
     - new
   * - ``u_eq_regs.cross_read_data_q[7:6]``
     - eq_clk, behind the read data gate (enable execute)
     - none
     - next state, the STATUS read path
   * - ``u_ahb_regs.hrdata_q[5:4]``
     - hclk, free
     - hresetn
     - next state, the new ID bits

In the RTL the difference check reads the lane's own scaled differences.
The ECO copies its cone from the patched netlist, in which synthesis builds
the check again from the four product registers of each lane, with the
two 33-bit sums that the lane already forms for its saturation, because no
tool maps new logic onto existing nets (as in release 1.1). The equalized
chips, every handshake and every other register are release 3.0's.

Pass I8 never sets a flag. It uses only twiddle 0 (32,767 + 0j) and halves,
so its sums always fit and a difference of at most 65,535 gives at most
(65,535 x 32,767 + 2^15) >> 16 = 32,767. The last pulse of a block
therefore comes from I7, more than 100 cycles before the sequencer reports
the block done and BLOCKS counts it, which is why a STATUS read that
follows a read of BLOCKS counting the block shows the block's flag. The
check is the same logic in every inverse pass, so nothing of it serves I8
alone.

ECO layout
~~~~~~~~~~

The patched RTL is synthesized with release 3.0's script and constraints
(34,146 cells, 3,620 registers), and the fan-in cones of the new and
changed registers are copied into a copy of release 3.0's routed database,
as in release 1.1. The counts, which are the goals of the sign-off
configuration:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Source
   * - gates of the copied cones
     - 1,248
     - patched netlist: 595 and 593 in the lanes, 58 in the AHB registers,
       and the two ORs of the pulse registers
   * - scan flip-flops
     - 6
     - the new registers
   * - register copies
     - 2
     - each lane's ``halve_q``, whose every instance already drives 24 loads
   * - tie cells
     - 2
     - the two clear registers, which have no reset
   * - input buffers
     - 2
     - hwdata[7:6], which release 3.0 leaves unread
   * - fanout buffers
     - 3
     - nets that the new loads take past 8
   * - wire buffers
     - 11
     - new nets over 250 um
   * - delay cells
     - at most 2
     - hold on the two new hwdata paths
   * - added, the ECO's goal
     - at most 1,276
     -
   * - removed
     - at most 8
     - the old cones of ``hrdata_q[5:4]`` and ``cross_read_data_q[7:6]``
   * - moved and resized
     - 0
     - every cell of release 3.0 keeps its place and size

A new register is placed by the logic on its data input. Its clock pin
joins a leaf of its branch in the patched netlist (the free eq_clk or
hclk) that has a free load under the fanout limit of 8, chosen from every
leaf of the branch with the distance back to the logic at half weight, so
the tree gains no level and no buffer. The new scan flip-flops are shared
out so that each clock's chains end within one flip-flop of each other
(538 or 539 on eq_clk, 56 on hclk), and none is stitched next to a
synchronizer stage. Gates are placed at the mean of the cells that they
connect to, the new nets are buffered before routing, and only the new
cells are legalized. Every net whose pins changed is routed again
incrementally.

The repair times the routed ECO on the sign-off's extraction of its DEF,
with every cell and net of release 3.0 held. It asks for 0.45 ns of setup
slack, so that the new path from the lanes to the pulse registers stays
within 92% of the period once the 0.25 ns of uncertainty is counted, and
it leaves the clock tree alone. A second round on the repaired layout's own
parasitics closes what the first round's estimate of the new wires missed.
The stage table reports the new paths as stage S: from the lanes' product
registers to the pulse registers, held to 55 to 92% like the lanes' stages,
and from the pulse registers to the sticky bits, reported only.

The sign-off configuration of release 3.1 keeps pins, pin order, outline,
placement and clock tree frozen against release 3.0's final DEF, with the
eight removed gates and the eight new clock sinks (six registers and two
copies) as its only exceptions. The final netlist is proved equal to the
release's RTL, with release 1.0's seven probes and one for each new
register. Release 3.1's RTL is proved equal to release 3.0's on every
output but hrdata, and a copy whose lanes let a difference wrap instead of
saturating is found different.

The compact build
-----------------

Release 4.0 is release 3.1's function, cycle for cycle, in a die about a
quarter smaller, for modem tops with less room. It is a new layout of
release 3.1's RTL (the three release patches applied to a copy, unchanged),
at 115 MHz with release 3.1's constraints, port budgets, clock gates and
trees of small buffers. The sign-off level is ``fde_compact``. Its limits
are release 3.0's, with the die held to at most 2,300,000 um2 and the
workload power to at most 35.9 mW. It builds from ``compact/`` into
``build/compact``. The flow's scripts are shared with releases 1.0 to 3.1:
they read the outline's sizes from the generated outline file, and the
build's settings (``compact/config.mk``, ``compact/outline_settings.tcl``)
switch on what differs, so the earlier releases rebuild unchanged.

Outline
~~~~~~~

For ``fde_compact`` alone, the starting utilization is 70% instead of the
53% of the Floorplan section, counted the same way: the scan netlist's
standard cells plus the macros over the core. The first scan netlist of
release 3.1's RTL holds 34,138 standard cells (3,620 flip-flops) and the 8
macros, 34,146 instances as the ECO layout counts them, and 542,700 um2 with
every flip-flop counted as its scan twin, beside 973,132 um2 of macros.
At 70% and 1.6:1, with the width on the 0.48 um site grid and the height
on the 3.78 um row grid, the core is 1,861.44 by 1,164.24 um
(2,167,163 um2, 1.599:1) and the die 1,880.64 by 1,179.36 um
(2,217,952 um2). That is 24.8% below the 2,951,085 um2 of releases 1.0 to
3.1, inside the goal of 2,300,000 um2, and leaves room for the spare cells.
The core is frozen in ``compact/frozen_outline.mk``, and the flow stops when
the scan netlist would fill it to less than 69% or more than 71%. The
outline check holds the design to 70 +-1% at the start and to at most 72%
at placement, once repair and legalization have run and before the clock
tree, a cap taken from the trial route below (70.7% at placement, no
overflow) with room for the spare cells. The clock tree and hold repair add
cells after that step, and the run records give the utilization and the
channel densities of the final layout beside the placed ones.

Floorplan
~~~~~~~~~

The macros keep release 1.0's arrangement and orientations: two columns
of four, each pin edge facing its logic channel. The columns close in on
the core's edges, leaving side columns of 46.08 um (west) and 46.40 um
(east), too narrow for the input writer and the output stage that release
1.0 put there. The spine keeps its 200 um, since the 350 nets between the
channels need it (a spine of 117 um overflowed in release 1.0).

The rows follow the cell area and the routes of each channel. Channel A
holds the lanes and the weight unit less its holding register, 380,400 um2
of scan cells, and the output stage, 55,500 um2. At 66% over the width
less a 230 um output column (1,631 um) the lanes and the weight unit need
353 um. With the halo
and the bank ports' band of 15.12 um at each bank row (45.4 um together)
channel A needs 399 um, and gets 403.20 um. Channel B holds little logic
(the ring and weight-row ports, the input writer and the AHB slave, about
60,000 um2), but all the buses from the rings and the weight rows run
along it to the spine. At 79.20 um its Metal3 overflowed east of the spine
(225 tracks over), and at 93.60 um it routed clean. The south strip keeps
17.10 um for the pins and the clock trunk. Under the rings it lies within
the macros' halo and holds no rows, so the buffers of the pins there stand
in the side columns and the spine. The rows are
moved onto the global router's 7.2 um grid as in release 1.0.

.. list-table::
   :header-rows: 1

   * - Region, south to north
     - Height
     - Contents
   * - South strip
     - 17.10 um
     - pins and their buffers, eq_clk trunk
   * - Row 4
     - 191.34 um
     - u_ring0 (west), u_ring1 (east), MX; between them the spine's
       south end: weight holding register, sequencer
   * - Channel B
     - 93.60 um
     - ring and weight-row ports, input writer (west), AHB slave (east)
   * - Row 3
     - 191.34 um
     - u_weight_row0 (west), u_weight_row1 (east), R0
   * - Gap
     - 28.28 um
     - backs of rows 3 and 2
   * - Row 2
     - 118.78 um
     - u_lane0_bank_b (west), u_lane1_bank_b (east), MX
   * - Channel A
     - 403.20 um
     - lane 0, weight unit, lane 1, output stage (east end), bank ports
   * - Row 1
     - 118.78 um
     - u_lane0_bank_a (west), u_lane1_bank_a (east), R0

The spine's south end, between the rings, carries no bus between the
channels, so it is open for logic. The weight holding register sits at its
foot over the weight input pins (190 by 100 um) and the sequencer above it
(190 by 80 um), both at 66%, next to the rings and weight rows that they
drive and below the spine that takes their controls north. The input
writer sits at the west end of channel B beside the chip input pins and
ring 0, and the AHB slave at its east end and in the east column, above
its pins. Left unguided in trial routes, the sequencer spread along
channel B and the output stage's chip output buffers stood 400 um from
their pins, and both filled channel B's tracks.

Region guides steer global placement: the lanes and the weight unit at
66% in channel A, centred between the core's west edge and the output
column, the output stage in that column, and the holding register and the
sequencer in the spine's south end. The guides are dropped after global
placement. Repair adds buffers that join no guide, and with the guides
kept the legalizer pushed them out of channel A (33 um of displacement on
average, against 2.4 um without). The spine between the macro rows and the
mouths of channel A keep release 1.0's soft blockages.

The density of each channel, counted only where cells can go (rows less
macros, halos, blockages, the spine between macro rows and the back gap),
at the trial placement:

.. list-table::
   :header-rows: 1

   * - Channel
     - Release 1.0
     - Compact build
   * - Channel A
     - 59.0%
     - 68.2%
   * - Channel B
     - 34.9%
     - 39.2%
   * - Spine's south end
     - closed
     - 64.7%
   * - Side columns
     - 4.6%, 14.1%
     - 25.6%, 33.5%
   * - All channels
     - 35.0%
     - 60.0%

The floorplan check holds each channel to at most 70%.

Pins
~~~~

The pins keep release 3.1's edges and their order along each edge, at new
positions, so the modem top only moves its wires. The pin placer takes the
same groups in the same order as in release 1.0, and the sign-off compares
each edge's order with release 3.1's final DEF. The south edge, west to
east, and the other edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Span
   * - South, southwest corner
     - eq_clk, eq_rst_n
     - x = 19.92 and 24.72 um
   * - South
     - test_mode, scan_en, scan_in[0:7], scan_out[0:7]
     - x = 49.60 to 255.68 um
   * - South, under the spine
     - weight_in_valid, weight_in_ready, weight_in_addr, weight_in_data
     - x = 850.16 to 1,030.16 um
   * - South, east end
     - hclk, hresetn, hsel, hwrite, hready, htrans, hsize, haddr, hwdata,
       hrdata, hreadyout, hresp
     - x = 1,751.04 to 1,871.04 um
   * - West, at channel B
     - chip_in_data, chip_in_carrier, chip_in_valid
     - y = 216.00 to 309.60 um
   * - East, at channel A
     - chip_out_data, chip_out_carrier, chip_out_valid, chip_out_ready
     - y = 648.00 to 1,051.20 um

The weight pins stay within the spine, where the holding register takes
them. Spread over 600 um as in release 1.0 they ran along the 17 um south
strip and overflowed it. The AHB pins move to the east end of the south
edge, 73.6 um of their span under ring 1 and 46.4 um under the east column,
so that their nets run at most 74 um along the strip before they rise
through the east column. Each port's buffer is put beside its pin after
global placement.

Clock tree
~~~~~~~~~~

eq_clk still enters at the southwest corner. The trunk of release 1.0 runs
along the south strip to the spine and up it to the centre of the macro
field: 1,510 um and seven buffers, against 1,790 um in release 1.0. The
far corner is about 3.0 mm of trunk and branch from the entry (3.5 mm in
release 1.0), which leaves more of the 2.7 ns insertion budget to the
leaves. The gated trees, the hclk tree and the free tree keep release
3.0's buffers (sg13g2_buf_2 to sg13g2_buf_8), skew bound and slew aim.

Power grid
~~~~~~~~~~

The grid is release 1.0's: TopMetal1 straps north-south over the whole
die at a 50.4 um pitch as the block's supply pins, Metal1 rails joined to
them by via stacks two cuts wide, and Metal5 straps across the SRAM supply
pins. The die is smaller, so the same pitch gives fewer straps for more
current per um2 (about 16.2 against 13.5 mW/mm2). The side columns are
narrower than the pitch, and the rails of a column's rows beside the macro
rows reach the grid only inside the column. At the grid's pitch and
offset each column holds one strap of each net over its rows: VSS at
x = 19.6 um and VDD at 44.8 um in the west column, VSS at 1,834.0 um and
VDD at 1,859.2 um in the east column (strap centres). The sign-off's grid
check finds every cell joined to both nets. The static IR drop must stay within 3% on each rail and
the DC currents within the technology LEF's limits.

Spare cells
~~~~~~~~~~~

Spare-cell islands give the metal-only ECOs that follow a release a
nearby gate or flip-flop wherever a register sits. They are created after
the first global placement, once the placement's register copies exist
(``flow/spares.tcl``). The islands are spread by the placed registers: the
first at the register farthest from the core's centre, each next one at
the register farthest from every island so far, and each island then moved
step by step towards its farthest register. Islands are added until every
register lies within 140 um of one in a straight line, centre to centre,
and at most until the islands hold 1.9% of the design's cells. No island
stands in a macro, a halo or a blockage. The flow stops if a register is
left more than 150 um from an island. On release 3.1's netlist this gives
30 islands, 480 cells, 1.3% of the design's cells at placement, with the
farthest register 135 um from its island.

Each island holds 16 cells:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Master
   * - scan flip-flops with reset
     - 2
     - sg13g2_sdfrbpq_1
   * - NAND2, NOR2
     - 1 each
     - sg13g2_nand2_1, sg13g2_nor2_1
   * - inverters
     - 2
     - sg13g2_inv_1, sg13g2_inv_2
   * - AND-OR, OR-AND
     - 1 each
     - sg13g2_a21oi_1, sg13g2_o21ai_1
   * - 2-input multiplexer, XOR2
     - 1 each
     - sg13g2_mux2_1, sg13g2_xor2_1
   * - buffers
     - 2
     - sg13g2_buf_2, sg13g2_buf_4
   * - tie cells
     - 4
     - three sg13g2_tielo and one sg13g2_tiehi, at most 8 pins each

Instance names begin with ``spare_`` and name their island. The spare
gates have every input tied and their outputs open, and are dont_touch, so
repair neither removes nor sizes them. A spare flip-flop has D tied low and
RESET_B tied high, takes scan_en, and is clocked from the free eq_clk: the
tree builder takes it as a sink of a leaf of at most eight loads, so the
leaf had at most seven others. The stitcher puts it on the nearest eq_clk
chain, where its Q drives the next scan input and nothing else. A
metal-only ECO rewires its D and Q, and may move RESET_B to a reset net
with a free load, as release 1.1 did. The scan shift and the clock tree
stay as they are. A spare flip-flop serves the free eq_clk alone: a new
register on hclk or behind a clock gate (release 3.1's cross_clear_q[5:4],
say) still needs a new cell. Each spare flip-flop costs about 4.5 uW of
clock power on the workload, about 0.27 mW for the 60.

The project's spare list (``scripts/spare_list.tcl``) gives every spare's
island, kind, place, clock leaf and that leaf's load count. It stops on a
spare with an open input or an input on a net with no driver, a spare gate
output with any load, a spare flip-flop whose Q reaches anything but a scan
input or scan output, whose D is not tied low or RESET_B not tied high, or
whose clock is not the free eq_clk, a leaf over 8 loads, a register more
than 150 um from every island, and islands outside 1 to 2% of the design's
cells.

The metal-only change
---------------------

Release 4.1 adds a report of a saturated forward pass to release 4.0's
routed layout through its metal layers alone, as a modem that has taped
out the compact build needs it. Its level is ``fde_compact_eco``. It
builds from ``compact_eco/`` into ``build/compact_eco``, starting from a
copy of release 4.0's final database, and its RTL is release 3.1's with
one more patch, ``compact_eco/forward_saturation.patch``. The sign-off
includes release 4.0's limits unchanged. No cell is added, removed,
resized or moved: only the 480 spare cells of release 4.0 take new
function, the fill stays, and no antenna diode can be added.

Feasibility study
~~~~~~~~~~~~~~~~~

The study was made on release 4.0's final netlist and database before the
bit positions and the clear rule were fixed. For each part of the change
it gives the nets that the part reads and drives, the spares that it
takes and where they sit, the layers of its routes on the final layout, and
its stage. Distances are between cell origins, Manhattan.

.. list-table::
   :header-rows: 1

   * - Part
     - Reads
     - Drives
     - Spares
     - Layers
     - Stage
   * - forward clip, lane 0
     - ``u_lane0._1977_``, the NOR3 that the saturation check forms from
       its sum and difference tests before the inverse-pass gate (the clip
       inverted); ``u_lane0.m_valid``; ``net5276``, the inverse pass
       inverted
     - the lane's forward clip
     - island 26 (320, 960 um): NAND2, NOR2, 105 um from the check, 311 um
       from ``m_valid`` and 286 um from the inverse-pass buffer
     - Metal2 to Metal5 (the nets from the pass-control registers)
     - S
   * - forward clip, lane 1
     - ``u_lane1._1979_``, the check's O21AI (the clip); ``u_lane1.m_valid``;
       ``net5302``, the inverse pass
     - the lane's forward clip
     - island 28 (1,385, 994 um): NAND2, NOR2, 64 um from the check, 376 um
       from ``m_valid`` and 105 um from the inverse-pass inverter
     - Metal2 to Metal5 (the nets from the pass-control registers)
     - S
   * - forward pulse pair beside each lane
     - the lane's forward clip and ``carrier_q``, and a branch of the eq_clk
       reset tree after the test_mode bypass (``net10743``, ``net10057``)
     - one pulse register a carrier, each with a buffer towards the flags
     - in islands 26 and 28: MUX2 (carrier 0), A21OI and INV (carrier 1),
       2 flip-flops, BUF4 and BUF2; 418 um and 493 um from ``carrier_q``, 43
       to 58 um from the nearest register on the reset branch
     - Metal2 and Metal3 in the island, Metal2 to Metal5 for ``carrier_q``
       and the reset, mostly Metal4 and Metal5 towards the flags
     - S
   * - sticky flags with set, clear and reset
     - the four pulses; ``u_ahb_regs.u_eq_regs._005_``, the cycle that acts
       on a request; ``u_ahb_regs.u_eq_regs._065_``, the STATUS select
       decode; ``net6549``, the reset of the existing STATUS registers
     - FWD_SATURATED0 and FWD_SATURATED1
     - island 3 (1,760, 253 um): NAND2 (a STATUS read, inverted), A21OI,
       INV, O21AI, flip-flop, 39 um from the select decode and 77 um from
       ``execute``; island 0 (1,850, 128 um): A21OI, INV, O21AI, flip-flop,
       289 um from the STATUS registers' reset buffer
     - Metal2 and Metal3, Metal2 to Metal5 for the select decode and the
       reset
     - flags
   * - read data of bits 9:8
     - the flags, the select decode and the old next states of
       ``cross_read_data_q[9:8]`` (``_194_``, ``_196_``), which are 0
       whenever STATUS is selected
     - D of ``cross_read_data_q[8]`` and ``[9]``
     - MUX2 in islands 3 and 0: 19 um and 190 um from the old next states,
       77 um and 95 um from the registers; island 0's takes the select
       decode 164 um away
     - Metal2 to Metal4, and Metal5 for the old next state of bit 9
     - eq_clk read data
   * - STATUS read told from a STATUS write
     - ``u_ahb_regs.pending_select_q[0]``, ``u_ahb_regs.pending_write_q``
     - B1 of ``u_ahb_regs._306_``, the load path of ``cross_select_q[0]``
     - island 0: INV, NOR2, 82 um from both registers and 130 um from
       ``_306_``
     - Metal2 to Metal5
     - hclk
   * - ID bits in the hclk read mux
     - ``u_ahb_regs._148_`` (no ID read, inverted) and the read paths
       ``_129_``, ``_132_``, ``_114_``
     - D of ``hrdata_q[6]``; inputs of the NAND2s ``_282_`` and ``_284_``
     - island 0: NAND2, 26 um from ``hrdata_q[6]`` and 94 um from the driver
       of ``_148_``
     - Metal2 to Metal4
     - hclk

The change takes 6 spare flip-flops and 26 spare gates from four islands,
32 of the 480 spares. Each island lies next to the path that binds its
timing: the lanes' islands within 105 um of the saturation check, which
ends stage S, and islands 3 and 0 beside the eq_clk register block and
the AHB slave, which island 0 serves both. The nets that the lanes'
islands read from the pass-control registers (``m_valid``, the inverse
pass and ``carrier_q``) come from the north edge of each lane, 286 to
493 um away, and no island is near both those registers and the check.
They come straight from registers or one buffer after them, so they
arrive early in the cycle and their length costs no stage. The same holds
for the select decode and the reset that island 0 reads from 164 um and
289 um away (see The layout for the slack). The pulses cross from
the lanes to the flags on routes of 2.2 to 2.4 mm (lane 0) and 1.3 mm
(lane 1), each driven by a spare buffer, because every spare gate and
flip-flop is a drive-1 cell.

The study fixed the following.

- The clip is tapped before the inverse-pass gate in both lanes, so no
  XOR2 rebuilds it. The forward clip is the check on a valid result of a
  pass that is not inverse. A weighting pass issues no result to the lane's
  last stage, so this is the forward passes alone.
- Bits 9:8 are the first free STATUS bits. hwdata bits 9:8 are not held on
  the hclk side, and no spare flip-flop runs on hclk, so a
  write-1-to-clear bit would need two new hclk registers. The bits are
  therefore read to clear, with the clear and saturation rule of the
  interface (Forward saturation flags).
- The eq_clk side learns that a request is a read from the select code: a
  write crosses with select bit 0 low (an INV and a NOR2 on the hclk side),
  so STATUS's code 1 comes only with a read. A STATUS write crosses as
  code 0, which the ID never sends, and a BLOCK_CYCLES write as code 2.
  Neither reads data.
- ID bits 4 and 5 turn to 0 by rewiring alone: each bit's NAND2 takes its
  read path on both inputs in place of the ID term. Bit 6 needs a NAND2,
  and release 4.0's inverter on that path is left driving nothing.
- The six flip-flops take their reset from the eq_clk reset tree after the
  test_mode bypass (``u_eq_reset_sync._01_``), the root of the STATUS
  registers' reset, never from a synchronizer stage. The sticky flags use
  the STATUS registers' own net. Each pulse register uses the tree's branch
  nearest its island, which the same multiplexer drives through buffers
  alone.
- Every new net is routed on Metal2 to Metal5, the router's layers. No new
  wire uses Metal1, but each new pin connection lands a Via1 on a cell's
  Metal1 pin. The layers above Metal5 carry no signal and stay as they
  are.

The logic
~~~~~~~~~

In the lanes, the forward clip is NOR2(NAND2(m_valid, not inverse),
not clip) in lane 0 and NOR2(NAND2(clip, m_valid), inverse) in lane 1,
from the nets each lane's netlist has. The carrier 0 pulse takes the clip
through a MUX2 whose other input stays tied low, and the carrier 1 pulse
takes it through an A21OI, with its third input still tied low, and an
inverter.

Each sticky flag is a spare flip-flop whose next state is
(pulse of lane 0 | pulse of lane 1 | (flag & ~read)), where read is the
cycle that acts on a request (``execute``) with the STATUS select code.
One NAND2 forms ~read for both flags. An A21OI takes the flag, ~read and
lane 0's pulse, and an O21AI whose A2 stays tied low takes that and lane
1's pulse, inverted. A pulse at the clearing edge therefore keeps the flag,
and a read returns the value from before the edge, because the read data
register captures in that same cycle. The read data of bits 9:8 is a MUX2
of the old next state and the flag, selected by the STATUS decode.

Stage S of the lanes now includes the four pulse registers, and the flags
stage the two sticky flags. The stage table takes them from the spare list.

The layout
~~~~~~~~~~

``compact_eco/spare_map.tcl`` lists each used spare, each new net, each
spare pin's net and each pin of release 4.0's cells that moves, with the
net it leaves. ``compact_eco/rewire.tcl`` checks that every moved pin is on
the net that the map expects and that every spare is free, frees the used
spares of dont_touch, opens an incremental global route, moves the pins,
checks that no net passes 8 loads and that every used spare drives a load,
destroys the wires of every touched net and closes the global route.
``compact_eco/route.tcl`` then runs the detailed router on the flow's
layers, with no antenna repair, and fails on an unrouted net. The final
report, the GDS merge and the extraction are the compact build's. Release
4.0's database and every earlier one are not touched.

The used spare flip-flops keep their ``spare_`` names. An early run of the
sign-off's RTL comparison and frozen check on the ECO layout paired them
with the RTL's registers and proved their next states (3,636 of 3,874
registers proved, none of the new ones among the 238 that rest on random
runs; ``runs/32-eco-attempts.rst``), so the frozen check lists no
exception. The spare list checks that every used spare kept its master,
place and orientation, and that every free one kept its ties.

The route adds no wire on Metal1 and none above Metal5. It reroutes the
71 touched nets and one neighbour (``u_ahb_regs._061_``), with no DRC
violation and no antenna violation, so no spare buffer was needed for an
antenna. A comparison of the two GDS files by drawing layer
(``scripts/mask_diff.py``) finds eight masks changed: Via1, Metal2, Via2,
Metal3, Via3, Metal4, Via4 and Metal5. Every base layer, Cont, Metal1,
TopVia1 and TopMetal1 is unchanged. Metal1 carries 47 new Via1 landings,
but each lies on a cell's Metal1 pin, so the Metal1 mask does not change.
The sign-off's frozen check counts those landings as changes to Metal1,
so [frozen] lists TopVia1, TopMetal1, TopVia2 and TopMetal2 alone.

The new paths close with metal alone. At the slow corner, setup slack into
the pulse registers is 1.634 ns (lane 1) and 2.057 ns (lane 0), and at
least 5.658 ns into the flags and the read data. At the fast corner, hold
slack on every changed path is at least 0.244 ns, with no delay cell. In
the stage table, the forward pulses of island 26 (lane 0) take 73.5% of
the period and those of island 28 (lane 1) 78.3%, and the flags stage
25.1%. The branch to island 26 loads lane 0's clip net, so release 3.1's
inverse pulse path (stage S of the lanes) goes from 80.9% to 85.1%.

The six-macro derivative
------------------------

Release 5.0 is release 4.1's function with two SRAM macros fewer, for modem
tops that pay for every macro and every square millimetre. The two overlap
rings become one 1024x64 memory, and so do the two weight rows, so the block
holds six macros instead of eight. It is a new layout at 115 MHz with
release 4.1's constraints, ports, pin order, registers and flags. Its RTL is
release 4.1's (the four release patches applied to a copy) with one more
patch, ``six/six_macro.patch``, which also carries the model, testbench and
case changes. The sign-off level is ``fde_six``, configured by
``signoff/fde_six.toml``, which includes ``signoff/fde_six.limits.toml``.
Those limits are release 4.0's, with the die held to at most 2,150,000 um2,
3% below release 4.0's 2,217,952 um2, and the workload power still held to
at most 35.9 mW. It builds from ``six/`` into ``build/six``. Every earlier
release keeps its layout and rebuilds as it is.

A user of the block sees four changes, which the interface gives in full.
The first forward pass yields to the chips of both carriers, the weight
port takes at most one weight in three cycles, no weight is written while
a weighting pass of either carrier runs, and the ID reads 32'h4644_4550.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Address
     - Content
   * - u_ring
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - {carrier, pointer mod 512}
     - the overlap rings of both carriers. A word holds one chip of both
       antennas in bits 47:0, as on chip_in_data. Bits 63:48 are written
       as zero.
   * - u_weight
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - {row, carrier, bin}
     - both matrix rows. Row r of a bin holds w_r0 in bits 31:0 and w_r1
       in bits 63:32.
   * - u_lane0_bank_a, u_lane0_bank_b, u_lane1_bank_a, u_lane1_bank_b
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - {half, word}
     - working banks, as in release 4.1

The macro area falls from 973,132 to 900,614 um2. The 1024x64 macro is
784.48 by 336.46 um, as wide as the other two types, and its signal pins lie
on its south edge in R0 as theirs do. Its wrapper, ``fde_sram_1024x64``,
ties and gates the pins as the other wrappers do (A_DLY to 1, the BIST
inputs to 0, A_BM to all ones, A_MEN low while scan_en is 1), and its macro
instance is ``u_macro``. Each of the two memories has one bank port,
``u_ring_port`` and ``u_weight_port``, with a 10-bit address. The 512x64
wrapper is no longer instantiated.

.. list-table::
   :header-rows: 1

   * - Memory
     - Requests, highest priority first
   * - u_ring
     - chip write of either carrier (input writer), F1 read (sequencer)
   * - u_weight
     - W read (sequencer, in every cycle of the pass), held weight word
       (weight unit, only while no weighting pass runs)

The sequencer never issues an F1 read in a cycle that writes u_ring. It
starts a carrier's weighting pass in the cycle after one in which no weight
of that carrier is held, so a weight of that carrier taken in that cycle is
held through the pass. The bank ports assert that no cycle carries two
requests.

Ring writes and the first pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The front end sends at most one chip a cycle for both carriers together,
so one write port serves both rings. The input writer writes each chip at
{carrier, write pointer of the carrier}. A write has priority, and F1 skips
every cycle in which u_ring is written, whichever carrier the chip belongs
to, where release 4.1 skipped only the cycles of its own carrier's chips.

With both carriers at line rate, a write comes in 2 of every 29.95 cycles,
so F1's 256 reads take 256 / (1 - 2/29.95) = 274 cycles, about 18 stalls a
block instead of 256 / (1 - 1/29.95) - 256 = 9. At the interface's burst
bound a carrier may send 278 / 29.95 + 1 chips, rounded up, in F1's 278
cycles, which is 11 for each carrier. One of the block's own 11 is the
chip that makes it ready, 2 to 5 cycles before F1 starts, so F1 stalls at
most 10 + 11 = 21 times and a block takes at most 2,815 + 21 = 2,836
cycles. The testbench's burst case
(run full_scale) moves one chip of each carrier into an F1 that meets 18
at line rate, and measures 20 stalls and a block of 2,835 cycles. F1 stays
far shorter than the time in which 16 chips of one carrier can arrive,
which the overrun margin needs: 480 cycles at line rate (16 x 29.95 = 479)
and about 420 at the burst bound. A block whose F1 has started is still
never overwritten.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 4.1, cycles
     - Release 5.0, cycles
   * - passes, round trips and turnarounds as built
     - 2,815
     - 2,815
   * - F1 stalls with both carriers at line rate
     - about 9 for the carrier's own chips, 8 in the sign-off's workload
     - about 18 for the chips of both carriers, at most 21 at the burst
       bound
   * - block (BLOCK_CYCLES)
     - 2,823
     - 2,833
   * - latency, lanes idle (BLOCK_CYCLES + 11)
     - 2,834
     - 2,844
   * - latency, behind the other carrier's block
     - 5,661
     - 5,680

The figures are the FIGURE lines of the testbench, from its workload run
for the block and the first latency and its in_phase run for the second,
in ``runs/signoff.csv`` (release 4.1 under fde_compact_eco). The input
writer and the output stage add 11 cycles to BLOCK_CYCLES in both
releases. The block keeps 42 of the 2,875 cycles that line rate allows,
and the latency about 156 of its 3,000. Two blocks now leave about
5,750 - 2 x 2,833 = 84 spare cycles in each block pair instead of about
104, so the output catches up more slowly after a long stall, and the
interface's figures for stalls and overrun are recomputed (Output stalls
and overrun).

Weighting pass
~~~~~~~~~~~~~~

u_weight is read in every cycle of W, row 0 and then row 1 of a bin in
consecutive cycles. For each word m of the lanes' source banks, W takes
four cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Reads issued
   * - 4m
     - word m of both lanes' source banks, u_weight at
       {0, carrier, bitrev8(2m)}
   * - 4m+1
     - u_weight at {1, carrier, bitrev8(2m)}
   * - 4m+2
     - u_weight at {0, carrier, bitrev8(2m+1)}
   * - 4m+3
     - u_weight at {1, carrier, bitrev8(2m+1)}

The weight unit computes stream 0 of a bin with row 0 and stream 1 with
row 1 in the next cycle, as in release 4.1. Row 0 reaches the capture
register at the end of cycle 4m+1 and row 1 at the end of 4m+2, which is
the cycle in which release 4.1 took row 1 from a register that held it. So
the pass keeps its 512 cycles and its round trip, and the operand select of
stage B takes both rows from the one capture register. The pass holds
u_weight for exactly 517 cycles from its first read, 512 reads and 5 of
drain, since the sequencer ends it only when the lanes and the weight unit
are idle. The testbench measures 517 cycles on both carriers (run
weight_race).

Weight writes
~~~~~~~~~~~~~

The holding register accepts one bin's weights when it is empty, and
weight_in_ready is its registered empty flag, as before. A held weight goes
into u_weight as two words, row 0 (weight_in_data bits 63:0) at
{0, carrier, bin} and then row 1 (bits 127:64) at {1, carrier, bin}. A
word is written in the first cycle in which no weighting pass of either
carrier runs, so the two words go in the two cycles after the transfer when
no pass runs. The register stays full until its second word is written,
and ready rises in the next cycle. The port therefore takes at most one
weight in three cycles, and a full table of 512 weights in at least 1,536
cycles.

The sequencer starts a carrier's W in the cycle after one in which no
weight of that carrier is held, whether none or one of its words has been
written. A carrier's W therefore never starts on a weight that is half
written. A weight of that carrier taken in the cycle before W's first read
is held through W and used from the carrier's next block, as in release
4.1, and every earlier weight of that carrier is written, both words,
before the first read. When
a weight of the carrier is held as W falls due, W starts up to 2 cycles
late, and those cycles count in BLOCK_CYCLES. A weighting pass of the
other carrier may start between the two words, and the second word then
waits for the end of that pass. The memory is busy in every cycle of
either carrier's W, so a weight held during any W waits for its end, and
ready stays low meanwhile. Ready rises 3 cycles after W's last cycle, or 2
if row 0 was written before W started. Release 4.1 wrote the other
carrier's weights in the free cycles of a pass. Loading that carrier's
table during a W now takes up to about 517 cycles longer, and the port
takes about (2,875 - 517) / 3 = 786 weights in each 2,875-cycle block
period.

An eq_rst_n between the two writes leaves that bin's row 0 new and its row
1 as it was. The interface already requires the weights of both carriers
to be loaded again after every eq_rst_n, which covers it.

Clock gates
~~~~~~~~~~~

The two rings' read data gates and the two weight rows' become one gate
for each memory. Each gate keeps the enable of its port's capture register
(``read_issued_q``, a read in the cycle before). The patch changes these
gates:

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable in release 4.1
     - Enable in release 5.0
   * - ``u_ring0_port.u_read_data_clock_gate``
     - ``u_ring0_port.read_issued_q``, an F1 read of carrier 0
     - removed
   * - ``u_ring1_port.u_read_data_clock_gate``
     - ``u_ring1_port.read_issued_q``, an F1 read of carrier 1
     - removed
   * - ``u_ring_port.u_read_data_clock_gate``
     - new
     - ``u_ring_port.read_issued_q``, an F1 read of either carrier
   * - ``u_weight_row0_port.u_read_data_clock_gate``
     - ``u_weight_row0_port.read_issued_q``, a W read, every second cycle
       of W
     - removed
   * - ``u_weight_row1_port.u_read_data_clock_gate``
     - ``u_weight_row1_port.read_issued_q``, the same
     - removed
   * - ``u_weight_port.u_read_data_clock_gate``
     - new
     - ``u_weight_port.read_issued_q``, a W read of row 0 or row 1, every
       cycle of W

Two gates keep their enables but change their registers.
``u_input_writer.u_ring_write_clock_gate`` (``input_valid_q``) also clocks
the carrier bit of the ring's write address (``ring_write_address[9]``),
and ``u_weight_clock_gate`` no longer clocks the 64 flip-flops of
``b_row1_hold``. Every other gate keeps its enable and its registers.

Registers
~~~~~~~~~

Every register keeps its release 4.1 name except these, from the two
synthesized netlists (3,626 registers in release 4.1, 3,449 in release
5.0):

.. list-table::
   :header-rows: 1

   * - Register
     - Change
   * - ``u_ring_port.read_data_q`` (48 bits kept), ``read_issued_q``
     - new, stage R of u_ring, in place of the two rings' ports
   * - ``u_weight_port.read_data_q[63:0]``, ``read_issued_q``
     - new, stage R of u_weight, in place of the two weight rows' ports
   * - ``u_weight_unit.held_row_q``
     - new, the next word of the held weight (0 for row 0). Free eq_clk,
       no reset, like the held address and data, and set to 0 by every
       transfer
   * - ``u_input_writer.ring_write_address[9]``
     - new, the carrier bit of the write address
   * - ``u_input_writer.ring_write_enable``
     - one bit instead of two
   * - ``u_weight_unit.b_row1_hold[63:0]``
     - removed, since row 1 reaches the capture register in the cycle in
       which stream 1 needs it

No stage register is added. Stage R of the two 1024x64 macros ends at
``u_ring_port.read_data_q`` and ``u_weight_port.read_data_q``, and the
stage table must take it from there. A first synthesis of the patched RTL
gives 33,462 standard cells against release 4.1's 33,996, and 454,496 um2
of standard cells against 466,548 um2, before scan insertion.

Timing at the memories
~~~~~~~~~~~~~~~~~~~~~~

The 1024x64 macro gives its read data 7.27 to 7.44 ns after its clock at
the slow corner in the kit Liberty, against 6.42 to 6.59 ns for the
512x64. Its setup times are those of the 512x64. The range holds for a
clock slew at A_CLK of at most about 0.19 ns and a load on A_DOUT of at
most about 0.034 pF. At 0.35 ns and 0.064 pF the table gives 7.51 ns. In
release 4.0 stage R took 7.280 ns for the rings and 7.201 ns for the weight
rows, 83.7% and 82.8% of the period.

.. list-table::
   :header-rows: 1

   * - Part of stage R, slow corner
     - 512x64, release 4.0
     - 1024x64, release 5.0
   * - clock to A_DOUT, with the 5% derate
     - 6.74 to 6.92 ns
     - 7.63 to 7.81 ns
   * - wire from A_DOUT to the capture register, and the arrival of its
       clock gate
     - about 0.19 ns
     - about 0.19 ns
   * - setup of the capture register
     - 0.33 ns
     - 0.33 ns
   * - stage R with no skew
     - 7.26 to 7.44 ns
     - 8.15 to 8.33 ns

The SDC derates clock paths as well as data, and the stage table takes
stage R as the period less the slack, so the part of the clock path that
the macro and its capture registers do not share costs another 5% on each
side. An estimate from release 4.0's measured stage R plus the derated
change in clock to A_DOUT, 7.280 + 1.05 x 0.85 = 8.17 ns for u_ring and
7.201 + 0.89 = 8.09 ns for u_weight, takes all of this in.

Either way stage R lies above the stage bar of 92% (8.000 ns), though the
timer's slack stays positive. The derivative closes stage R by design, not
by repair. Each capture register and its fanout copies stand at the
macro's output pins (``FDE_PIN_CAPTURE``), so stage R keeps no wire and
the loads' wires fall in stage B. Each 1024x64 clock pin is driven from a
leaf buffer of its own (sg13g2_buf_8) beside the pin, which gives it a
sharp slew, and arrives earlier than its capture registers by a lead. The
clock report counts the lead in the skew bar of 0.6 ns, so the rest of the
tree must keep its own skew within 0.6 ns less the lead. Stage A, the
address logic to the macro's pins, pays the lead, and so do the ring's and
the holding register's write paths into the two macros. Hold into the
macros gains it.

The lead is built after the clock tree by ``six/clock_lead.tcl``. For each
1024x64 macro it moves the clock pin from its leaf to the leaf buffer and
tries that buffer on each ancestor of the leaf, nearest first, directly
and behind each chain of small buffers in ``FDE_CLOCK_LEAD_DELAYS``. A
chain takes back part of an ancestor's lead, so the steps between
ancestors can be filled. The way whose lead lies nearest 0.25 ns within
0.22 to 0.28 ns is kept, and the flow stops if no way lands in that
window. On the routed layout the project's check holds the lead to 0.20
to 0.35 ns (``SIX_CLOCK_LEAD``). The tree aims at the narrower window
because repair and routing moved the leads of the first layouts by -0.03
to +0.08 ns from the tree's figure. The lead is kept near 0.25 ns rather
than at the 0.13 ns that the routed layout needs, so that the rest of the
tree can move by a few tens of picoseconds in a later layout without stage
R reaching the bar.

A timing study at placement came first (``runs/36-six-timing-study.rst``).
It takes stage R of both 1024x64 macros and stage A from the stage table,
with the 5% derate and ideal clocks. The final layout's figures are in
``runs/38-six-layout.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Placement (runs/36)
     - Final layout (runs/38)
   * - stage R, u_ring
     - 8.15 to 8.33 ns with no lead
     - 8.033 ns (92.4%) with no lead
     - 7.833 ns (90.1%)
   * - stage R, u_weight
     - 8.15 to 8.33 ns with no lead
     - 8.007 ns (92.1%) with no lead
     - 7.806 ns (89.8%)
   * - lead of the 1024x64 clock pins
     - about 0.2 to 0.35 ns
     - 0.034 and 0.008 ns needed
     - 0.297 and 0.291 ns
   * - skew of the rest of the tree
     - at most 0.6 ns less the lead
     - 0.25 ns left at a lead of 0.35 ns
     - 0.268 ns (registers alone)
   * - stage A
     - about 5.2 ns plus the lead
     - 3.942 ns, 4.292 ns (49.4%) with a lead of 0.35 ns
     - 4.854 ns before the lead (runs/36)

Stage R at placement came out below both estimates because the capture
registers and their copies stand at the output pins. In the first
placement 36 copies of the weight capture registers stood among their
loads in channel A, fed through a buffer, and stage R of u_weight read
8.770 ns. Stage A stays short because the sequencer sits at the spine's
foot, between the two macros' address pins. The study did not report the
clock slew at A_CLK or the load on A_DOUT, so the bounds above are met in
the measured stage R rather than checked on their own. The worst setup
and hold slacks in the flow are +0.613 and +0.131 ns (runs/38), and the
sign-off's +0.612 and +0.127 ns (runs/39).

Power
~~~~~

At the typical corner the 1024x64 macro takes about 92 pJ a read and 111 pJ
a write, against 69 and 80 pJ for the 512x64 (kit Liberty), 33% and 39%
more. The memories make as many accesses as before: a write for each chip,
256 F1 reads a block, two words read for each bin in W, and two words
written for each weight. The rings and weight rows drew about 2.6 mW in
release 3.0 (0.982 and 1.576 mW in the power table), so the plan expected
the derivative to add about 0.36 x 0.98 + 0.33 x 1.58 = 0.87 mW. The
rings' factor weighs 192 writes against 256 reads a block, and the weight
rows are almost only read. Release 4.1's 34.607 mW would become about
35.5 mW, against the goal of 35.9 mW.

The power table was estimated at placement, before the outline was frozen,
with release 4.0's placement beside the derivative's
(``runs/36-six-timing-study.rst``). Only the difference between the two is
read from it, because the placed estimate leaves out the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Estimate at placement
   * - u_ring and u_weight
     - about 2.6 + 0.9 = 3.5 mW
     - 3.063 mW, 0.516 mW more than release 4.0's memories (2.547 mW)
   * - registers dropped
     -
     - 0.13 mW less
   * - workload power
     - about 35.5 mW (goal 35.9 mW)
     - about 34.7 mW (34.601 + 0.076)

No measure was needed. The sign-off power of the final layout is
34.369 mW (runs/39).

Outline
~~~~~~~

The outline stays a 1.6:1 rectangle with the long side east-west, at 70%
starting utilization counted as for release 4.0 (the scan netlist's
standard cells plus the macros over the core). It is computed from the
derivative's own scan netlist, not from release 4.0's 542,700 um2, and
the project's outline and floorplan checks hold the build to 70 +-1%. The
outline was frozen after the trial routes (``six/frozen_outline.mk``).

.. list-table::
   :header-rows: 1

   * - Sum
     - Plan, from release 4.0's scan cells
     - Frozen outline (runs/37)
   * - scan cells
     - 542,700 um2
     - 526,746 um2
   * - macros
     - 900,614 um2
     - 900,614 um2
   * - core at 70%
     - (542,700 + 900,614) / 0.70 = 2,061,900 um2, about 1,816 by
       1,134 um
     - 1,806.72 by 1,130.22 um (2,041,991 um2)
   * - die, with release 4.0's margins (9.60 um east and west, 7.56 um
       north and south)
     - about 1,835 by 1,149 um, about 2,110,000 um2 (limit 2,150,000)
     - 1,825.92 by 1,145.34 um, 2,091,299 um2
   * - starting utilization
     - 70%
     - 69.90%

The die is 5.7% below release 4.0's 2,217,952 um2.

Floorplan
~~~~~~~~~

The two macro columns take 2 x 784.48 = 1,568.96 um of the core's width,
which leaves 237.76 um for the side columns and the spine. Rows beside a
macro row reach the TopMetal1 grid only inside their column, so every
side column that holds rows must hold a VSS and a VDD strap with their
vias, or else hold no rows and no pin buffers (design review D1). A 200 um
spine, as in release 4.0, would leave columns of about 19 um, which hold
one strap each.

The floorplan as built differs from the plan's first arrangement beside
the lane banks:

* Beside the 1024x64 row the west and east columns are 46.08 and 46.40 um
  wide, each with a VSS and a VDD strap, with the straps offset 10.0 um
  from the core's west edge. The spine at its foot, between the two
  1024x64 macros, is 1,806.72 - 1,568.96 - 46.08 - 46.40 = 145.28 um.
* The west lane banks stand 4.8 um in from the core's west edge, the
  macro halo's width. The row cut leaves that strip without rows.
* The east lane banks stand over u_weight, so the east column of 46.40 um
  and its strap pair run beside them as well.
* The spine between the lane banks is therefore 186.56 um wide.
* The weight holding register and its word select stand at the spine's
  foot, over the weight input pins, with the sequencer above them.
* The capture registers of both 1024x64 macros and their fanout copies
  stand at the macros' output pins.

.. list-table::
   :header-rows: 1

   * - Region, south to north
     - Height
     - Contents
   * - South strip
     - 15.98 um
     - pins and their buffers, eq_clk trunk
   * - Row of the 1024x64 macros
     - 336.46 um
     - u_ring (west) and u_weight (east), MX, with their pins up into
       channel B. Between them, at the spine's foot, the weight holding
       register with its word select and the sequencer
   * - Channel B
     - 97.22 um
     - ring and weight ports with their capture registers at the pins,
       input writer (west), AHB slave (east)
   * - Row 2
     - 118.78 um
     - u_lane0_bank_b (west), u_lane1_bank_b (east), MX
   * - Channel A
     - 439.20 um
     - lane 0, weight unit, lane 1, output stage (east end), bank ports
   * - Row 1
     - 118.78 um
     - u_lane0_bank_a (west), u_lane1_bank_a (east), R0, at the north
       edge

The back gap of release 4.0 goes away. The plan's first arrangement kept
both side columns of about 46 um beside every macro row, the spine at the
same width from the 1024x64 row to the north edge, and the capture copies
among their loads. Trial placements and global routes of the derivative's
netlist moved it to the floorplan above (``runs/37-six-trial-routes.rst``):

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Trial
     - Floorplan
     - Result
   * - 1
     - the plan's arrangement, spine 145.28 um
     - stage R of u_weight 8.770 ns at placement, with the capture copies
       among their loads in channel A
   * - 2
     - capture registers and their copies at the output pins
     - overflow of 10 tracks in the spine between the lane banks, which
       all crossing nets climb
   * - 3
     - lane banks flush with both core edges, spine 237.44 um between them
     - overflow of 87 tracks in the die margin beside lane 1's bank b,
       from the nets between the AHB slave and channel A
   * - 4
     - east lane banks back over u_weight with the east column, west lane
       banks flush with the core's edge, spine 191.36 um
     - overflow of 19 tracks in the die margin beside lane 0's bank b
   * - 5
     - west lane banks 4.8 um in, spine 186.56 um
     - overflow of 4 tracks at lane 1's bank b corner, on the holding
       register's bits, since its word select was guided into channel A
   * - 6
     - the word select guided with the holding register at the spine's
       foot
     - no overflow, setup +0.524 ns

.. list-table::
   :header-rows: 1

   * - Figure of the trial route
     - Plan
     - Trial 6 (runs/37)
   * - spine
     - about 155 um
     - 145.28 um at its foot, 186.56 um between the lane banks
   * - side columns beside the 1024x64 row
     - about 46 um each, with a VSS and a VDD strap
     - 46.08 and 46.40 um, each with a VSS and a VDD strap
   * - overflow at the spine's mouths and along the south strip
     - none
     - none anywhere, at most 28.2% use on any layer
   * - density of channels A and B and the spine's foot at placement
     - at most 70%
     - 63.1%, 28.6% and 65.6%
   * - placed utilization
     -
     - 70.99% (the outline check's cap is 76%)

The nets that cross between the channels fall from about 350 to about
290 by the plan's count, since the weight read data is 64 bits instead of
128. The trial routes did not count them. The spine at its foot is
narrower than the 180 um under which the plan feared the weight input
pins would no longer fit under it, and trial 6 shows no overflow along the
south strip. The buffers of the south-edge pins stand in powered rows
within reach of their pins.

Pins, clock tree and grid
~~~~~~~~~~~~~~~~~~~~~~~~~

The pins keep release 4.1's edges and their order along each edge, at new
positions that follow the outline, and the sign-off compares each edge's
order with release 4.1's final DEF ([frozen] pin_order). eq_clk still
enters at the southwest corner, and its trunk runs along the south strip
to the spine and up it, as in release 4.0. The grid is release 4.0's
(TopMetal1 straps at a 50.4 um pitch, VSS and VDD 25.2 um apart, and
Metal5 straps across the SRAM supply pins), with the offset of 10.0 um
that gives both side columns their strap pairs. On the final layout the
eq_clk insertion is 2.156 ns and its skew 0.416 ns with the two 1024x64
clock pins counted, 0.268 ns for the registers alone (runs/38). The
sign-off's mean eq_clk arrival at the port registers is 1.882 ns at the
slow corner, and the static drop 0.102% on VDD and 0.109% on VSS
(runs/39).

Spare cells
~~~~~~~~~~~

Spare-cell islands are placed as in release 4.0. The islands within 150 um
of the AHB slave's hclk registers also hold two hclk spare scan flip-flops
each, clocked from free hclk leaves and stitched into the hclk chain, so
that a later metal-only change can add a write-1-to-clear bit. The spare
list and its checks admit them. The final layout has 470 spares in 29
islands, 6 of them hclk flip-flops in 3 islands. Scan chains 0 to 6 hold
526 to 527 flip-flops on eq_clk, and chain 7 holds 62 on hclk (runs/38).

The memory self-test
--------------------

Release 6.0 adds a memory built-in self-test to the six-macro derivative,
so that a modem's production test and its power-on self-test can test the
six SRAMs. They take 43% of the die and the scan chains do not reach them.
Release 6.0 is release 5.0's function with the test, laid out anew in
release 5.0's outline and with its pins, so a modem top that took release
5.0 takes it unchanged. Its RTL is release 5.0's (the five release patches
applied to a copy) with one more patch, ``mbist/memory_bist.patch``, which
also carries the model and testbench changes. The sign-off level is
``fde_mbist``, configured by ``signoff/fde_mbist.toml``, which includes
``signoff/fde_mbist.limits.toml``. Those limits are release 5.0's, with the
die held to release 5.0's outline (at most 2,092,000 um2) and the test's
length held to 20,480 to 25,000 cycles. It builds from ``mbist/`` into
``build/mbist``. Every earlier release keeps its layout and rebuilds as it
is.

A user of the block sees three new registers at 0x010 to 0x018 and the ID
32'h4644_4560 (major 6, minor 0). The interface gives the registers, the
test's timing and every case where requests meet (Memory self-test). While
no test runs, every port, register, cycle and flag is release 5.0's.

March test
~~~~~~~~~~

The test is March C-, run once with a solid background and once with a
checkerboard. For background bg (0 solid, then 1 checkerboard) it runs six
elements over the addresses a = 0 to 1023:

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations at each address
   * - 0
     - up (0 to 1023)
     - write D0
   * - 1
     - up
     - read D0, write D1
   * - 2
     - up
     - read D1, write D0
   * - 3
     - down (1023 to 0)
     - read D0, write D1
   * - 4
     - down
     - read D1, write D0
   * - 5
     - up
     - read D0

D0 is all zeros for the solid background. For the checkerboard, bit i of
D0 at address a is (i + a) mod 2, which is 64'hAAAA_AAAA_AAAA_AAAA at an
even address and 64'h5555_5555_5555_5555 at an odd one. D1 is the inverse
of D0.

That makes 10 operations an address for each background and 20 in all, so
a test is 20,480 operations, one an eq_clk cycle at 115 MHz. The operations
are numbered n = 0 to 20,479 in the order they are issued:
n = 10,240 bg + offset + position. The element offsets are 0, 1,024, 3,072,
5,120, 7,168 and 9,216. The sweep index k is a in an up element and
1023 - a in a down one. The position is k in elements 0 and 5, and 2k for
the read and 2k + 1 for the write in elements 1 to 4.

All selected macros run the sequence side by side from one controller.
u_ring and u_weight take every operation. A lane bank takes the operations
at a < 256, at address a[7:0], and is idle at a >= 256. An unselected
macro is never accessed. A test takes as long whatever SELECT holds, even
when it is empty.

Controller and collars
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Place
     - Function
     - Cells, plan
     - Cells, synthesis
   * - ``fde_mbist_controller`` (``u_mbist``)
     - channel B, between the weight port's band and the AHB slave
     - SELECT, BUSY, DONE and FAIL, the element, background and address
       sequence, the first failing read (MBIST_FAIL), and the pipeline
       that tells which operation a returning fail flag belongs to
     - 450
     - 363 (88 flip-flops)
   * - six collars in ``fde_bank_port``
     - in each bank port's band, beside its macro's pins
     - registered copy of the broadcast, the address, write-data and
       enable muxes ahead of the wrapper, the expected data, the compare
       at the capture register, the fail flag and the lowest failing bit
     - 260 each, 1,560 in all
     - 1,762 more in the six bank ports (2,970 against 1,208)
   * - register and crossing changes
     - AHB slave and its crossing
     - three registers, a 3-bit select code, the MBIST_CTRL write decode
       and its data across the crossing
     - 150
     - 111 (673 against 562)

The controller broadcasts one registered operation a cycle on 15 nets
(valid, a valid for the addresses below 256 that the lane banks take,
write, address[9:0] and the two pattern bits, the values of the word's
even and odd bits) and drives one select bit to each collar. Each collar
registers the broadcast with no logic ahead of its registers, so no net
runs from channel B to the north edge within one stage. Logic there, the
same function of the same nets in every collar, was shared among the six
collars by synthesis and stretched across the die (runs/41). The collar
forms the word to write and the word to expect from the pattern bits. Its
muxes select the test's address, write
data and enable ahead of the wrapper, so the test runs through the
macro's functional port and the wrapper's own paths. The wrapper still
holds A_MEN low while scan_en is 1, after the collar's enable. The BIST
port stays tied, each macro keeps one clock pin, and release 5.0's clock
lead on u_ring and u_weight stays as it is. In the workload the muxes
select the functional requests exactly as in release 5.0.

Each collar compares the capture register with the expected word on a
test read and returns a registered fail flag and the lowest failing bit
(the lowest bit index that differs, 6 bits). The four lane collars share
one 6-bit failing-bit bus, formed in channel A by priority to the lowest
macro index (design review B5). The controller keeps the first failing
read of a test, the one with the smallest n, and among macros failing on
the same read the lowest macro index.

Register names in the collars begin with ``bist_`` (``bist_valid_q``,
``bist_write_q``, ``bist_address_q``, ``bist_fail_q``, ``bist_fail_bit_q``
and so on), so that the stage table can find stage K. Every register of
release 5.0 keeps its name.

Pipeline and schedule
~~~~~~~~~~~~~~~~~~~~~

A test read follows the functional read. The address is at the macro's
pins in the cycle before the edge at which the macro reads, the word
reaches the capture register ``read_data_q`` at the next edge (stage R,
unchanged), and a new stage K compares it with the expected word and loads
the fail registers at the edge after that.

.. list-table::
   :header-rows: 1

   * - Stage
     - Path in the test
   * - A
     - the collar's copy (``bist_address_q``, ``bist_write_q``) through
       the mux to the macro's address, data and enable pins. The
       functional stage A also passes the mux
   * - R
     - SRAM clock to output, to ``read_data_q`` at the pins, as in
       release 5.0
   * - K
     - ``read_data_q`` and the expected word, the 64-bit compare and the
       lowest failing bit, to ``bist_fail_q`` and ``bist_fail_bit_q``

The stage table reports stage K as it reports stage A, without the 55 to
92% bar, which applies to the butterfly, twiddle and weight pipelines.

Let S be the eq_clk edge at which the crossing acts on the MBIST_CTRL
write that starts the test. For operation n:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - S
     - BUSY 1, DONE 0, FAIL and MBIST_FAIL 0, the datapath's hold starts
   * - S + 1 + n
     - operation n in the controller's broadcast register
   * - S + 2 + n
     - operation n in each collar's copy
   * - S + 3 + n
     - the macro performs operation n
   * - S + 4 + n
     - a read's word in ``read_data_q`` (stage R)
   * - S + 5 + n
     - the collar's fail flag and lowest failing bit (stage K)
   * - S + 6 + n
     - FAIL and MBIST_FAIL take the result
   * - S + 20,485
     - the result of the last read (n = 20,479) is taken, DONE 1, BUSY 0,
       and the hold is released

The test therefore takes exactly 20,485 cycles from the edge that takes
START to the edge that sets DONE, the 20,480 operations and five of
pipeline, about 178 us at 115 MHz. The sustained bench's test run prints
it as ``FIGURE mbist_cycles``, and the limits hold it to 20,480 to 25,000.

The hold of the datapath
~~~~~~~~~~~~~~~~~~~~~~~~

From S to the DONE edge the eq_clk datapath is held in reset exactly as by
eq_rst_n. The held reset is
``datapath_reset_n = eq_reset_n & (test_mode | ~hold)``, where hold is the
controller's BUSY register. It asserts right after S and releases
synchronously with eq_clk at the DONE edge, and the sign-off times that
release as a synchronous one. Under test_mode the pins control the resets
as before, so scan is unchanged.

.. list-table::
   :header-rows: 1

   * - Inside the hold (datapath_reset_n)
     - Outside the hold (eq_reset_n alone)
   * - input writer, sequencer, lanes, weight unit, output stage, the
       pulse registers in ``fde.sv``, the bank ports' pass-control copies,
       STATUS, BLOCKS and BLOCK_CYCLES with the forward saturation flags
     - the MBIST registers and the controller, the six collars, each bank
       port's capture register with its read flag ``read_issued_q`` and its
       capture clock gate, the crossing's eq_clk half (request
       synchronizer, acknowledge, eq_alive, read data) and the eq_reset_n
       synchronizer

The capture register, its read flag and its gate stay outside the hold, so
a test read opens the gate and loads the register as a functional read
does (design review B1). eq_alive stays 1, so the MBIST registers can be
read during a test, while STATUS, BLOCKS and BLOCK_CYCLES read 0. The
existing gate enables in ``fde.sv`` that OR in ~eq_reset_n keep eq_reset_n
and not the held reset, so the datapath's gated clocks stop during a test.
When the hold is released the datapath starts as after eq_rst_n. The
contents of every memory are then undefined (the selected ones hold test
patterns), so firmware loads the weights of both carriers again before it
relies on the output.

Registers and crossing
~~~~~~~~~~~~~~~~~~~~~~

The hclk side decodes haddr[11:5] == 0 and takes haddr[4:2] as a 3-bit
select code. Offsets 0x004 to 0x018 cross as release 5.0's eq_clk
registers do, and 0x01C answers with zero and no wait state. Release 4.1's
crossing sends every write with select bit 0 low, which would turn a write
to MBIST_STATUS (0x014) into one to MBIST_CTRL (0x010). The hclk side
therefore decodes an MBIST_CTRL write from haddr[4:2] == 4 and sends
SELECT and START across only with that decode, as qualified data held with
the request (design review B4). The write's byte lanes follow STATUS's
clear rule. The fields and rules are in the interface (Registers, Memory
self-test).

Nets and places
~~~~~~~~~~~~~~~

The outline, pins, macro places and side columns are release 5.0's, and
the sign-off's [frozen] keeps outline, pins and pin_order against release
5.0's final DEF. The spine's foot stands at 65.6% of its 70% cap with
about 2,150 um2 free, against about 4,800 um2 for the controller, so the
controller is guided into channel B (28.6% in release 5.0). It stands at
the channel's east end between the weight port's band and the AHB slave,
above the band and clear of the halo of the lane banks b. Each collar
stands in its bank port's band beside its macro's pins.

.. list-table::
   :header-rows: 1

   * - Nets up the spine to channel A
     - Count
   * - broadcast (valid below address 256, write, address 7:0, pattern)
     - 12
   * - select bits of the four lane collars
     - 4
   * - fail flags of the four lane collars
     - 4
   * - shared failing-bit bus of the lane collars
     - 6
   * - in all
     - 26

If every lane collar returned its own flag and failing bit, 44 nets would
climb the spine (design review B5). The spine between the lane banks
carried release 5.0's about 290 crossing nets with its tightest area at 99%
of what detailed routing can fill, in an outline that cannot widen, so a
trial placement and global route of the new netlist must end with no
overflow before the layout goes on. It ended with none (Metal2 at
48.97%, Metal3 at 47.44%, ``runs/fde_mbist_trial_congestion.png``), and
the trial placement put channel A at 66.1%, channel B at 46.0% and the
spine's foot at 60.9% of the cells' room (runs/40, runs/41).

Cells and area
~~~~~~~~~~~~~~

The plan counts about 2,150 cells, about 260 of them scan flip-flops, so
about 40,000 um2 with the muxes and XOR gates. In release 5.0's core
(2,041,991 um2) the start goes from 69.90% to about
(526,746 + 40,000 + 900,614) / 2,041,991 = 71.9%. For this build the
project's outline check holds the start to the first scan netlist's
figure, about 72%, +-1%, and keeps the placed cap of 76%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 5.0
     - Plan
     - Release 6.0
   * - standard cells after synthesis
     - 33,462
     - about 35,600
     - 36,095
   * - scan cell area
     - 526,746 um2
     - about 567,000 um2
     - 569,283 um2 (569,003 um2 in the netlist laid out)
   * - starting utilization
     - 69.90%
     - about 71.9%
     - 71.98% (71.97%)
   * - placed utilization (cap 76%)
     - 70.99%
     - about 73%
     - 73.22%

Timing
~~~~~~

The test runs in the func mode at 115 MHz and is timed there, and no
timing mode is added. The muxes add about 0.3 ns to stage A and to stage C
of the lanes and the weight unit at the lane banks' data pins. Stage R and
the clock lead are unchanged, because the compare follows the capture
register.

.. list-table::
   :header-rows: 1

   * - Stage, slow corner
     - Release 5.0 (runs/38)
     - Plan
     - Placement
     - Final layout
   * - A, sequencer to the macros' pins
     - 4.785 ns (55.0%)
     - about 5.1 ns, reported
     - 4.067 ns (46.8%)
     - 5.293 ns (60.9%)
   * - A of the collars, from their copies to the macros' pins
     - none
     - new, reported
     - 3.395 ns (39.0%)
     - 4.368 ns (50.2%)
   * - K, u_ring
     - none
     - new, reported
     - 5.908 ns (68.0%)
     - 6.491 ns (74.7%)
   * - K, u_weight
     - none
     - new, reported
     - 7.451 ns (85.7%)
     - 8.357 ns (96.1%), setup met
   * - K, lane banks
     - none
     - new, reported
     - 71.2 to 77.7%
     - 71.7 to 76.0%
   * - C of the lanes and the weight unit
     - 85.4 to 86.0%
     - about 89.5%, within 92%
     - 77.7, 84.1 and 83.0%
     - 82.6, 85.5 and 85.5%
   * - R, u_ring and u_weight
     - 90.1% and 89.8%
     - unchanged
     - 91.9% and 92.3%, no lead
     - 89.7% and 90.1%
   * - lead of the 1024x64 clock pins
     - 0.297 and 0.291 ns
     - 0.20 to 0.35 ns, as in release 5.0
     -
     - 0.301 and 0.278 ns

Clock gates and power
~~~~~~~~~~~~~~~~~~~~~

Every new clock gate is an ``fde_clock_gate`` with scan_en as its test
enable, and the patch lists each one. In the workload the controller and
the collars are idle and gated, and only the compare's XOR gates see the
capture registers toggle. The plan put that at 0.1 to 0.2 mW, and the
placement estimate at about 0.37 mW (runs/40), which leaves the goal's
margin, so the compare's inputs are not isolated.

At the typical corner a 1024x64 macro takes about 101 pJ an operation in
the test (half reads, half writes), so about 11.7 mW at 115 MHz against
about 1.5 mW in the workload, and the lane banks work at one address in
four. Design review B2 added that to the whole workload and put a test of
all six at 40 to 48 mW. The hold stops the datapath's gated clocks,
though, which clock most of the flip-flops (design review Q1), so the test
of all six draws a little more than the workload and a test of one
1024x64 macro about half of it. The goal of 35.9 mW holds the workload
only. The power table gives the
test's figure from the activity of the bench's test run, and the static IR
drop and worst current density scaled from the workload's (0.102% on VDD,
0.109% on VSS and 10.0% of the Metal1 limit in release 5.0), marked as
estimates.

.. list-table::
   :header-rows: 1

   * - Figure, typical corner
     - Release 5.0 (runs/39)
     - Plan
     - Release 6.0
   * - workload power (goal 35.9 mW)
     - 34.369 mW
     - about 34.5 to 34.6 mW (31.431 mW at placement, runs/40)
     - 34.909 mW (record run, runs/43)
   * - test of all six
     - none
     - about 40 to 48 mW
     - 36.80 mW; u_ring alone 15.87 mW, u_weight alone 16.51 mW, the lane banks 13.69 mW (runs/42)
   * - static IR drop in the test of all six, estimate
     - none
     - scaled from the workload's
     - about 0.107% on each rail (the workload's 0.101% times 36.80 / 34.91), estimate
   * - worst current density in the test of all six, estimate
     - none
     - scaled from the workload's
     - about 14.3% of the Metal1 limit (the workload's 13.6% scaled the same way), estimate

The integration notes give the power of each SELECT grouping, so that a
power-on self-test can test u_ring and u_weight in separate runs.

Verification
~~~~~~~~~~~~

The sign-off bench runs the test on fault-free memories with all six
selected and with each macro alone, and checks BUSY, DONE, FAIL, the cycle
count, the datapath's hold, the cases of the interface, and blocks with
newly loaded weights after the test. A project testbench
(``tb/fde_mbist_tb.sv``) injects faults into the kit's SRAM simulation
models from outside, acting on a macro's array after each rising eq_clk
edge without copying or editing the model, and checks MBIST_FAIL against
the first failing read of the March sequence:

.. list-table::
   :header-rows: 1

   * - Fault
     - Injected as
   * - stuck-at v at (address, bit)
     - the cell set to v after every edge
   * - transition at (address, bit), rising or falling
     - a write that would move the cell 0 to 1 (rising) or 1 to 0
       (falling) leaves it as it was
   * - address fault (A, B)
     - after each write to A the word is copied to B, and after each write
       to B to A
   * - coupling fault (aggressor A, victim V, bit b)
     - every write to A inverts bit b of V

The test covers stuck-at, transition, address and word-to-word coupling
faults in every selected macro, through the wrapper's functional paths. It
does not cover a coupling fault between two bits of one word, because
every write of March C- inverts the whole word, nor the bit-mask pins, the
BIST pins and A_DLY, which stay tied. The scan shift and four-state reset
simulations include the new flip-flops.

RTL freeze
----------

The RTL is frozen. Its content is that of commit b1e88e1. A change of the
input writer's queue flags was made after it and taken back (see the run
records), so rtl/ has that content again. The outline frozen
with it is the one given under Floorplan: a core of 2,149.44 by 1,345.68 um
in a die of 2,168.64 by 1,360.80 um, 2,951,085 um2, from 556,700 um2 of
scan cells and 973,132 um2 of macros at 53% and 1.6:1. The limits
hold die_area_um2 to it as a goal. Two builds have outlines of their own.
The compact build's was frozen with release 3.1's RTL (see The compact
build). Release 5.0's was frozen with the derivative's patched RTL in
``six/frozen_outline.mk``: a core of 1,806.72 by 1,130.22 um in a die of
1,825.92 by 1,145.34 um, 2,091,299 um2, from 526,746 um2 of scan cells and
900,614 um2 of macros at 70% and 1.6:1 (see The six-macro derivative).
Release 6.0 keeps release 5.0's outline and pins, at the 71.98% that its
first scan netlist gives there (see The memory self-test).
After the freeze an RTL change needs a reason from a report, a review or a
failing test.
