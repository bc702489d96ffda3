Andkhoy-FDE design review
=========================

The architecture plan was reviewed before any design work by reviewers who
had no part in it and were given only the requirements and the plan. They
worked concrete cases through it step by step, recomputed its budgets, and
reported only faults that they could show with a failing case. Findings R1
to R11 come from that review. A second reading of the plan against the
requirements found S1 to S3. Every fault was fixed in the specification, and no
requirement was eased.

The reviewers also checked the cycle arithmetic, the macro area against the
outline at 53% utilization, the pin counts on each edge, the vertical tracks
through the spine, the clock trunk delay, the ring's margin and the pairing
of two samples a word for every span, and found them sound.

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
     - reset runs of the testbench, which reload the weights after every
       eq_clk reset
     - passed (bench runs eq_reset and both_resets reload the weights)
   * - S3
     - The inverse passes need the conjugate of twiddle 64, whose imaginary
       part is +1.0 and does not fit Q1.15. Negating the stored -32768
       wraps back to -32768, and saturating it departs from the model.
     - moderate
     - The conjugate is applied by the signs of the product terms, so it
       acts as +32768 exactly.
     - directed model test, and the lanes' bit-exact runs
     - passed (model test; lane unit runs)
