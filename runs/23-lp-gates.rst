Release 3.0, second attempt: clock gates on the free clock
==========================================================

The second attempt added the RTL patch ``lp/low_power.patch`` to the
clock tree of the first: 19 gates through ``fde_clock_gate`` on the
registers of the free clock that take every edge and seldom load (see the
specification, Release 3.0 power). It was built by ``make lp`` in the
working checkout between commits 7686fc4 and 19aa781, four threads.

Judged at global route
----------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Estimate (mW)
     - Clock tree (mW)
     - eq_clk insertion, skew (ns)
   * - small buffers, leaves resized, no gates (first attempt)
     - 37.88
     - 4.54
     - 2.491, 0.263
   * - with the gates, leaves resized
     - 33.39
     - 3.27
     - 2.547, 0.514
   * - with the gates, leaves as built
     - 33.61
     - 3.79
     - 2.328, 0.340

The gates saved 4.49 mW. With them, the leaves resized after the tree was
balanced spread the clock arrivals: the latest pin was a bank port's read
data register behind its new gate and the earliest an SRAM clock pin, 0.51
ns apart against the 0.6 ns limit. Left as built they cost 0.22 mW and
kept the skew at 0.34 ns, so the resizing was dropped.

First sign-off run
------------------

The whole sign-off run of ``signoff/fde_lp.toml`` met the power goal and
failed three checks besides the record:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 75 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
   FAIL  electrical   17 of 19 items passed, 260 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_lane1_bank_b.u_macro/A_MEN 0.6287 ns (at most 0.5952)
   FAIL  mutants      1 of 2 items passed, 1290 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design has a cell that cannot be modelled, $mem_v2

* The input writer's block starts, ``queue_start[2][2]``, have no reset and
  form one array, which the RTL comparison maps as a memory. With one gate
  for each carrier the array had two write clocks, and the memory mapping
  refused it ("write clock 2 is incompatible with other clocks"). One gate
  for both carriers, enabled by a pop or a new block of either, gives the
  array one write clock again. The equivalence checker then proved the RTL
  equal to release 1.1's in seconds, where the proof with two gates had
  given no answer after 38 minutes.
* A lane bank's A_MEN net read 0.629 ns of slew at the slow corner in the
  sign-off's extraction, against the SRAM pin's limit of 0.595 ns, where
  the flow's extraction had it within the limit. The repairs now aim 10%
  under every slew limit (``SLEW_MARGIN = 10``).
* The mutants check could not try its survivors for differences that no
  output uses while the memory stood. One survivor also held scan_en low at
  a new gate's test enable, which the functional testbench cannot see.

A second run of that layout was stopped, because the patched sources under
``build/lp/src`` were rewritten while it ran.

A single gate for the pointers and counts of both carriers and the ring
write registers, which would leave no array with two write clocks at all,
was also built. Its global route left one gcell edge a track over at the
corner of lane 1's bank b, where the spine opens into channel A, and the
flow stopped there. The per-carrier pointer gates stayed, since the
pointers have a reset and are not mapped as a memory.

.. list-table::
   :header-rows: 1

   * - Figure
     - First attempt
     - Gates, first run
     - Gates, final
   * - power (mW)
     - 37.68
     - 33.66
     - 34.10
   * - estimate at global route (mW)
     - 37.88
     - 33.61
     - 34.08
   * - sign-off verdict
     - FAIL (goal, record)
     - FAIL (rtl, electrical, mutants, record)
     - PASS (record written)

The final layout is recorded in ``24-release-3.0``.
