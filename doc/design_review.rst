Andkhoy-FDE design review
=========================

The review of the architecture plan, made before any design work against
the requirements and the plan alone, worked concrete cases through the plan
step by step, recomputed its budgets, and kept only faults that a failing
case shows. Findings R1 to R11 come from that review. A second reading of
the plan against the requirements found S1 to S3. Every fault was fixed in
the specification, and no requirement was eased. Rows C1 to C11 are the
changes that design and layout made to the plan later, each with the case
that called for it. Rows E1 to E9 come from the review of the release 1.1
plan (the saturation flags and their ECO) and its interface change, made
in the same way by a reviewer who had no part in that plan. Rows G1 to G11
come from the review of the plan of the 122.88 MHz grade (release 2.0),
again by a reviewer who had only the requirements and the plan. Rows T1 to
T8 come from the review of the testbench correction of release 2.0.1, by a
reviewer who had only the interface, the plan and the diff of the
testbench, its patched copy included. Rows P1 to P9 come from the review
of release 3.0's power measures, by a reviewer who had only the plan with
its power section, the interface and the RTL patch of clock gates. That
review worked each of the 19 gates against the release 1.1 code it
replaces, and found no fault in the patch: every gated register keeps
release 1.1's value, no synchronizer stage or hclk register is gated, every
asynchronous reset still acts with the gate closed, scan_en opens every
gate in shift, and the goal's arithmetic holds.
Rows V1 to V12 come from the review of release 3.1, by a reviewer who had
only the changed specification, the interface and the RTL and model part of
the release's patch. That review ran the lane's check, copied from the
patch, against 9,105 vectors at every edge of every twiddle, and the
patched STATUS registers against their clear and reset rules, and found no
fault in the RTL. Its findings are in the documents and the plan of the
ECO.
Rows K1 to K4 are the findings C1 to C4 of the review of the compact
build's plan (release 4.0), under "Design review of the compact build" in
the architecture review, which found each with a failing case before the
outline was frozen. Rows K5 to K16 come from the review of the
specification's section The compact build, by a reviewer who had only the
specification with that section and the build's limits. That review
recomputed the outline, the row stack, the gcell grid, the pin spans and
pitches, the trunk and the tie fanout, and found them sound.

The same review found the cycle arithmetic, the macro area against the
outline at 53% utilization, the pin counts on each edge, the clock trunk
delay, the ring's margin and the pairing of two samples a word for every
span sound. Its count of the nets through the spine was not: see C1.

Rows M1 to M4 are the findings of the review of the metal-only change
(release 4.1) under "Design review of the metal-only change" in the
architecture review, and M5 to M7 its three notes. Rows F1 to F9 come from
the review of the specification's section The metal-only change and of
the interface change, by a reviewer who had no part in them. That review
compared the gate map with the RTL net by net, evaluated the lanes' clip
taps on 4,000 values near each threshold and the flags, read data, select
and ID logic exhaustively, timed the new paths at both corners, and ran the
AHB slave's clear rule through word, byte and halfword reads, every write
pattern, and hresetn and eq_rst_n swept through a read, with no fault
found in the RTL or the map.

Rows D1 and D2 are the two findings of the review of the six-macro
derivative (release 5.0) under "Design review of the six-macro derivative"
in the architecture review, and D3 to D8 its six notes. That review worked
cases in operation, at resets and mode changes and against the budgets,
and found the macro area, the outline at 70%, F1 with both carriers at
line rate, the two-word weight write, scan shift and the output stage's
read windows sound. Rows N1 to N9 come from the review of the
specification's section The six-macro derivative and of the interface and
integration changes, by a reviewer who had no part in them. They are that
review's findings V1 to V9, renamed here because V1 to V12 and S1 to S3
are already taken. That review checked every rule of the text against the
RTL by hand, ran the model's tests and the testbench's twelve runs with a
probe copy of the bench, and redid every figure. It found no place where
the text was right and the RTL wrong.

Rows B1 to B3 are the three findings of the review of the memory self-test
(release 6.0) under "Design review of the memory self-test" in the
architecture review, and B4 and B5 its two notes. That review worked cases
in operation, at resets and mode changes and against the budgets, against
release 5.0's RTL, interface, crossing, floorplan records and power table
and the kit's SRAM Liberty. It found the ID, the test's length against its
goals, stage R and the clock lead, stage A with the muxes, stage C with
the write-data mux, the workload's power and cycles, the placed
utilization, channel A's density with four collars, and the eq_rst_n and
hresetn rules against the crossing as built sound.

Rows Q1 to Q7 come from the review of the specification's section The
memory self-test, of the interface and integration changes and of the RTL
patch, by a reviewer who had no part in them. They are that review's
findings S1 to S7, renamed because S1 to S3 are already taken. That review
applied the patch to release 5.0's sources, ran probes of its own in
Verilator (gated clock edges and macro enables during a test, a START
while BUSY, a test with test_mode high and a START swept across the DONE
edge), and worked the crossing, the March sequence, the first-failing-read
record, the hold, the collars and the resets against the RTL. It found no
case in which the RTL departs from the text, and three moderate findings
in the documents and the patch.

A test or run stays open until it has been run and has passed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 24 24 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - The SRAMs have every signal pin on their south edge in R0, and the
       plan placed the macros above each channel in MX and those below in
       R0. Every macro faced its pins away from its channel, so no read
       could be captured within 150 um.
     - serious
     - Macros above a channel are placed in R0 and those below in MX, so
       the pins face the channel.
     - floorplan check in CI, on each macro's orientation and the side its
       pins face
     - passed (floorplan check in CI)
   * - R2
     - With every chip at 0.5 and identity weights, the planned input shift
       of 4 makes the first pass saturate, and every output chip comes out
       as 2048 instead of 16384. Full-scale QPSK gave 256 saturations a
       block.
     - serious
     - Inputs are sign-extended without a shift, which leaves four guard
       bits for the forward gain of 16. Output chips keep the input's
       scale.
     - testbench runs with full-scale DC, tone and QPSK under identity
       weights, bit-exact against the model, and a model test that
       identity weights return the input within rounding
     - passed (model tests; bench run full_scale)
   * - R3
     - The results of a block end in the bank that its first pass wrote,
       and the next block's first pass wrote the same single-port macro
       while the output stage read it. One access in 128 cycles was lost.
     - serious
     - The first pass alternates its bank from block to block, so the bank
       with the previous results is idle during the next first pass. The
       output stage reads only in idle cycles.
     - bank port assertion that no cycle carries two requests, and a
       testbench run of back-to-back blocks of both carriers with the
       despreader always ready
     - passed (bank-port assertion; bench run in_phase)
   * - R4
     - The inverse passes were planned as decimation in time, but the
       datapath computes (a + b, (a - b) W) with no adder after the
       product. The odd butterfly of the second inverse pass could not be
       formed.
     - moderate
     - The inverse passes use the forward butterfly on the bit-reversed
       spectrum with spans 1 to 128, and leave natural order. The twiddle
       exponent is as corrected under S1.
     - model test of both transforms against a direct DFT, and the
       bit-exact testbench runs
     - passed (model tests; every bench run)
   * - R5
     - A weight for bin 0 accepted in the cycle before its carrier's
       weighting pass starts mixed old and new rows in every stream 0 chip
       of the block. A ready that depended on the address left a
       port-to-port path of 0.645 ns.
     - serious
     - A one-entry holding register with a registered ready. The held
       weight is written to both rows in one free cycle and never into a
       carrier during its weighting pass, and that pass starts only when no
       held weight belongs to its carrier.
     - testbench run that sends weights for the carrier about to be
       weighted in each of the ten cycles before and after its pass
       starts, checked against the model
     - passed (bench run weight_race)
   * - R6
     - With the carriers in phase, the second block waits for the first and
       its latency is about 5,650 cycles, so the latency figure failed
       although the requirement excludes contention.
     - serious
     - The latency figure is taken from blocks that found the lanes idle,
       in a workload with the carriers offset by half a block period. The
       contended latency is reported separately, and the interface
       document gives both.
     - sustained workload run, which prints both figures, and a run with
       the carriers in phase
     - passed (bench runs workload and in_phase)
   * - R7
     - The first block after reset read 64 ring words that nothing had
       written. Its output was unknown after power-up and held stale chips
       after a reset in mid-traffic.
     - serious
     - The first pass feeds zeros for the 64 previous chips of each
       carrier's first block after reset.
     - testbench run with an eq_clk reset in mid-traffic, whose next block
       is compared with the model from zero history, and gate-level runs
       from random memory contents
     - passed on RTL (bench run eq_reset); gate-level runs in the sign-off run
   * - R8
     - With chip_out_ready held low, the input writer overwrote the oldest
       queued block after about 7,400 cycles, and that block was
       equalized from corrupt input without any flag.
     - moderate
     - The input writer drops a queued block that its ring is about to
       overwrite and sets a sticky overrun bit for the carrier. The
       interface document gives the longest safe stall.
     - testbench run that holds chip_out_ready low past that time and
       checks the dropped block, the status bit and the blocks after it
     - passed (bench run overrun)
   * - R9
     - The weight operands travel about 1.35 mm from the weight banks to
       the multipliers. Capture, mux, wire and setup fill only 21% of the
       period, and joining them to the multiply gives about 9.2 ns.
     - serious
     - Stage B of the weight unit holds the operand select, the
       transport, the Booth recoding and the first reduction levels, and
       stage M the rest of the reduction and the final adders.
     - per-stage table after route, for every stage R, B, M and C of both
       lanes and of the weight unit
     - passed at placement (runs/02-place-margin.rst); after route in the sign-off stage table
   * - R10
     - A despreader that accepts at line rate drains about 51 of a block's
       192 transfers in the idle cycles. The next block was then held for
       about 2,100 cycles, and the rings overran.
     - serious
     - Each block leaves as a burst, and the despreader must accept at
       least one transfer in two cycles. For a slower one the sequencer
       inserts read bubbles, which count in the block's cycles.
     - sustained workload with a despreader at the stated rate, and a run
       with a line-rate despreader that records the block cycles and the
       overrun state
     - passed (bench run line_rate_despreader)
   * - R11
     - By the plan's own counts channel A was 74% full, and a realistic
       weight unit took it to about 83%, because the kit has no full-adder
       cell.
     - moderate
     - Channel A grows to 440 um and channel B shrinks to 175 um. The
       weight unit is planned at 9,500 cells, and the first synthesis
       corrects every count before the outline is frozen.
     - placed density map of the first placement, with the utilization of
       each channel in the run records
     - passed (runs/01-place-spine.rst)
   * - S1
     - The plan's inverse twiddle exponent (bitrev(p) mod S)(128/S) has its
       factors swapped. A spectrum with only bin 1 gives output sample 2
       at 90 degrees instead of 2.8 degrees.
     - serious
     - The specification uses (bitrev8(q) mod (128/S)) S.
     - model test against a floating-point inverse DFT, and the bit-exact
       testbench runs
     - passed (model tests; every bench run)
   * - S2
     - An asynchronous eq_clk reset near a clock edge can disturb a weight
       being written, and nothing required the weights to be loaded again,
       so a wrong weight could stay in use without a flag.
     - serious
     - eq_rst_n invalidates the weights, and the weights of both carriers
       must be loaded again after it.
     - reset runs of the testbench, which load a different weight set
       after every eq_clk reset, so that any weight kept from before the
       reset shows as an output mismatch against the model. The bench may
       not reach into the design, so it cannot disturb a stored word
       itself; a disturbed word that the reload overwrites is covered by
       the same runs, and one that it would not overwrite cannot occur,
       since the reload writes every bin of both carriers.
     - passed (bench runs eq_reset, both_resets and reset_sweep load
       weight set 1 after the reset, set 0 before)
   * - S3
     - The inverse passes need the conjugate of twiddle 64, whose imaginary
       part is +1.0 and does not fit Q1.15. Negating the stored -32768
       wraps back to -32768, and saturating it departs from the model.
     - moderate
     - The conjugate is applied by the signs of the product terms, so it
       acts as +32768 exactly.
     - directed model test, and the full_scale bench run, whose carrier 1
       sends a full-scale tone in bin 64 and so gives I1 its largest
       difference at exponent 64. With +32767 in place of +32768 the model
       changes 71 of that block's 192 output words (195 over the run).
     - passed (model test; bench run full_scale)
   * - C1
     - The plan counted 176 nets between the channels. Both lanes take
       both rings' data and the pass control runs to every bank port, so
       about 350 cross, and with the 117 um spine the first trial global
       route after placement overflowed 1,936 tracks.
     - serious
     - The spine is 200 um wide and takes the width from the side columns
       (about 190 um each), which keeps the outline at 53%.
     - trial global routes at 117, 154 and 200 um, the flow's overflow
       stop before detailed routing, and the sign-off routing check
     - passed (runs/01-place-spine.rst, runs/07-grt-overflow.rst; sign-off
       routing)
   * - C2
     - chip_out_ready drove the enables of the 65-bit output register,
       which the east column puts 190 um from the pin: placed slack
       -0.434 ns on that one endpoint.
     - moderate
     - The output stage has two output slots that take turns.
       chip_out_ready moves only their valid bits and the head pointer, and
       the slot registers load from registered state.
     - placed timing, and the bench runs with a stalling and a line-rate
       despreader against the model
     - passed (runs/01-place-spine.rst; bench runs overrun and
       line_rate_despreader)
   * - C3
     - The first placement put stage M of lane 1 at 94.6% and of the
       weight unit at 92.9% of the period, above the 92% bound, because
       synthesis spent every stage's slack on area.
     - moderate
     - Synthesis keeps a setup margin of 1.5 ns on eq_clk (1,225 cells
       more). The RTL's stages stay as planned.
     - per-stage table at placement and after route
     - passed (runs/02-place-margin.rst; stage table on the routed layout)
   * - C4
     - A stage or operand register drives the 64-bit buses of up to eight
       bank ports and the 32 operand bits of a multiplier, so the
       synthesized netlist had registers far above 24 loads. A copy's data input adds a load to the register that
       feeds it, so one round of copies left pass_source_bank at 30.
     - serious
     - Every register of every unit but the synchronizer stages is copied
       from placed timing, in rounds until none exceeds 24 loads counted
       through buffers. The output stage's bank select and slot pointer
       and the input writer's input enable (257, 139 and 113 loads when the
       rule left those units out) are held to it too. Each copy is a scan
       flip-flop placed at the centre of its loads, and the equivalence
       check folds the copies onto their originals after a structural
       check.
     - fanout report after route, and equivalence of the placed netlist
       with the RTL
     - passed (fanout report on the routed layout; equivalence in CI)
   * - C5
     - The clock tree as first built balanced each gated clock on its own
       below the trunk's tap: 3.66 ns of insertion and 2.28 ns of skew at
       the slow corner, and -1.78 ns of setup slack after repair.
     - serious
     - The gated trees and the hclk tree are built first with buffers
       alone, the region guides are dropped before the tree, and the tap's
       tree then sees each gate as one sink.
     - the project's clock report and the sign-off clock checks on the
       routed layout
     - passed (runs/03 to 06; clock report on the routed layout)
   * - C6
     - The pass turnaround of the plan's L = 7 does not hold for every
       pass: as built the turnarounds take 6 to 8 cycles depending on the
       pass's last pairing, and the block takes 2,815 cycles plus one for each F1 cycle
       that yields to a ring write, against the plan's 2,816.
     - minor
     - The specification gives the cycles as built. The block stays within
       the 2,875-cycle limit with 52 cycles to spare in the workload.
     - sustained workload run, which prints the block cycles
     - passed (bench run workload: 2,823 cycles)
   * - C7
     - The kit has no full-adder cell, and each real multiplier with its
       pipeline registers and adders came to about 1,100 cells against the
       planned 800, so at WEIGHT_MULTIPLIERS = 2 the first synthesis
       already exceeded the planned 32,000 cells.
     - minor
     - WEIGHT_MULTIPLIERS is 2, the allowed value nearest the planned
       size, and the unit table gives the measured counts.
     - the sign-off size check and the cell counts of the synthesis run
     - passed (sign-off size check)
   * - C8
     - The register netlist after the freeze left one to five gcell edges
       over capacity where the spine opens into channel A and under the
       TopMetal1 straps. Macro pin edges cut gcells, scan enable leaf nets
       straddled the spine's edges, and via stacks as wide as the straps
       took a quarter of the vertical tracks under them.
     - moderate
     - Every macro pin edge lies on the router's 7.2 um grid, scan enable
       leaves are split at the spine's edges, the via stacks are two cuts
       wide, and Metal3 and Metal5 keep less back.
     - the flow's overflow stop before detailed routing, the sign-off
       routing, grid and IR checks, and the current density check
     - passed (runs/10-grt-mouth.rst; sign-off run of the final layout)
   * - C9
     - The output stage spreads over both channels and the east column, so
       the centre of its registers lay between macro rows. Its clock gate,
       put there, drove its tree through 0.66 ns, and the whole eq_clk tree
       was matched to it: 2.755 ns of insertion delay against 2.7 ns.
     - serious
     - Each clock gate stands beside the register nearest the centre of
       the registers it drives.
     - the project's clock report on the routed layout, timed on the
       flow's own extraction
     - passed (runs/11-clock-insertion.rst: 2.184 ns, skew 0.259 ns)

   * - C10
     - The sign-off extracts the layout itself and read one bank port read
       data net 0.7% above the flow's extraction: 300.9 fF at the slow
       corner against the register's 300 fF limit, where the flow had
       298.9 fF and repaired nothing.
     - moderate
     - The ECO counts a pin within 5% of its capacitance limit as a miss
       and repairs capacitance with a 5% margin.
     - the whole sign-off run on a clean rebuild
     - passed (runs/14-release.rst: electrical 19 of 19)
   * - C11
     - The sign-off's RTL comparison names the input writer's queue flags
       by flat index and cannot pair them with the netlist's, so three
       registers behind them read as different.
     - moderate
     - The flags and the three registers are listed as retimed, so that
       what they feed rests on the comparison's random runs, and the
       equivalence proof of the final netlist is shown to reach all seven
       by probes that invert each one's data input.
     - sign-off rtl on the final layout, make equivalence and make
       equivalence-probe
     - passed (runs/13-fanout-retimed.rst)
   * - E1
     - make signoff ran only release 1.0 and CI only its bench, so the
       patched model's tests and testbench ran nowhere unless
       make eco-signoff was typed, and no run of make signoff could sign
       off release 1.1.
     - serious
     - make signoff also runs make eco-signoff, and CI applies the patch
       and runs the patched model tests and the release 1.1 bench.
     - make signoff on a clean checkout, and CI
     - passed (runs/17-release-1.1.rst; CI on a clean clone)
   * - E2
     - With w00 = w11 = 32,767 and chips of 2,000 on the even samples of
       antenna 0, the weighting pass gives 31,998 in bins 0 and 128, which
       fits, and the first inverse pass adds them to 63,996, which
       saturates. No flag is set, although the interface said that a set
       flag means the weights are too large.
     - moderate
     - The interface says that only the weighting pass is watched, and
       gives this case. Watching the lanes' inverse passes would be a
       larger change than this ECO.
     - the interface's Saturation flags
     - closed (documented)
   * - E3
     - A clear that meets a weighting pass which saturates only its first
       results ends set or clear depending on where the crossing acts,
       which the interface neither predicted nor left free, and firmware
       had no rule for when the flag shows only the new weights.
     - moderate
     - The interface gives the window of a block's weighting pass, leaves
       the outcome of such a clear free, and gives the routine: after a
       rescale, wait until BLOCKS shows one more block of the carrier, then
       write 1 to the flag, read BLOCKS once the write has completed, and
       trust the flag once the carrier's count has grown by two from that
       read.
     - the interface's Saturation flags and Where requests meet
     - closed (documented)
   * - E4
     - No test exercised the flag at the rounding boundary, so a range
       check without the rounding offset, on bits 33 to 30, or without the
       imaginary part would pass the testbench.
     - moderate
     - Blocks at the boundary: DC chips of 1,285 with w00 = 26,112 give
       p = 2^29 - 2^13, which rounds to 32,768 and must set the flag, and
       w00 = 26,111 must not, on the real and the imaginary part and
       through both streams.
     - the patched testbench's rounding-edge blocks in the registers run;
       hand-made RTL copies without the offset, on bits 33 to 30 and on the
       real part alone each fail them
     - passed (release 1.1 bench)
   * - E5
     - The plan said that bits 33 to 29 of the sum are checked without
       saying that the sum includes the rounding offset. For
       p = 2^29 - 2^13 those bits of p are zero, yet the result clips.
     - minor
     - The specification says that the sum includes the offset of 2^13.
     - the specification's Saturation report
     - closed (documented)
   * - E6
     - The interface called the result written to the lane memory that of
       an odd bin. Position 1 of a word holds bin 128, which is even.
     - minor
     - The interface speaks of the odd and even position of a word pair.
     - the interface's Saturation flags
     - closed (documented)
   * - E7
     - The plan put the pulse register on the free clock so that a closed
       clock gate could not hold a pulse high. The gate closes only once
       the weight unit has drained, when the pulse is already low, so the
       hazard cannot occur.
     - minor
     - The reason is dropped from the plan and the RTL. The free clock
       stays, which costs nothing.
     - the specification's Saturation report
     - closed (documented)
   * - E8
     - The ID register keeps its value, so firmware cannot tell release
       1.1 from release 1.0, where STATUS bits 3:2 read zero and would be
       taken as no saturation.
     - minor
     - None in this ECO, which changes one function. The specification
       says so.
     - the specification's Release 1.1 ECO
     - closed (documented, not fixed)
   * - E9
     - The ECO copies the two 34-bit sums of the weight unit (250 gates)
       although release 1.0 computes the same range checks, which adds a
       load to each of 132 product bits and their switching power.
     - minor
     - None. No tool maps new logic onto existing nets, and a hand-made
       map needs a proof for each net. The plan gives the cost.
     - the sign-off's power and slack on the ECO layout
     - passed (runs/17-release-1.1.rst: 39.92 mW against 39.86 mW, setup
       +0.946 ns as before)
   * - G1
     - Stage R of the 512x64 SRAMs needs 7.26 to 7.41 ns with no skew
       against a bar of 7.487 ns, and release 1.0's rings took 7.499 ns.
       The plan claimed a lead of 0.1 to 0.2 ns for the SRAM clocks from a
       mean arrival, while the lead that counts is over each SRAM's own
       capture register, and stages A and C pay for it.
     - major
     - The plan gives the per-path allowance (an SRAM clock may lag its
       capture register by 0.08 ns at most), stages A and C at 8.138 ns,
       and watches stage R macro by macro. No clock step was added: on the
       grade's layout the SRAM clocks lead their capture registers by 0.02
       to 0.08 ns and stage R takes 7.25 to 7.33 ns.
     - the stage table on the grade's layout
     - passed (runs/19-release-2.0.rst: rings 89.5%, weights 90.0%)
   * - G2
     - At the grade's clocks (hclk exactly two eq_clk periods) the
       registers run of the release 1.1 testbench hangs until its
       watchdog. The plan gave no cause.
     - major
     - The cause is in the testbench. In its test_mode reset check the
       chip counted at the first edge after the release is the one it
       offered in the last reset cycle, whose carrier is the parity of the
       release cycle. At an exact 2:1 ratio the reset spans a whole, even
       number of eq_clk cycles, and from the testbench's hclk phase the
       release always falls in an even cycle, so a carrier 1 chip is
       counted, the chip flood stops, and the check waits for a carrier 0
       chip that is never offered. The design takes the chip, writes its
       ring and loads all 512 weights as the testbench expects. With every
       hclk edge moved 1.0 to 9.1 ns later the run passes, and moved 0 to
       0.95 or 9.15 to 16 ns it hangs. The testbench also derived hclk
       from ``+period_ns``, so it ran hclk at 15.234 ns at 8.138 ns.
       Release 2.0.1 corrects both in the testbench: hclk has plusargs of
       its own, and the test_mode check runs twice, with carrier 1 and then
       carrier 0 chips offered through the reset, and counts the carrier 1
       block through STATUS (T1 to T8).
     - the sign-off's bench, coverage, mutants and gatesim on the grade;
       every run at 8.695 and 8.138 ns from five hclk start times
     - passed (runs/20-release-2.0.1.rst)
   * - G3
     - The plan took the stage table's 92% as a timer slack of 0.651 ns.
       The table leaves out the 0.25 ns uncertainty, so the bar is
       0.401 ns, and the margin of 0.7 ns holds every stage to 88.3%,
       which the 512x64 read stages cannot meet.
     - minor
     - The derivation is corrected. The margin stays at 0.7 ns, because
       the stages moved by up to 0.48 ns between the tree's estimates and
       the routed extraction. The repair leaves stage R short of the
       margin, as expected, and the stage table judges it.
     - the stage table and the utilization on the grade's layout
     - passed (runs/19-release-2.0.rst)
   * - G4
     - The bench wrapper set hclk back at time zero, in an order against
       the testbench's own assignment that the language leaves free.
     - minor
     - The wrapper sets hclk at 0.5 ns, after the plusargs are read and
       before hclk first toggles at 3.1 ns. Nothing reads the period in
       between. Release 2.0.1 removes the wrapper, since the testbench
       keeps hclk at 16.276 ns itself.
     - the sign-off's bench (the clock item measures hclk at 16.276 ns)
     - passed (runs/19-release-2.0.rst, runs/20-release-2.0.1.rst)
   * - G5
     - At the new ratio a reset length counted in eq_clk cycles covers
       6.4% fewer hclk cycles.
     - minor
     - None needed. The interface gives each reset's length in cycles of
       both clocks, and the testbench asserts each reset for the longer
       of the two at the clocks it runs.
     - the interface's reset table; the bench's reset runs
     - closed (documented)
   * - G6
     - The limits give port budgets in ns only. Counted from the clock at
       the port, chip_out would need about 2.1 + 1.7 = 3.8 ns against
       3.538 ns.
     - minor
     - The plan says that the sign-off counts port budgets from the mean
       clock arrival at the registers, which the constraints set, and the
       integration notes tell the modem top to do the same.
     - the sign-off's slack on the grade's layout
     - passed (runs/19-release-2.0.rst)
   * - G7
     - Release 1.0's baseline figures came from the router's extraction,
       while the grade extracts with the technology LEF's cut
       resistances.
     - minor
     - The baseline column is read again on release 1.0's layout with
       the sign-off's extraction: rings 7.499 ns, stage M 7.13 to 7.26 ns,
       insertion 2.153 ns, skew 0.271 ns, chip_out slack 2.22 ns.
     - the plan's budget table
     - closed (documented)
   * - G8
     - The plan put chip_in's path at about 1 ns, while release 1.0's
       slack of 1.87 ns means it takes about 3 ns with the setup time.
     - minor
     - The plan gives the path from release 1.0's slack (3.04 ns) and the
       slack it leaves at 8.138 ns (about 1.35 ns).
     - the sign-off's slack on the grade's layout
     - passed (runs/19-release-2.0.rst)
   * - G9
     - The cycle budget quotes about 2,831 cycles of latency, the grade
       section 2,834 as unchanged.
     - minor
     - The grade section quotes the workload's measured 2,834 cycles.
     - the sign-off's bench
     - closed (documented)
   * - G10
     - The ID register is the same in all three releases, so firmware
       cannot tell the 122.88 MHz grade from the 115 MHz one, nor tell
       whether STATUS bits 3:2 mean no saturation or release 1.0.
     - minor
     - None. The grade keeps release 1.1's function exactly, and the
       modem that fits a part and supplies its clock knows its grade. The
       integration notes say so.
     - the integration notes' Choosing a grade
     - closed (documented, not fixed)
   * - G11
     - The flow's timer does not apply the Liberty's default slew limit
       of 2.507 ns, which the sign-off does. Keeping the scan enable tree
       at its sizes mends one net, and any other net over the limit would
       show only at sign-off.
     - minor
     - None in the constraints, which differ from release 1.0's only in
       the period. The sign-off's electrical check holds every pin of the
       grade to the limit.
     - the sign-off's electrical check on the grade's layout
     - passed (runs/19-release-2.0.rst)
   * - T1
     - Only the chip offered at the last edge before the release had its
       carrier chosen, and the edge before it still alternated. A chip
       port that opens one edge early could take a chip of the other
       carrier there, and the carrier 1 count would not see it.
     - major
     - While a carrier is chosen, the flood offers it at every edge of
       the reset, so a port that opens early by any number of edges adds
       carrier 1 chips and the count fails.
     - the early chip port probe, caught by the check's own message
     - passed (runs/20-release-2.0.1.rst)
   * - T2
     - The last edge before the release was found by comparing the time
       with the planned release, which a release within the time
       precision of an edge could decide either way.
     - minor
     - Removed with T1. The flood no longer needs to know the last edge.
     - every run at both pairs and five hclk start times
     - passed (runs/20-release-2.0.1.rst)
   * - T3
     - ``test_mode_added_cycles`` was used in run_registers before its
       declaration, which a strict tool rejects.
     - minor
     - Declared with the run settings.
     - the bench builds in the sign-off's simulator
     - passed (runs/20-release-2.0.1.rst)
   * - T4
     - The moved traffic bound of the registers run could be a loosening.
     - note
     - It stands. The bound moves by exactly the cycles that the count and
       the second reset add before the traffic, so the traffic keeps its
       old allowance.
     - the registers run at both pairs
     - closed (documented)
   * - T5
     - The watchdog margin of the longer registers run was not shown.
     - minor
     - Measured: 21,367 of 30,000 cycles on release 1.0's testbench,
       109,135 and 109,166 of 115,000 on the patched one at 8.695 and
       8.138 ns. No watchdog was changed.
     - the registers run at both pairs
     - passed (runs/20-release-2.0.1.rst)
   * - T6
     - The check accepted a first chip of either carrier in every run, so
       a carrier 1 chip outside test_mode would pass unnoticed.
     - minor
     - The testbench stops if the first chip counted is not of the carrier
       offered (carrier 0 outside test_mode). The printed line of the
       other reset runs now names the carrier, with the same figures.
     - the eq_reset, both_resets and reset_sweep runs at both pairs
     - passed (runs/20-release-2.0.1.rst)
   * - T7
     - The carrier 1 count checks neither the data of the chip taken at
       the first edge nor the count of carrier 0. The 16-cycle wait before
       each STATUS read is a margin, not a figure of the interface.
     - note
     - Stands. The carrier 0 chip opens the traffic's block, whose output
       is compared, and the comment gives the basis of the wait (BUSY rises
       a few cycles after the 192nd chip and stays high for about 2,800).
     - the registers run's traffic
     - closed (documented)
   * - T8
     - The default hclk start of 3.1 ns stood twice, the start line said
       "toggles" for the first rising edge, and a start that puts every
       hclk edge on an eq_clk edge (4.069 ns at the 2:1 pair) gives the
       synchronizers races of zero delay. The plan still described the
       derived hclk.
     - minor
     - The line prints only when ``+hclk_start_ns`` is given, and names
       the first rising edge. The integration notes warn against aligned
       edges, and the plan's Testbench section is rewritten.
     - reading
     - closed (documented)
   * - P1
     - The plan said the two measures were judged on different bases and
       did not add up. They add up exactly to the first layout with both
       (40.22 - 2.12 - 4.49 = 33.61 mW), and the step to the final layout
       (+0.47 mW at global route) was not accounted for.
     - minor
     - The plan gives the reconciliation, the cost of the slew margin and
       the shared block start gate, and the offset of the estimate on
       release 1.0.
     - the estimates at global route and the sign-off runs
     - closed (runs/23-lp-gates.rst, runs/24-release-3.0.rst)
   * - P2
     - The judged layouts had one block start gate for each carrier, 20
       gates, where the plan said 19.
     - note
     - The plan says 20 in the judged layouts and 19 in the final one.
     - reading
     - closed (documented)
   * - P3
     - The savings are counted from release 1.0's estimate at global
       route, which lies 0.36 mW above its sign-off figure, so they
       overstate the sign-off saving by about 0.3 mW.
     - note
     - The plan states the base and the offset. Release 1.1 is an ECO on
       release 1.0's routed database and has no global route of its own.
       The sign-off figures (39.92 to 34.10 mW) are the ones that count.
     - the sign-off runs of releases 1.1 and 3.0
     - closed (documented)
   * - P4
     - The plan said each SRAM wrapper drives A_REN with the read request,
       while the rejected measure said the lane banks hold A_REN high when
       idle. The wrapper drives A_REN with the complement of the write.
     - minor
     - The Memories section now says so. The activity of the workload
       gives A_REN high in 72.6% of a lane bank's cycles, the 45.5% idle
       ones included, and the measure row is worded from that.
     - the workload's activity of the release 1.1 run
     - closed (documented)
   * - P5
     - The group table's rows add up to 0.010 mW more than its totals.
     - note
     - Leakage is a part of each group, and the table now says so.
     - reading
     - closed (documented)
   * - P6
     - The enable slacks were given only at synthesis, with ideal clocks.
       Each gate's clock arrives early by its own tree.
     - note
     - The plan gives the least setup and hold slack of the new gates'
       enables on the final layout with its parasitics and the 5% derate:
       3.167 ns at the slow corner (``u_input_clock_gate``, from
       chip_in_valid) and 0.348 ns at the fast corner
       (``u_ring1_port.u_read_data_clock_gate``). The sign-off's slack
       check times them too.
     - the final layout, slow and fast corners; sign-off slack
     - passed (runs/24-release-3.0.rst)
   * - P7
     - The reason for the shared block start gate contradicted the patch,
       which writes the pointer arrays on two clocks too.
     - minor
     - The plan states the condition: the block starts have no reset, so
       the RTL comparison maps them as a memory, which it cannot map on two
       clocks. The pointers have a reset and are mapped as registers. The
       sign-off's rtl check passes on the release's RTL.
     - sign-off rtl
     - passed (runs/24-release-3.0.rst)
   * - P8
     - The rules were stated too strictly: the chip counts have a
       synchronous clear under their gate, and several registers load on a
       narrower condition than their gate's enable.
     - note
     - The plan says that each gate's enable covers every load condition
       of its registers, that narrower conditions stay inside the blocks,
       and that a synchronous clear acts only inside the enable. The
       equivalence checker proves the RTL equal to release 1.1's.
     - make lp-rtl-equivalence-probe
     - passed (runs/24-release-3.0.rst)
   * - P9
     - The Register fanout section gave ``input_valid_q`` as a 64-bit
       multiplexer enable, which in release 3.0 enables a clock gate.
     - note
     - The example says so.
     - reading
     - closed (documented)
   * - V1
     - The interface said a forward pass saturates only with chips near full
       scale in both parts. A rounded tone of amplitude 2,048 on bin 1,
       whose chip (2,047, 0) has one part at full scale, saturates a sum of
       F7, and so do 201 of 4,096 tone patterns of that amplitude.
     - moderate
     - The interface and the specification say that a forward pass can
       saturate once a chip's modulus exceeds 2,046, and give the tone as
       the example.
     - the model test test_forward_pass_clips_a_tone_just_above_the_bound,
       and the inverse_halving phase of the bench, whose corner chips
       saturate F7 and set no flag
     - passed (release 3.1 bench)
   * - V2
     - The forward bound's figures (16.0005 M + 25, 32,761) did not follow
       from the argument, which gives 16.0019 M + 21.2.
     - minor
     - The specification gives the recurrence by pass, 16.0019 M + 21.2,
       32,761 at 2,046 and 32,777 at 2,047, and the margin of 6 LSB.
     - reading, and the model test of a constant chip of 2,046
     - closed (documented)
   * - V3
     - The plan said the ECO rebuilds the two 33-bit sums of each lane,
       while the RTL reads the lane's own scaled differences, and gave no
       power or stage figure for the copies.
     - moderate
     - The plan says that the RTL reads the lane's nets and that the ECO
       copies the cone of the patched netlist, which builds the sums again
       from the product registers. The sign-off gives their power, and the
       stage table their stage use.
     - the equivalence proof of the final netlist, and the sign-off's power
       and the stage table on the ECO layout
     - passed (runs/25-lp-eco-layout.rst: the lanes draw 0.43 mW more,
       34.58 mW in all, and stage S is 91.2%)
   * - V4
     - The pulse register ``inverse_saturation_q`` is a new endpoint fed
       from both lanes that the stage table did not report.
     - moderate
     - The stage table reports, where they exist, the path from the lanes'
       product registers to the pulse register and the path from the pulse
       register to the sticky bits. The sign-off's slack check times both
       at every corner.
     - the stage table of the ECO layout
     - passed (runs/25-lp-eco-layout.rst: 91.2% from the lanes, 19.0% to
       the sticky bits)
   * - V5
     - The plan said nothing of scan or crossings for the six new
       registers.
     - moderate
     - The new registers are scan flip-flops in the chains of their clocks,
       and the chains stay balanced. ``cross_clear_q[5:4]`` is held by the
       constraints' maximum delay between the clocks, which names the
       clocks and no register, and by the sign-off's qualified crossing of
       ``u_ahb_regs.cross_clear_q``.
     - the sign-off's crossings and slack checks, and the project's scan
       check on the ECO layout
     - passed (runs/25-lp-eco-layout.rst: chains of 538 or 539 and 56)
   * - V6
     - The Saturation report section still said the inverse passes are not
       watched, and the new section called stage C's results those of the
       ``m_`` stage.
     - minor
     - Both sentences are corrected.
     - reading
     - closed (documented)
   * - V7
     - The ID's major and minor release fields decode releases 1.0 to 3.0
       as 0.1.
     - minor
     - The interface says the fields hold the release from 3.1 on, and
       earlier parts read 8'h01 there.
     - reading
     - closed (documented)
   * - V8
     - The plan called the pass carrier the ring carrier, although the
       lanes now rely on it through I1 to I8.
     - minor
     - The plan says the carrier is the block's for all 17 passes.
     - the inverse_sum, inverse_halving and inverse_late phases, which read
       each block's flags as soon as BLOCKS counts it; a copy of the RTL
       that sets the other carrier's bit fails them
     - passed (release 3.1 bench)
   * - V9
     - Pass I8 can never saturate, since it uses only twiddle 0 and halves.
     - note
     - The plan says so. The check is the same logic in every inverse pass,
       so nothing of it serves I8 alone.
     - the model (inverse_clipped_passes never lists pass 8)
     - closed (documented)
   * - V10
     - The promise that a STATUS read after a BLOCKS read counting the
       block shows its flag rested on the sequencer's timing of the block
       report, which the interface did not give.
     - note
     - The interface gives the reason: the last pulse comes from I7, more
       than 100 cycles before BLOCKS counts the block.
     - the bench reads BLOCKS until it counts each block of the new phases,
       then STATUS
     - passed (release 3.1 bench)
   * - V11
     - The rule for trusting a flag after a clear did not say from which
       BLOCKS read to count the two blocks.
     - minor
     - Both flag sections and the integration notes give one routine:
       wait for one more block of the carrier after the rescale, write 1
       to the flag, read BLOCKS once the write has completed, and count
       the two blocks from that read.
     - reading
     - closed (documented)
   * - V12
     - The model computes both forward transforms again for the inverse
       flags of each block.
     - note
     - Stands. It costs the model's run time only.
     - the model tests
     - closed (not fixed)
   * - K1
     - Density was counted over area that holds no cells. Of the
       1,231,640 um2 outside the macros, about 275,900 um2 holds no cells
       (the spine between the macro rows, the back gap, the halos and the
       spine mouths), so 570,000 um2 of cells fill the rest to about 60% at
       the start, not 46%, and release 1.0 was 34%, not 29%.
     - moderate
     - The plan counts only the area where cells can go. The floorplan
       check prints the density of each channel on that basis and holds
       each to at most 70%.
     - the density of each channel at the trial placement, in the run
       records
     - passed (floorplan check: channel A 68.9% at placement, runs/29-compact-layout.rst)
   * - K2
     - Channel A's height left out its halos, port bands and mouths. At
       380 um the lanes and the weight unit fill it to about 72% at the
       start and 76% after repair, and the plan's 20,000 cells were
       25,900.
     - serious
     - Channel A of about 415 um, channel B of about 91 um and a south
       strip of about 20 um, with the AHB slave and the weight holding
       register in channel B and the spine's south end, and a trial
       placement and global route before the outline is frozen that ends
       with no overflow at the spine mouths.
     - the trial route, with its congestion map and overflow by region
     - passed (trial 7, no overflow, runs/28-compact-trial-route.rst)
   * - K3
     - A spare scan flip-flop with its clock tied is on no chain, or fails
       the shift if stitched, and an ECO that later joins its clock to a
       leaf finds the leaves at the kit's fanout limit of 8.
     - moderate
     - Each spare flip-flop is clocked from an eq_clk leaf that had at
       most seven other loads, has D tied low and RESET_B tied high, and
       is stitched into the nearest eq_clk chain.
     - the scan shift simulation through every chain with the spares, the
       spare list with each leaf's load count, and the clock report
     - passed (scan check through 8 chains with the 60 spare flip-flops, spare list, clock report, runs/29-compact-layout.rst)
   * - K4
     - The build's utilization departed from the requirements' 53% without
       saying so, and the outline check stops a netlist outside 53 +-1%.
     - minor
     - The specification states that 70% replaces 53% for fde_compact
       alone, and the build's outline check holds it to 70 +-1% at the
       start and to a placed cap from the trial route.
     - the compact build's outline check, seen to fail on release 1.0's
       53% outline (make compact-outline-probe)
     - passed (make compact-outline-probe, in CI)
   * - K5
     - Islands at the centroid of a register grid cannot reach 150 um and
       stay within 1 to 2% of the cells: a grid of 106 um needs 95 to 112
       islands (4.5 to 5.2%), and 2% allows 42 islands, one per 151 um
       square. The section stated neither pitch nor count, and the spare
       list did not check the distance.
     - moderate
     - The section describes the placement as built: islands added at the
       register farthest from every island, then moved towards their
       farthest registers, until every register is within 140 um, after
       the register copies exist. It gives the count (30 islands, 480
       cells, 1.3%) and the distance measure (straight line).
     - the spare list, which stops on a register over 150 um from every
       island and on a share outside 1 to 2%
     - passed (spare list: 135.5 um at most, 1.18%, runs/29-compact-layout.rst)
   * - K6
     - The 72% placed cap and the 70% channel cap leave less room than
       release 1.0's growth after repair (53 to 56%, 4 points in this
       core), and the section did not say at which step they apply.
     - moderate
     - Both caps apply at placement, after repair and legalization and
       before the clock tree. The run records give the utilization and
       the channel densities at placement and of the final layout.
     - the outline and floorplan checks on the placed layout, and the
       final layout's figures in the run records
     - passed (71.05% and 68.9% at placement; 72.67% and 72.0% final, reported in runs/29-compact-layout.rst)
   * - K7
     - The side columns (46 um) are narrower than the TopMetal1 pitch
       (50.4 um), and the rails of their rows beside the macro rows reach
       the grid only inside the column. A column that misses a strap of a
       net leaves its cells unpowered.
     - moderate
     - The grid keeps its pitch and offset, which put one strap of each
       net over each column's rows (VSS at 19.6 and VDD at 44.8 um west,
       VSS at 1,834.0 and VDD at 1,859.2 um east), and the section says
       so.
     - the sign-off's grid and IR checks with cells in both columns
     - passed (sign-off grid and ir, record run)
   * - K8
     - hresetn had no place in the section's pin table.
     - moderate
     - The table lists each edge's pins in order, hresetn beside hclk at
       the east end of the south edge.
     - the sign-off's frozen pin_order against release 3.1's final DEF
     - passed (frozen pin_order, 0 changes)
   * - K9
     - A spare flip-flop on the free eq_clk with RESET_B tied high cannot
       become a register that needs a reset, hclk or a gated clock: none
       of release 3.1's six new registers could be made by moving only D
       and Q.
     - moderate
     - The section says that an ECO may also move RESET_B to a reset net
       with a free load, and that a register on hclk or behind a clock
       gate still needs a new cell. hclk spares are not added.
     - listed as a weakness of the build in the README
     - stands (listed weakness in the README)
   * - K10
     - The spare flip-flops' clock cost is about 4.5 uW, not 3 uW, and an
       island far from a free leaf may need a leaf of its own.
     - moderate
     - The section gives 4.5 uW a flip-flop, about 0.27 mW for 60, and the
       islands are bounded at 1.9% of the cells.
     - the sign-off's power on the workload against 35.9 mW, beside
       release 3.1's
     - passed (34.601 mW, spare cells 0.299 mW, runs/29-compact-layout.rst)
   * - K11
     - The section's south-edge list was not in edge order, so it did not
       show that release 3.1's order was kept.
     - minor
     - The table gives each edge's pins in order, west to east on the
       south edge.
     - the sign-off's frozen pin_order against release 3.1's final DEF
     - passed (frozen pin_order, 0 changes)
   * - K12
     - 73.6 um of the AHB pins' 120 um span lies under ring 1, so their
       nets do run under ring 1 in the 17 um strip.
     - minor
     - The text says so, and bounds the run along the strip at 74 um.
     - the global route's overflow in the south strip
     - passed (no overflow in trial 7 or the final route)
   * - K13
     - A spare list that stops on "a used output" stops on every stitched
       spare flip-flop, whose Q drives the next scan input.
     - minor
     - A spare flip-flop's Q may reach a scan input or scan output, and
       nothing else.
     - the spare list on the final layout, and its probe
     - passed (spare list and its probe, runs/29-compact-layout.rst)
   * - K14
     - Release 1.0's trunk was 1.9 mm in the Floorplan section and
       1,790 um in the compact build's.
     - note
     - The Floorplan section gives about 1.8 mm.
     - reading
     - closed (documented)
   * - K15
     - The holding register is part of the weight unit and seemed counted
       both in channel A's 380,400 um2 and in the spine's south end.
     - note
     - The guide of the weight unit leaves the holding register out, and
       the section says that the 380,400 um2 are the lanes and the weight
       unit less that register.
     - the guide report of the floorplan step
     - closed (documented)
   * - K16
     - The section gave 34,138 cells where release 3.1's ECO gave 34,146,
       and the RTL freeze section named only the 2,951,085 um2 outline.
     - note
     - 34,138 standard cells and 8 macros (34,146 instances). The freeze
       section names the compact build's own outline.
     - reading
     - closed (documented)
   * - M1
     - A forward saturation sets bit 8, and firmware then polls BUSY with a
       byte read of 0x004. The eq_clk side acts on it as a whole STATUS
       read, so bit 8 is cleared while the byte load drops it, and a later
       word read returns 0.
     - serious
     - Any STATUS read, of any size, returns and clears bits 9:8. Firmware
       reads STATUS as a word in one routine that keeps a software copy;
       the interface and the integration notes say so, debugger reads
       included.
     - bench: byte reads of 0x004 to 0x007 and halfword reads of 0x004 and
       0x006 after a saturation, each followed by a word read (run eq_reset)
     - passed (bench, runs/34-release-4.1.rst)
   * - M2
     - hresetn is asserted after the eq_clk synchronizer has taken a STATUS
       read's request and before the acknowledge. The eq_clk side acts on
       it and clears bits 9:8, and the AHB side returns nothing.
     - serious
     - The clear rule, the Resets table and Where requests meet say that a
       read cut short by hresetn may clear bits 9:8 without returning them,
       and that which outcome occurs is free.
     - bench: hresetn in each of the 7 cycles of a STATUS read with both
       bits set, only "both kept" or "both cleared" accepted and both seen
       (run reset_sweep)
     - passed (5 cleared, 2 kept; runs/34-release-4.1.rst)
   * - M3
     - The stage table finds stage S by the name of release 3.1's pulse
       register, so forward pulse registers in spare flip-flops would get
       no row and no 55 to 92% bar.
     - serious
     - Stage S takes the forward pulse registers from the rewritten spare
       list, one row for each lane's island, and each lane has its own
       pulse pair. The OR of the lanes is formed in the flags stage.
     - the stage table's S rows on the final layout
     - passed (73.5% and 78.3%; runs/33-eco-layout.rst)
   * - M4
     - The new registers sit in spare flip-flops, and the sign-off's RTL
       comparison pairs registers by name; its random runs never saturate
       a forward pass.
     - serious
     - Spare names are kept only if the comparison pairs them; else the
       flip-flops are renamed and listed under [frozen] except. The proof
       and its probes cover the new registers.
     - an early run of the RTL comparison and the frozen check; the
       equivalence proof with a probe on each of the six flip-flops
     - passed (the comparison proved them under their spare names, none
       among the points on random runs; six probes found different;
       runs/32-eco-attempts.rst)
   * - M5
     - No antenna diode can be added in a metal-only change.
     - note
     - Each new net passes the antenna rules by its layers and spare
       buffers.
     - the sign-off's antenna check
     - passed (0 nets; runs/33-eco-layout.rst)
   * - M6
     - A sticky flag reset from a synchronizer stage would be reset in the
       middle of a scan shift.
     - note
     - All six flip-flops take the eq_clk reset after the test_mode bypass:
       the flags the STATUS registers' own net, the pulse registers the
       branch of the same tree nearest their island.
     - the scan shift and the four-state reset simulations on the ECO
       layout
     - passed (runs/34-release-4.1.rst)
   * - M7
     - Only two islands lie near the spine's south end, and a clip net that
       the netlist gates by the inverse pass would need about six XOR2 a
       lane to rebuild.
     - note
     - The feasibility study counts nets and spares first, and taps the
       check before its inverse-pass gate.
     - the feasibility study in the specification
     - closed (both lanes have the ungated clip; runs/31-eco-feasibility.rst)
   * - F1
     - Several distances in the feasibility table were wrong, and the
       lanes' islands read nets 286 to 493 um away, past the plan's
       150 um, without saying so.
     - minor
     - The table gives the measured distance of every read net, and the
       text says which exceed 150 um and why they cost no stage.
     - the ECO's change list and the slack of the changed paths
     - closed (setup at least 1.634 ns on the new paths)
   * - F2
     - The new tap loads lane 0's clip net, so release 3.1's inverse pulse
       path loses slack (stage S of the lanes from 80.9% to 85.1%).
     - note
     - The specification gives the row before and after.
     - the stage table beside release 4.0's
     - passed (85.1%, within 92%)
   * - F3
     - The plan did not name the changed masks, and Metal1 was not frozen
       although no new wire uses it. The router also rerouted
       ``u_ahb_regs._061_``, which the ECO did not touch.
     - minor
     - The masks are named from a comparison of the two GDS files by
       drawing layer. Metal1's mask is unchanged, but the database holds
       47 new Via1 landings on Metal1, which the sign-off's frozen check
       counts, so [frozen] lists the layers above Metal5 alone.
     - the mask comparison and a frozen run with Metal1 listed
     - closed (8 masks change; frozen fails on Metal1 with the 47 vias;
       runs/32-eco-attempts.rst)
   * - F4
     - The [frozen] reason said 38 spare cells where the map uses 32.
     - minor
     - The reason says 32.
     - reading
     - closed
   * - F5
     - The interface gives the hresetn rule in three places with different
       force.
     - minor
     - The three statements now agree (the outcome is free, and a read
       taken by the eq_clk side clears the bits); they stay in the flags
       section, the Resets section and Where requests meet.
     - reading
     - closed (left in three places)
   * - F6
     - "A STATUS read in between" reads as a read between BLOCKS and
       STATUS, where any read since the saturation clears the flag.
     - minor
     - "Unless a STATUS read since the saturation has already returned it."
     - reading
     - closed
   * - F7
     - The ECO's outputs were older than its scripts, and the used spare
       list had unquoted functions.
     - note
     - The ECO was rebuilt from the committed scripts; the final DEF is
       byte-equal to the earlier one.
     - the rebuild
     - closed
   * - F8
     - The figure of registers proved named no run, and the probes on the
       new registers had not run.
     - minor
     - The run records name the run, and the probes ran.
     - the early run and ``make compact-eco-equivalence``
     - closed (runs/32-eco-attempts.rst)
   * - F9
     - With eq_clk stopped, an access to an eq_clk register never
       completes, and what the crossing does after hresetn then frees the
       bus depends on the accesses made before eq_clk runs again.
     - note
     - The interface says that an access to an eq_clk register needs
       eq_clk running to complete and that eq_clk must run while hresetn
       is asserted. The requirements ask for no recovery from a stopped
       eq_clk.
     - reading (no simulation with eq_clk stopped)
     - closed (documented)
   * - D1
     - Two 784.48 um macro columns and a 200 um spine leave side columns
       of about 23 um. Each holds one strap of the TopMetal1 grid (50.4 um
       pitch, VSS and VDD 25.2 um apart), so rows in it join one supply
       net only, which fails the grid check and LVS, and the AHB nets that
       rose through release 4.0's east column have no room.
     - serious
     - Every side column that holds rows holds a VSS and a VDD strap, or
       holds no rows and no pin buffers. Beside the 1024x64 row the
       columns are 46.08 and 46.40 um with a strap pair each; the west
       lane banks leave a 4.8 um strip without rows, and the east column
       runs beside the east lane banks.
     - the floorplan check's column grid rows; the trial routes
     - closed (runs/37)
   * - D2
     - Carrier 0's weighting pass starts and firmware loads carrier 1's
       256 weights from then. With one weight memory read in every cycle
       of the pass, the port takes one weight and holds ready low to the
       pass's end, so the table takes about 1,280 cycles instead of 512.
     - serious as raised; the requirement holds
     - One weight memory is kept. The interface and the integration notes
       state the change from release 4.1: ready low through either
       carrier's pass, one weight in three cycles, a table of 512 in at
       least 1,536 cycles, about 786 weights a block period.
     - bench: ready low through both carriers' passes, the other
       carrier's weight written after the pass, the W start swept across
       a two-word write, every table loaded in 1,536 cycles (runs
       weight_race and all twelve)
     - closed (bench cases)
   * - D3
     - Stage R of the 1024x64 macros with the 5% derate comes to about 8.2
       to 8.3 ns, over the stage bar of 8.000 ns.
     - note
     - The capture registers stand at the output pins, and the macros'
       clock pins lead them from a leaf buffer of their own. The lead is
       aimed at 0.22 to 0.28 ns and held to 0.20 to 0.35 ns.
     - the timing study at placement; the stage table's R rows; the clock
       report with the macro pins counted
     - closed (7.833 and 7.806 ns with leads of 0.297 and 0.291 ns;
       runs/36, runs/38)
   * - D4
     - The interface lacked the figures that change: F1 stalls, catch-up
       after a stall, contended latency, the Resets table's count of
       memories, a weight left half written by eq_rst_n.
     - note
     - The interface gives them, with the latencies as the testbench
       measures them.
     - the bench's FIGURE lines; the bench case of eq_rst_n between the
       two writes of a weight
     - closed (2,833, 2,844 and 5,680 cycles)
   * - D5
     - The spare list's check stops on a spare flip-flop not clocked by
       the free eq_clk, so hclk spares would stop the flow.
     - note
     - The spare list and its checks admit hclk spares on the hclk chain.
     - the hclk spare check and its probe on a hclk spare clocked from an
       eq_clk leaf
     - closed (6 hclk spares in 3 islands; runs/38)
   * - D6
     - The rings' and weight rows' read enables and clock gates cannot stay
       as release 4.1's.
     - note
     - The patch lists every gate that it changes.
     - the patch's header; the power table's gate rows
     - closed
   * - D7
     - The 1024x64 macro costs about 0.9 mW more in all, which would leave
       about 0.4 mW under the goal of 35.9 mW.
     - note
     - The power table is estimated at placement before the outline is
       frozen.
     - the power estimate at placement
     - closed (about 34.7 mW, memories 0.516 mW more; runs/36)
   * - D8
     - A spine narrower than about 180 um no longer holds the weight input
       pins under it, which could bring back release 1.0's overflow along
       the south strip.
     - note
     - The trial route judges the spine with the pins and the holding
       register at its foot.
     - the trial routes
     - closed (no overflow at a foot of 145.28 um; runs/37)
   * - N1
     - A weight of the pass's own carrier taken in the cycle before the
       pass's first read is held through the pass and not used by it. The
       text said a pass never started while such a weight was held and
       that a weight accepted before the pass was used by it. A scoreboard
       written from the interface would flag that cycle.
     - moderate
     - The interface (Weight input, rule 4, Where requests meet), the
       plan and the integration notes state the boundary cycle and how to
       tell it at the port. The RTL is unchanged.
     - bench: own-carrier weights of a new value offered so that one is
       taken in the cycle before the first read, the output checked
       against the stated rule (run weight_race)
     - closed (bench phase in run weight_race: own-carrier weights
       taken at 1,235 to 1,237 cycles, checked in the output of the block
       and the next; runs/39)
   * - N2
     - The pass length that the ready rule depends on was given as "512
       cycles and a few more", and the 790 weights a block period used
       512 where the port is closed for 517.
     - moderate
     - The interface gives the pass as exactly 517 cycles from its first
       read (512 reads and 5 of drain), ready at its last cycle + 3 (+2
       with row 0 written before it), the start up to 2 cycles late
       behind a weight of its own carrier, and 786 weights a block period.
     - bench: the pass length held to exactly 517 cycles and each release
       to its exact cycle, for both carriers (run weight_race)
     - closed (bench: every pass exactly 517 cycles, releases at their
       exact cycles on both carriers; runs/39)
   * - N3
     - The stage R estimate did not reproduce release 4.0's measured
       7.201 ns, named an enable path that the capture register does not
       have, held only for small clock slew and A_DOUT load, and left out
       the derate on the unshared clock path.
     - minor
     - The plan names the 0.19 ns term (wire and clock gate arrival),
       states the slew and load bounds and the clock-path derate, gives
       the estimate from release 4.0's stage R, and takes the lead from
       the measured stage R.
     - the timing study's stage R rows; the clock report's register skew
     - closed (documented; 8.033 and 8.007 ns at placement, runs/36; the
       slew and load were not reported)
   * - N4
     - The outline was sized from release 4.0's 542,700 um2 of scan cells,
       not from the derivative's netlist, and "165 um at 69%" should have
       been about 168 um.
     - minor
     - The outline is computed from the derivative's scan netlist
       (526,746 um2) and frozen after the trial routes. The 69% figure is
       gone.
     - the outline check at 70 +-1% and its probe on release 4.0's
       outline
     - closed (documented; 69.90%, runs/37)
   * - N5
     - Latency was given as 2,843, 2,844, 5,670, 5,677 and 5,680 in
       different places, the plan said "three changes" and listed four,
       and the integration notes kept release 1.0's size.
     - minor
     - One figure each, as the testbench measures it (2,844 and 5,680,
       BLOCK_CYCLES + 11), naming the run; "four changes"; the outline
       sentence names no size and points to the LEF.
     - reading; the FIGURE lines in ``runs/signoff.csv``
     - closed (documented)
   * - N6
     - Nothing tested the 22 first-pass yields at the burst bound; the
       bench's burst case reached 20. The 480 cycles for 16 chips was a
       line-rate figure.
     - minor
     - The interface and the plan give 21 as the bound (11 chips of each
       carrier in an F1 of 278 cycles, one of the block's own before F1
       starts) and the bench's 20 as measured, and about 420 cycles for 16
       chips at the burst bound.
     - bench: a burst phase with BLOCK_CYCLES checked against 2,815 plus
       the yields and the latency against BLOCK_CYCLES + 11 (run
       full_scale)
     - closed (the bound is 21 yields, 2,836 cycles: the chip that makes
       the block ready falls 2 to 5 cycles before F1; the bench reaches 20,
       exactly 2,835 and 2,846, runs/39; in release 6.0 it reaches 21,
       2,836 and 2,847, with carrier 1 delayed by 5 cycles, runs/43)
   * - N7
     - The weight-pass trials could not see which matrix a pass used: the
       trial bin carried no signal, and a probe with an inverted weight in
       that bin passed with no mismatch.
     - minor
     - The trials use a bin with signal and weights that differ from the
       loaded ones.
     - bench: the trials checked in data; the probe copy must then
       mismatch (run weight_race)
     - closed in release 6.0 but for two trials: the own-carrier trials
       check data (runs/39); the other carrier's weights of blocks 2 and 3,
       aimed at the cycles W-2 to W, carry case writes whose output the
       next block checks, and a probe copy that inverts their data fails
       (runs/43). Carrier 0's block 1 trial and block 7 are not
       data-checked, since the stored case has no suitable write for them
   * - N8
     - With a despreader taking one transfer in 15 cycles a block takes
       2,901 cycles against 2,894 in release 4.1, so blocks fall behind by
       52 cycles a pair instead of 38, which the text did not say.
     - note
     - The integration notes' Cycles item gives both figures.
     - the line_rate_despreader run's FIGURE lines
     - closed (documented)
   * - N9
     - eq_rst_n was tested at one point of a two-word weight write only,
       after row 0 with no pass running.
     - note
     - The port's behaviour in the other cases is already stated: ready
       low in reset, no write after it, and the reload.
     - bench: eq_rst_n at the transfer cycle, at the row 1 write and while
       row 1 waits through the other carrier's pass, each followed by a
       reload and one block of each carrier (run eq_reset)
     - closed (bench: eq_rst_n at the transfer, before the row 0 write, in
       runs both_resets, and while row 1 waits through a pass in run
       eq_reset; runs/39)
   * - B1
     - The collars sit in ``fde_bank_port``, whose capture clock gate is
       enabled by ``read_issued_q`` under the bank port's reset. With the
       bank port held in reset for the whole test the gate never opens,
       so the first read of element 1 at address 0 compares the last
       functional word with 0 and a fault-free macro fails. With the
       collars' own registers held as well no macro is accessed, and a
       stuck-at-0 cell ends with DONE and no fail.
     - serious
     - The collars and each bank port's capture register, read flag and
       capture clock gate are reset by eq_rst_n alone, outside the test's
       hold, so a test read opens the gate and loads the capture register
       as a functional read does.
     - bench: each macro tested alone after functional traffic, with the
       capture register's word checked on the first read of the test; a
       stuck-at fault in each macro found (``tb/fde_mbist_tb.sv``)
     - closed (sign-off bench: each macro alone after traffic in runs
       eq_reset, ahb_reset, both_resets, in_phase and overrun, no fail;
       fault bench: a stuck-at-0 and a stuck-at-1 in each macro found with
       the exact MBIST_FAIL; runs/43)
   * - B2
     - The plan put the test at about 2 mW above the workload. A 1024x64
       macro takes about 101 pJ an operation in the test, 11.7 mW at
       115 MHz against about 1.5 mW in the workload, and the lane banks
       work at one address in four, so a test of all six draws about 40 to
       48 mW, above the workload's 34.37 mW and its goal of 35.9 mW.
     - serious
     - The power table gives the test's power from the activity of the
       bench's test run, with the static IR drop and the worst current
       density scaled from the workload's and marked as estimates. The
       integration notes give the power of each SELECT grouping, so that
       a power-on self-test can test u_ring and u_weight in separate runs.
     - the power table's test row from the test run's activity; the
       integration notes' table by SELECT
     - closed (the test of all six, u_ring, u_weight and the lane banks on
       the final layout from the bench's test runs, runs/42; the premise
       that the test adds the macros' power to the workload's did not
       hold, see Q1)
   * - B3
     - About 260 scan flip-flops, 400 muxes and 400 XOR gates come to
       about 40,000 um2, so release 5.0's frozen outline starts at about
       71.9%, which release 5.0's outline check (70 +-1%) stops. The
       spine's foot stands at 65.6% of its 70% cap with about 2,150 um2
       free, and the controller needs about 4,800 um2.
     - serious
     - The controller is guided into channel B (28.6% in release 5.0),
       between the weight port's band and the AHB slave. For this build
       the outline check holds the start to the first scan netlist's
       figure, 72 +-1%, and keeps the placed cap of 76%.
     - the outline check and its probe on release 5.0's placement; the
       channel density report of the trial placement
     - closed (71.98% from the first scan netlist, 72.0 +-1% held, the
       probe fails on release 5.0's 69.90%; channel B at 46.0%; runs/40)
   * - B4
     - Release 4.1's crossing sends every write with select bit 0 low, so
       with a 3-bit code a write to MBIST_STATUS (0x014) crosses as one to
       MBIST_CTRL (0x010). Firmware that writes 0x3F00 to clear FAIL, as
       the block's other status bits are cleared, starts a test and holds
       the datapath in reset for 178 us.
     - note
     - The hclk side decodes an MBIST_CTRL write from haddr[4:2] == 4 and
       sends SELECT and START across only with that decode. Writes to
       MBIST_STATUS and MBIST_FAIL change nothing.
     - bench: all ones written to 0x014 and 0x018, in and out of a test,
       with no test started and no register changed
     - closed (sign-off bench run registers; fault bench tests
       read_only_writes and writes_during_test; the hand-made copy that
       decodes 0x014 as MBIST_CTRL fails both; runs/43)
   * - B5
     - A broadcast of 16 nets and seven return nets from each of the four
       lane collars make 44 nets up the spine, over release 5.0's about
       290, whose tightest area was already at 99% of what detailed
       routing can fill, in an outline that cannot widen.
     - note
     - Each collar returns its fail flag, and the four lane collars share
       one 6-bit failing-bit bus formed in channel A by priority to the
       lowest macro index. The lane collars take 12 of the broadcast's 15
       nets (valid below address 256, write, address 7:0 and the pattern's
       two bits), so with the four select bits 26 nets climb the spine.
     - the trial global route with its congestion map before the layout
       goes on
     - closed (no overflow at the trial global route and in the layout's
       global route, runs/41; the broadcast leaves the controller's
       registers with the lane range and the pattern formed there, so no
       collar holds logic that synthesis can share, and 26 nets climb the
       spine)
   * - Q1
     - The documents put a test of all six at 40 to 48 mW and u_ring or
       u_weight alone at about 30 mW, from design review B2, which adds
       the macros' test power to the whole workload. The hold stops the
       datapath's gated clocks (no edge of the lanes', weight unit's and
       output stage's clocks in a test), which clock 2,460 of the 3,724
       flip-flops, so a test draws less than the workload.
     - moderate
     - The figures come from the bench's test runs on the final layout,
       and the integration notes' advice follows them.
     - the power table of the test of all six, u_ring, u_weight and the
       lane banks, with the gated clocks' edge counts
     - closed (runs/42)
   * - Q2
     - A START on which the crossing acts while BUSY is 1, also at the
       DONE edge, is ignored, DONE stays set from the earlier test, and
       nothing tells firmware. A routine that starts u_weight's test just
       as u_ring's ends reads u_ring's result as u_weight's.
     - moderate
     - The interface gives the DONE-edge case and tells you to read
       MBIST_STATUS after a START (BUSY 1, DONE 0). The routine waits for
       BUSY 0 before START and checks the read after it.
     - bench: START while BUSY (run registers); a START swept across the
       DONE edge
     - open in part (START while BUSY in run registers; no bench sweep
       across the DONE edge, only the review's probe)
   * - Q3
     - The RTL patch of that moment carried rtl/ alone: the patched tree
       kept release 5.0's bench, which read the ID as wrong and printed
       no FIGURE mbist_cycles.
     - moderate
     - The patch carries the RTL, the model, the sign-off bench, the
       fault-injection bench and the reset bench.
     - the record run's bench and goals, with bench_mbist_cycles
     - closed (runs/43)
   * - Q4
     - Nothing said that a test needs test_mode and scan_en low. With
       test_mode high the hold is bypassed and a weight taken during the
       test is lost without a sign.
     - minor
     - The interface states the rule under Where requests meet.
     - the review's probe with test_mode high; no bench test
     - closed (documents)
   * - Q5
     - The plan's workload figure of about 34.5 to 34.6 mW was below the
       placement estimate (+0.44 mW on release 5.0's footing).
     - minor
     - The specification takes the measured figures.
     - the power table at placement and on the final layout
     - closed (runs/40, runs/43)
   * - Q6
     - A sign-off attempt's RTL comparison read 3 differences on
       u_weight_port.bist_fail_bit_q in its random runs.
     - minor
     - The failing bit loads only with a failing compare, and the capture
       registers keep the loads inside their bank ports on the original
       when placement copies them.
     - the record run's RTL comparison
     - closed (runs/42)
   * - Q7
     - The broadcast was 16 nets in the plan and 14 in the RTL, the spine
       nets 26 and 28, the collars' select registers run on the free
       clock, and the controller's guide held 8,043 um2 against the plan's
       4,800 um2.
     - minor
     - The specification gives the nets and areas as built: 15 broadcast
       nets, 26 up the spine, the select register on the free clock.
     - the documents against the RTL and the placement
     - closed (documents)
