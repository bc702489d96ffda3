Release 5.0: timing study and power estimate at placement
=========================================================

The derivative's netlist (33,462 standard cells, 526,746 um2 as scan
cells, six macros of 900,614 um2) was placed on the frozen outline
(``make six-place``) and judged before the clock tree. Stage R and stage A
come from the project's stage table on the placed layout, at the slow
corner with the SDC's 5% derate on cells and nets, ideal clocks and the
uncertainty left out (``make six-timing-study``, which runs
``six/timing_study.py`` on the table).

Stage R and the lead
--------------------

.. code-block:: text

   timing study: slow corner, 5% derate, ideal clocks, bar 7.999 ns (92% of 8.695 ns)
     R rings   8.033 ns (92.4%), lead needed 0.034 ns, 7.833 ns (90.1%) with the least lead of 0.20 ns: ok
     R weight  8.007 ns (92.1%), lead needed 0.008 ns, 7.807 ns (89.8%) with the least lead of 0.20 ns: ok
     A sequencer 3.942 ns, 4.292 ns (49.4%) with the largest lead of 0.35 ns
     skew left to the rest of the tree: 0.25 ns (the limit of 0.6 ns less the largest lead)
   timing study: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Placement
     - Final layout (record 38)
   * - Stage R, u_ring, no lead
     - about 8.2 to 8.3 ns
     - 8.033 ns (92.4%)
     - 8.130 ns (7.833 ns plus the lead of 0.297 ns)
   * - Stage R, u_weight, no lead
     - about 8.2 to 8.3 ns
     - 8.007 ns (92.1%)
     - 8.097 ns (7.806 ns plus 0.291 ns)
   * - Lead needed to reach 92%
     - 0.2 to 0.35 ns
     - 0.034 and 0.008 ns
     - 0.131 and 0.098 ns
   * - Lead built
     - 0.2 to 0.35 ns
     -
     - 0.297 and 0.291 ns
   * - Stage A with the lead paid
     - about 5.4 to 5.55 ns
     - 4.292 ns (49.4%) at 0.35 ns
     - 4.785 ns (55.0%) with the lead paid, reported only
   * - Skew left to the rest of the tree
     - 0.6 ns less the lead
     - 0.25 ns
     - 0.268 ns used (registers alone)

Stage R at placement is below the plan's estimate because the capture
registers, with their fanout copies, now stand at the macros' output pins
(``FDE_PIN_CAPTURE``): in the first placement the copies of 36 weight
capture registers stood among their loads in channel A, fed through a
buffer from the macro's pins, and stage R of the weight memory read
8.770 ns (-0.325 ns of slack in the placement report). The routed layout
adds about 0.1 ns to stage R, so the window of 0.20 to 0.35 ns leaves
stage R at 90 to 91% of the period. The lead was kept within the window
rather than at the 0.13 ns that routing needs, so that the rest of the tree
has room to move by a few tens of picoseconds in later layouts without
stage R reaching the bar.

Stage A, which the plan feared would pay the lead from 5.2 ns, takes
3.942 ns at placement: the sequencer sits at the spine's foot between the
two 1024x64 macros, whose address pins face it.

Power estimate
--------------

The workload ran on the placed netlist of each build with placement
parasitics and no clock tree (``make power-estimate``, activity from the
simulator), release 4.0's placement beside release 5.0's, in mW:

.. list-table::
   :header-rows: 1

   * - Unit or group
     - Release 4.0, placed
     - Release 5.0, placed
   * - ring memories
     - 0.981
     - 1.171
   * - weight memories
     - 1.566
     - 1.892
   * - ring and weight bank ports
     - 0.200
     - 0.259
   * - weight unit and multipliers
     - 2.635
     - 2.430
   * - lane banks
     - 13.038
     - 12.840
   * - all macros
     - 15.579
     - 15.901
   * - sequential
     - 9.117
     - 8.988
   * - total
     - 30.915
     - 30.991

The memories add 0.516 mW, about half of the plan's 0.9 mW, and the 177
registers that the derivative drops (the second ring and weight capture
words and the row 1 hold) give back 0.13 mW. Release 4.0's sign-off figure
of 34.601 mW plus the difference of 0.076 mW gives about 34.7 mW for the
derivative, against the goal of 35.9 mW. No measure was needed. The
sign-off figure of the final layout is in record 39.

The placed estimate leaves out the clock tree, which the sign-off counts,
so only the difference between the two placements is read from it. The
workload of release 5.0 ran with the derivative's testbench as it stood
before its final review.
