Release 6.0: trial placements and routes in release 5.0's outline
=================================================================

The self-test's netlist was laid out in release 5.0's core, with its
macro places, side columns and grid, each trial through the whole flow
(``make mbist``, about 2.5 minutes on 4 threads), and judged on the
placement's guides, the tree's clock lead, the global route's overflow and
the project's checks. The trials that decided something, failed ones too:

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Trial
     - Change
     - Outcome
   * - 1
     - release 5.0's settings, the controller guided into channel B
     - global placement stopped (GPL-0301): the collars filled the bank
       ports' 15.12 um bands to 85 to 94%, and the band of lane 0's bank a
       to 105% with its port buffers
   * - 2
     - bands six rows deep (22.68 um), 57 to 62% full
     - placed, no overflow at the trial global route; the clock tree's
       lead hook found no chain of u_ring within 0.22 to 0.28 ns (0.217
       and 0.286 ns at the nearest), and the pin placer had moved 117 of
       release 5.0's pins within their edges' spans
   * - 3
     - pairs of larger buffers added to the lead's chains
     - routed; u_ring's lead came out at 0.361 ns against the window of
       0.20 to 0.35 ns (clock report FAIL). u_ring's chain, chosen first
       at 0.230 ns, read 0.302 ns once u_weight's chain loaded the tree
       ahead of u_ring's capture registers
   * - 4
     - release 5.0's pins, placed where its final layout has them
       (``mbist/pins.tcl``); u_weight's lead built first and both leads
       measured again with both chains in place
     - the lead hook found no chain of u_weight within 0.22 to 0.28 ns
       (0.211 and 0.304 ns at the nearest): a chain steps the lead by one
       buffer's delay, 0.10 to 0.13 ns
   * - 5
     - the tree aims at 0.20 to 0.29 ns
     - routed: leads of 0.305 and 0.243 ns, frozen outline, pins and pin
       order PASS, routing, LVS, DRC, slack and power PASS; the RTL
       comparison read 3 differences on u_weight_port.bist_fail_bit_q in
       its random runs
   * - 6
     - the capture registers keep the loads inside their bank ports on
       the original when placement copies them
     - the RTL comparison still read 1 difference: the failing bit loaded
       on every collar clock from a capture register that no test read
       had loaded yet, which the random runs start apart from the
       netlist's where its copies stand. The RTL loads the failing bit
       with a failing compare alone
   * - 7
     - the collar and controller clocks run during the eq_clk reset (the
       fault bench failed from random starts)
     - the global route left 2 edges over capacity in the die's 10 um
       margin west of lane 0's bank b. Synthesis had shared the collars'
       lane range and pattern logic among all six collars, so one gate by
       u_ring's band drove the lane banks' collars up that margin
   * - 8
     - the controller forms the lane banks' valid and the pattern bits in
       its broadcast registers, so no collar holds logic ahead of its copy
     - the layout of record 42: no overflow, every check passed

Trial 8's global route:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          152845         45126           29.52%             0 /  0 /  0
   Metal3          271556         83072           30.59%             0 /  0 /  0
   Metal4          320479         84568           26.39%             0 /  0 /  0
   Metal5          596505        117927           19.77%             0 /  0 /  0
   Total          1341385        330693           24.65%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (1339.2, 604.8) (1368.0, 633.6) um: 102% of what detailed routing can fill; 0.0% of the die is above 100%.

The congestion map of its placement from the open global router, with the
routing stage's settings (``make mbist-congestion-map``), is
``runs/fde_mbist_trial_congestion.png``: no overflow on any layer (Metal2
48.97%, Metal3 47.44%), the spine between the lane banks b the hottest
part, as in release 5.0.

Trial 7: shared logic in the collars
------------------------------------

The overflowing edges carried the scan enable tree, the chip input's
buffers and nets such as ``net7560``, driven from (126, 393) um by u_ring's
band into ``u_ring_port``, ``u_lane0_bank_b_port`` (y 593 um) and
``u_lane0_bank_a_port`` (y 979 um). Each collar computed its lane range
(address bits 9:8 zero) and its pattern bits from the broadcast ahead of
its registers, the same function of the same nets in every collar, and
flat synthesis kept one copy. The plan asks that no net runs from channel
B to the north edge within one stage, so the controller now registers the
lane banks' valid and the two pattern bits itself, and each collar
registers the broadcast with nothing ahead of it. The broadcast has 15
nets (valid, valid below address 256, write, address and two pattern
bits), of which the lane collars use 12, so 26 nets climb the spine with
the four select bits, the four fail flags and the shared failing-bit bus.

Release 5.0's pins and the lead
-------------------------------

The pin placer puts each pin within its edge's span by the placed logic,
so the new netlist moved pins that the sign-off's [frozen] pins compare
by shape. ``mbist/freeze_pins.py`` writes ``mbist/pins.tcl`` from release
5.0's final DEF (md5 67b5679a), with a place_pin for each of the 364
signal pins, and the flow places them there (``FDE_PINS_TCL``). Release
5.0's layout rebuilds byte-equal with the hooks that this build added.
