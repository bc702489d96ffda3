Runs
====

Each row is a run of the flow that decided something. Slack is that of the
functional mode: setup at the slow corner and hold at the fast corner, on
placement estimates up to the clock tree, global routes at global route and
extracted parasitics from the ECO on. Rows marked sign-off give the sign-off
command's slack, which times each corner alone; their area is the sign-off
cell area plus the macros. Area is the area of all cells and
macros as the flow reports it (macros 973,132 um2). The records beside this
table give the paths and the figures behind each change.

.. list-table::
   :header-rows: 1

   * - Record
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 03-cts-gated-trees
     - clock tree, stopped
     - -1.78
     - -1,322
     - +0.10
     - 
     - 
     - 
   * - 05-cts-test-modes (before)
     - clock tree
     - -0.19
     - -29.5
     - +0.10
     - 
     - 
     - 
   * - 05-cts-test-modes (after)
     - clock tree
     - +0.68
     - 0
     - +0.10
     - 
     - 
     - 
   * - 06-cts-inverter-copies
     - clock tree
     - +0.82
     - 0
     - +0.10
     - 
     - 
     - 1,559,798
   * - 07-grt-overflow (first)
     - global route, stopped
     - +1.07
     - 0
     - +0.10
     - 1
     - 
     - 1,568,710
   * - 07-grt-overflow (last)
     - global route
     - +1.07
     - 0
     - +0.04
     - 0
     - 
     - 1,568,710
   * - 08-route-eco-views (routed)
     - detailed route, fill
     - +0.84
     - 0
     - -0.003
     - 0
     - 0
     - 1,568,868
   * - 08-route-eco-views (final)
     - ECO, GDS, views
     - +0.84
     - 0
     - +0.117
     - 0
     - 0
     - 1,570,220
   * - 09-signoff-whole (sign-off)
     - whole sign-off run, 5 checks failed
     - +0.636
     - 0
     - -0.007
     - 0
     - 0
     - 1,571,547
   * - 09-signoff-whole (flow fixed)
     - ECO, GDS; slack, electrical, clocks
     - +0.677
     - 0
     - +0.124
     - 0
     - 0
     - 1,575,271
   * - 10-grt-mouth (first)
     - global route, stopped
     - 
     - 
     - 
     - 1
     - 
     - 
   * - 10-grt-mouth (last)
     - ECO, GDS, views
     - +1.040
     - 0
     - +0.114
     - 0
     - 0
     - 1,580,660
   * - 11-clock-insertion (gate at centre)
     - ECO, GDS; own clock report failed
     - +0.972
     - 0
     - +0.122
     - 0
     - 0
     - 
   * - 11-clock-insertion (gate beside a register)
     - ECO, GDS, views
     - +0.776
     - 0
     - +0.123
     - 0
     - 0
     - 1,583,432
   * - 12-signoff-final (sign-off)
     - whole sign-off run, OPEN on rtl
     - +0.802
     - 0
     - +0.131
     - 0
     - 0
     - 1,583,433
   * - 13-fanout-retimed (every register held)
     - ECO, GDS, views; fanout report and rtl passed
     - +0.934
     - 0
     - +0.122
     - 0
     - 0
     - 1,580,713
   * - 14-release (first clean rebuild, sign-off)
     - whole sign-off run, electrical failed
     - +0.946
     - 0
     - +0.124
     - 0
     - 0
     - 1,580,713
   * - 14-release (release, sign-off)
     - whole sign-off, record and release runs, PASS
     - +0.946
     - 0
     - +0.124
     - 0
     - 0
     - 1,580,735
   * - 16-eco-status-saturation (first ECO, sign-off)
     - release 1.1 ECO, whole sign-off run, clocks and electrical failed
     - +0.946
     - 0
     - +0.125
     - 0
     - 0
     - 
   * - 16-eco-status-saturation (fixed ECO, sign-off)
     - release 1.1 ECO, frozen, electrical, slack and clocks passed
     - +0.946
     - 0
     - +0.125
     - 0
     - 0
     - 
   * - 17-release-1.1 (clean rebuild, sign-off)
     - release 1.1: whole sign-off, record and release runs, PASS
     - +0.946
     - 0
     - +0.125
     - 0
     - 0
     - 1,583,699
   * - 18-grade-first-layout (placement, first try)
     - 122.88 MHz grade, placement; floorplan repair rebuilt the
       synthesized buffers
     - -1.947
     - -95.7
     - -0.227
     - 
     - 
     - 
   * - 18-grade-first-layout (synthesized buffers kept)
     - placement
     - +0.313
     - 0
     - -0.227
     - 
     - 
     - 
   * - 18-grade-first-layout (setup margin 0.7 ns)
     - clock tree and repair
     - +0.509
     - 0
     - +0.100
     - 
     - 
     - 
   * - 18-grade-first-layout (global route)
     - global route, no overflow
     - +0.498
     - 0
     - +0.056
     - 0
     - 
     - 
   * - 18-grade-first-layout (first sign-off run)
     - whole run; frozen pins, bench clock, scan enable slew, power and IR
       failed
     - +0.492
     - 0
     - +0.126
     - 0
     - 0
     - 
   * - 18-grade-first-layout (sign-off extraction, sign-off)
     - whole run; only the testbench's registers run fails
     - +0.554
     - 0
     - +0.142
     - 0
     - 0
     - 1,595,377
   * - 19-release-2.0 (clean rebuild, sign-off)
     - all three releases; 1.0 and 1.1 PASS, 2.0 OPEN on the testbench's
       registers run
     - +0.554
     - 0
     - +0.142
     - 0
     - 0
     - 1,595,377
   * - 20-release-2.0.1 (testbench corrected, clean rebuild, sign-off)
     - all three releases PASS; layouts byte-equal to 19
     - +0.554
     - 0
     - +0.142
     - 0
     - 0
     - 1,595,377
   * - 22-lp-clock-tree (small clock buffers alone, sign-off)
     - whole run; power 37.68 mW over the 35.9 mW goal
     - +1.033
     - 0
     - +0.147
     - 0
     - 0
     - 1,571,334
   * - 23-lp-gates (clock gates, first sign-off run)
     - whole run; power 33.66 mW, rtl, electrical and mutants failed
     - +1.125
     - 0
     - +0.141
     - 0
     - 0
     - 1,559,562
   * - 24-release-3.0 (record run, sign-off)
     - whole run PASS, power 34.10 mW
     - +0.969
     - 0
     - +0.144
     - 0
     - 0
     - 1,562,944
   * - 25-lp-eco-layout (first routed ECO, release 1.1's scripts)
     - routed ECO, repaired; two pulse registers miss
     - -0.807
     -
     -
     -
     - 0
     -
   * - 25-lp-eco-layout (placement by data logic, wire buffers)
     - routed ECO, repaired; new path at 94.4% of the period
     - +0.233
     - 0
     - +0.144
     -
     - 0
     -
   * - 27-release-3.1 (record run, sign-off)
     - whole run PASS, power 34.58 mW
     - +0.511
     - 0
     - +0.144
     - 0
     - 0
     - 1,574,923
   * - 28-compact-trial-route (trial 1, channel B 79.2 um, pins as release 1.0)
     - global route, stopped on overflow
     - +0.933
     -
     -
     - 182
     -
     -
   * - 28-compact-trial-route (trial 2, weight pins over the spine, AHB pins east)
     - global route, stopped on overflow
     - +0.610
     -
     -
     - 225
     -
     -
   * - 28-compact-trial-route (trial 3, channel B 93.6 um)
     - global route, stopped on overflow
     - +0.348
     -
     -
     - 35
     -
     -
   * - 28-compact-trial-route (trials 4 to 6, sequencer and output guides, port buffers)
     - global route, stopped on overflow
     - +0.222 to +0.849
     -
     -
     - 2,440 to 2,554
     -
     -
   * - 28-compact-trial-route (trial 7, guides for global placement only)
     - global route
     - +0.652
     - 0
     - +0.100
     - 0
     -
     -
   * - 29-compact-layout (spare islands)
     - final layout, ECO stage
     - +0.663
     - 0
     - +0.131
     - 0
     - 0
     -
   * - 30-release-4.0 (record run, sign-off)
     - whole run PASS, power 34.60 mW
     - +0.711
     - 0
     - +0.139
     - 0
     - 0
     - 1,574,945
   * - 31-eco-feasibility (spares rewired, before detailed route)
     - global route, netlist proved equal to the RTL
     -
     -
     -
     - 0
     -
     -
   * - 32-eco-attempts (early run, Metal1 in [frozen] layers)
     - final layout; rtl pass, frozen fail on Metal1's 47 Via1 landings
     -
     -
     -
     - 0
     - 0
     -
   * - 33-eco-layout (32 spares rewired, no cell changed)
     - final layout, changed paths at both corners
     - +1.634
     - 0
     - +0.244
     - 0
     - 0
     -
   * - 34-release-4.1 (record run, sign-off)
     - whole run PASS, power 34.61 mW
     - +0.711
     - 0
     - +0.139
     - 0
     - 0
     - 1,574,945
   * - 35-mask-probe (release 4.1's Metal1 comparison on a changed copy)
     - GDS comparison, the added rectangle found
     -
     -
     -
     -
     -
     -
   * - 36-six-timing-study (release 5.0 at placement)
     - placement; stage R 92.4% and 92.1% without the lead
     - +0.143
     - 0
     -
     -
     -
     -
   * - 37-six-trial-routes (trial 2, the plan's columns)
     - global route, stopped
     -
     -
     -
     - 10
     -
     -
   * - 37-six-trial-routes (trials 3 to 5, lane banks moved)
     - global route, stopped
     -
     -
     -
     - 87, 19, 4
     -
     -
   * - 37-six-trial-routes (trial 6, outline frozen)
     - global route
     - +0.524
     - 0
     - +0.100
     - 0
     -
     -
   * - 38-six-layout (clock lead at 0.297 and 0.291 ns)
     - final layout, flow timing after the ECO step
     - +0.613
     - 0
     - +0.131
     - 0
     - 0
     - 1,476,795
   * - 39-release-5.0 (record run, sign-off)
     - whole run PASS, power 34.37 mW
     - +0.612
     - 0
     - +0.127
     - 0
     - 0
     - 1,477,524
   * - 40-mbist-placement-study (release 6.0 at placement)
     - placement; stage R 91.9% and 92.3% without the lead, stage B of the
       weight unit 95.4%
     - -0.036
     - -0.036
     -
     -
     -
     -
   * - 41-mbist-trial-routes (trials 1 to 7)
     - placement stopped (bands full), clock tree stopped (no lead in the
       aim twice), a lead of 0.361 ns, a global route with 2 edges over
     -
     -
     -
     - 2 (trial 7)
     -
     -
   * - 41-mbist-trial-routes (trial 8, the broadcast registered in the
       controller)
     - global route
     - +0.568
     - 0
     - +0.066
     - 0
     -
     -
   * - 42-mbist-layout (clock lead at 0.301 and 0.278 ns)
     - final layout, flow timing after the ECO step
     - -0.012
     - -0.012
     - +0.101
     - 0
     - 0
     - 1,522,498
   * - 43-release-6.0 (record run, sign-off)
     - every check passed, power 34.91 mW
     - +0.088
     - 0
     - +0.143
     - 0
     - 0
     - 1,522,498

Record 21 holds the power analysis of release 1.1, which built no layout,
and record 26 the testbench's survivors, which built none either.

The sign-off timing of the layout of record 08 (slack, electrical and clocks) read
+0.962 ns of setup slack and +0.124 ns of hold slack, with all three groups
passing.
