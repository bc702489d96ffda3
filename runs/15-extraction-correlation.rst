Extraction correlation on the release 1.0 layout
================================================

The sign-off extracts the layout itself, and on the first clean rebuild of
release 1.0 it read one read data net 0.7% above the flow's extraction,
300.9 fF against 298.9 fF at a limit of 300 fF (Release 1.0: clean
rebuild, whole sign-off, record and release runs, section First clean
rebuild, commit 967ac8d). The ECO has repaired capacitance with a 5% margin
since then (``CAP_MARGIN`` in ``flow/eco.tcl``). This record compares the two extractions of the release
1.0 layout net by net, names the cause of the gap and gives the commands
that remove it. Nothing in the flow was changed, and the layout is the
release layout built from commit ff5f703.

Files compared
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - SPEF
     - Made by
     - Corner
   * - ``6_final.spef``
     - the flow's final report, the router's extraction of ``6_final.odb``
     - nominal
   * - ``fde_slow.spef``, ``fde_fast.spef`` (hand-off views)
     - ``flow/views.tcl``, from ``6_final.spef``
     - ``*C_UNIT 1.12 PF`` and ``0.88 PF``
   * - ``typ_1p20V_25C.spef``
     - the sign-off's extraction (OpenROAD) of ``final.def``
     - nominal
   * - ``slow_1p08V_125C.spef``, ``fast_1p32V_m40C.spef``
     - the sign-off, from its typical file
     - ``*C_UNIT 1.12 PF`` and ``0.88 PF``

Both extractions read the same rules (``IHP_rcx_patterns.rules``, one
nominal model) and the same routing, since the sign-off's ``final.def`` is
the flow's ``6_final.def``, which equals ``5_4_eco.def``. The comparison was
made with ``scripts/compare_spef.py``, which reads two SPEF files and gives
the sign-off's figure over the flow's for every net present in both. To
compare two extractions yourself:

.. code-block:: text

   python3 scripts/compare_spef.py FLOW.spef SIGNOFF.spef [--min-cap FF] [--worst N] [--csv FILE]

Extractions were run again on copies of the release databases, on four
threads, in the router on ``6_final.odb`` and in OpenROAD on
``6_final.def``. The router's own extraction with
``define_process_corner -ext_model_index 0 X`` reproduces ``6_final.spef``
(ratio 1.0000 on every net). OpenROAD run as the sign-off runs it
reproduces the sign-off's SPEF line for line, apart from the date in the
header.

Capacitance
-----------

Over the 41,847 nets in both files the sign-off reads 1.8% less wire
capacitance in total, not more, and the spread per net is wide:

.. code-block:: text

   Sums over the common nets      first      second   ratio
     ground capacitance        176611.4    255813.6   1.4485  fF
     coupling capacitance      219108.0    132653.8   0.6054  fF
     total capacitance         395719.4    388467.4   0.9817  fF
     resistance               1683067.4   6985196.5   4.1503  ohm

   Ratio per net, second over first  count     mean   median      p1      p99      min      max
     total capacitance        41847   0.9073   0.9239   0.6867   1.0407   0.4414   1.0895
     total resistance         41847   6.1941   6.4935   1.7179   8.9352   0.4421   9.2988

The ratio follows the size of the net. Small nets read less at the
sign-off, and nets of 50 fF and more read about 0.8% more:

.. list-table::
   :header-rows: 1

   * - Wire capacitance in the flow (fF)
     - Nets
     - Mean
     - Median
     - 1st percentile
     - 99th percentile
     - Max
   * - up to 2
     - 19,215
     - 0.852
     - 0.853
     - 0.662
     - 1.044
     - 1.090
   * - 2 to 5
     - 9,356
     - 0.931
     - 0.933
     - 0.811
     - 1.035
     - 1.072
   * - 5 to 20
     - 9,666
     - 0.960
     - 0.963
     - 0.870
     - 1.027
     - 1.059
   * - 20 to 50
     - 2,000
     - 0.991
     - 0.990
     - 0.910
     - 1.049
     - 1.063
   * - 50 to 100
     - 800
     - 1.009
     - 1.003
     - 0.966
     - 1.056
     - 1.066
   * - 100 to 500
     - 810
     - 1.008
     - 1.008
     - 0.976
     - 1.041
     - 1.059

The cause is that the two are different extraction engines, which apply the
same rules differently to vias and to Metal4. The wire capacitance of each
net was fitted to its wire length per layer and its via count, taken from
``6_final.def`` (R² 0.97 for either extraction):

.. list-table::
   :header-rows: 1

   * - Term
     - Flow
     - Sign-off
   * - Via1, fF per via
     - 0.141
     - 0.049
   * - Via2, fF per via
     - 0.117
     - 0.091
   * - Via3, fF per via
     - 0.302
     - 0.264
   * - Metal2, fF/um
     - 0.1497
     - 0.1497
   * - Metal3, fF/um
     - 0.1748
     - 0.1762
   * - Metal4, fF/um
     - 0.1292
     - 0.1360
   * - Metal5, fF/um
     - 0.1392
     - 0.1373

The flow's extraction charges every via, and Via1 most, with more
capacitance, so short nets with a via at each pin read higher in the flow.
The sign-off charges Metal4 5% more per micron, so long nets on Metal4 read
higher at the sign-off. Among the 1,610 nets of 50 fF and more, those with
over 70% of their wire on Metal4 read 3.4% higher on average, and at most
6.6%. That net, ``net3406``, reads 81.27 fF in the flow and 86.66 fF at
the sign-off, with 385 of its 395 um on Metal4.

Coupling, pin capacitance and corners were ruled out:

- Coupling. The flow keeps 55% of the wire capacitance as coupling and the
  sign-off 34%, since the sign-off grounds every coupling under 0.1 fF.
  The timing of both counts a coupling in full, so the split does not move
  a capacitance check. The six clock trunk nets, routed with the
  ``clock_trunk`` rule, read 11 to 19% lower at the sign-off.
- Pin capacitance. Both files declare ``PIN_CAP NONE``, and the timer adds
  the Liberty pin capacitance to either. Read with the sign-off's slow SPEF,
  the router gives the sign-off's worst pin, ``u_lane0_bank_b.u_macro/A_DOUT[59]``,
  43.3 fF, where the sign-off reports 43.29 fF.
- Corner scaling. Both extract the nominal model and scale only the
  capacitance unit. Each corner file carries the nominal body under
  ``*C_UNIT 1.12 PF`` (slow) or ``*C_UNIT 0.88 PF`` (fast) with
  ``*R_UNIT 1 OHM``, so resistance stays nominal. This holds for the
  hand-off views and for the sign-off's own corner files alike, and the
  ratios at the slow corner equal those above. The sign-off's slow file
  sums to 435.08 pF, its recorded wire capacitance.

The capacitance check sees the load, which is 1.12 times the wire plus the
pins. The ratio of the loads, by how much of its limit a pin uses in the
flow:

.. list-table::
   :header-rows: 1

   * - Load in the flow, share of the limit
     - Pins
     - Mean
     - 99th percentile
     - Max
   * - up to 25%
     - 40,456
     - 0.975
     - 1.023
     - 1.058
   * - 25 to 50%
     - 1,096
     - 1.008
     - 1.051
     - 1.064
   * - 50 to 70%
     - 272
     - 1.007
     - 1.039
     - 1.044
   * - over 70%
     - 23
     - 1.007
     - 1.028
     - 1.028

The 0.7% gap that the first clean rebuild showed is the mean over the
loaded nets. The highest pin in the release layout uses 88.9% of its limit
in the flow and 88.3% at the sign-off.

Resistance
----------

The flow reads a quarter of the sign-off's resistance in total, and the cut
layers account for all of it. The via lines of the platform's
``setRC.tcl`` (``set_layer_rc -via Via1 -resistance 2.0E-3`` and so on, in
kilohms once Liberty is read) set the cut layers' resistance in the
database itself, in the router and in OpenROAD alike. The flow's steps
source that file, so every database of the flow from synthesis on carries
2.0 ohm for Via1 to Via4, 0.4 ohm for TopVia1 and 0.22 ohm for TopVia2, a
tenth of the technology LEF's 20, 4 and 2.2 ohm, and the extraction takes
them from there. The
sign-off never sources ``setRC.tcl``. The fit over all nets gives 1.97 to
2.00 ohm per cut in the flow and 20.0 to 20.1 ohm at the sign-off, with
0.44 ohm/um of wire in both.

The sign-off sets each cut layer's resistance before it extracts. The
router's extraction of ``6_final.odb`` with the same values set first:

.. code-block:: text

   Sums over the common nets      first      second   ratio
     total capacitance         395719.4    388467.4   0.9817  fF
     resistance               6958730.8   6985196.5   1.0038  ohm

   Ratio per net, second over first  count     mean   median      p1      p99      min      max
     total capacitance        41847   0.9073   0.9239   0.6867   1.0407   0.4414   1.0895
     total resistance         41847   1.0045   1.0043   0.9895   1.0195   0.3403   1.3614

This brings the resistance within 2% on 98% of the nets and leaves the
capacitance as it was. A few long Metal2 nets read far less at the
sign-off (``net3339``, 265 um on Metal2, reads 156 ohm in the flow and
53 ohm at the sign-off), and the clock trunk nets up to 36% more. In OpenROAD on the
DEF the cut setting changes nothing, and neither does
``define_process_corner``, because a database read from LEF and DEF
already holds the LEF's values. The setting matters wherever ``setRC.tcl``
has been sourced.

The resistance gap moves timing little on this layout. Timed in the router
with ``6_final.sdc`` at the slow corner, the worst setup slack is
+0.934 ns on the flow's slow SPEF and +0.933 ns on the sign-off's.

Removing the gap
----------------

The router's extraction cannot be brought to the sign-off's figures. At
OpenROAD's defaults (a reach of 10 tracks, a context depth of 5 and a
coupling threshold of 0.1 fF) its figures do not change. A shorter reach
or context depth moves the sums but leaves the 1st percentile near 0.69
and raises the 99th, and a higher threshold only moves coupling into
ground. Its older engines, which the router can select, give the
sign-off's split of ground and coupling (sums within 0.9%) but still
differ per net, with the router's figure up to 1.40 times the sign-off's
at the 99th percentile. OpenROAD, which the sign-off runs, therefore
stands in for the extraction. OpenROAD cannot read the router's databases (schema
revision 0.139 against its 0.129), so it reads the routed DEF, as the
sign-off does. The ECO-stage extraction must run these commands in OpenROAD
(``openroad -no_splash -no_init -threads 4 -exit SCRIPT``, with
``PLATFORM_DIR``, ``RESULTS_DIR`` and ``RCX_RULES`` set as in the flow),
after the router has written the DEF of the layout:

.. code-block:: tcl

   read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
   read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
   read_lef $::env(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
   read_lef $::env(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
   read_def $::env(RESULTS_DIR)/5_4_eco.def
   foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
       [[ord::get_db_tech] findLayer $layer] setResistance $ohms
   }
   define_process_corner -ext_model_index 0 X
   extract_parasitics -ext_model_file $::env(RCX_RULES)
   write_spef $::env(RESULTS_DIR)/5_4_eco.spef

Do not source ``setRC.tcl`` in this session. The cut resistances and the
process corner are set as the sign-off sets them, so that neither a
sourced ``setRC.tcl`` nor a later LEF with other values can split the
two. The SPEF keeps ``*C_UNIT 1 PF``, so ``read_corner_parasitics`` in
``flow/parasitics.tcl`` scales it for the corners as before. The release 1.0 scripts stay as they are: a new
ECO-stage script runs these commands on ``5_route.def`` (written by the
router's ``write_def`` ahead of the ECO) to give the ECO its parasitics,
and on ``5_4_eco.def`` after it.

Run on ``6_final.def``, these commands give the sign-off's SPEF on every
net:

.. code-block:: text

   Ratio per net, second over first  count     mean   median      p1      p99      min      max
     total capacitance        41847   1.0000   1.0000   1.0000   1.0000   1.0000   1.0000
     total resistance         41847   1.0000   1.0000   1.0000   1.0000   1.0000   1.0000

Before and after, the sign-off's extraction over the other, per net:

.. list-table::
   :header-rows: 1

   * - Extraction
     - Capacitance, sum
     - Capacitance, 1st to 99th percentile
     - Resistance, sum
     - Resistance, median
   * - the flow's (``6_final.spef``)
     - 0.982
     - 0.687 to 1.041
     - 4.150
     - 6.494
   * - the router with the sign-off's cut resistances
     - 0.982
     - 0.687 to 1.041
     - 1.004
     - 1.004
   * - OpenROAD on the DEF, as above
     - 1.000
     - 1.000 to 1.000
     - 1.000
     - 1.000

Margin
------

With the ECO reading OpenROAD's extraction, the sign-off reads the same
capacitance as the ECO, and the margin no longer has to cover extraction.

Where the router's extraction stays, the margin must cover the worst ratio
of a net that can come near its limit. The ECO repairs a pin to 95% of its
limit, and the sign-off then reads 0.95 times the ratio, which passes for a
ratio up to 1.053. Every pin of the release layout above half its limit
reads at most 4.4% higher, so the 5% margin held for this layout. The
highest wire ratio on any net of 20 fF or more is 1.066, on a net almost
all on Metal4, and such a net repaired to 95% would read up to 1.3% over
its limit. A margin of 1 - 1/1.066 = 6.2% covers it, so 7% is the margin that
this spread justifies. The ECO's own extraction should also set the cut
resistances as above, to bring its resistance in line.

The script's checks
-------------------

``scripts/compare_spef.py`` fails with exit code 1 and the reason on a file
that it cannot read in full. It was run on bad inputs:

.. code-block:: text

   compare spef: FAIL, truncated.spef:1076816: cannot read the value '3.40141e'
   compare spef: FAIL, truncated_lines.spef: the file ends inside net u_weight_unit.b_row1_hold[34], which has no *END
   compare spef: FAIL, no_cunit.spef:181401: *D_NET ahead of *C_UNIT and *R_UNIT
   compare spef: FAIL, garbled.spef:181414: malformed *RES line
   compare spef: FAIL, header_only.spef: no *D_NET
   compare spef: FAIL, the files have no net in common

It also checks each net's stated total against the sum of its capacitance
lines, and all files above passed that check.

Not checked
-----------

- The commands above were run by hand on a copy of ``6_final.def``. The
  release 1.1 ECO runs them as ``eco/extract.tcl``, on its routed DEF ahead
  of its repair and on its final DEF. The release 1.0 flow keeps its own
  extraction.
- Timing with the sign-off's resistance was compared at the slow corner in
  the router only. Hold at the fast corner and the sign-off's own timing on
  a flow SPEF were not run.
- Why the router's engine charges vias and Metal4 as it does was not
  examined beyond the fit, and the long Metal2 and clock trunk outliers in
  resistance were not traced.
- One layout was compared. The 7% margin rests on the release layout's
  nets alone.
