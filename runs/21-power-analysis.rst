Release 3.0: where release 1.1's power goes
===========================================

The power goal of release 3.0 is at most 35.9 mW on the workload, a tenth
below release 1.1's 39.92 mW. Before any change, release 1.1's sign-off
power run was split by unit, by group and by clock branch with
``scripts/power_table.py``. It read the run's ``power/instances.tsv`` and
the workload's activity from the whole sign-off run of
``signoff/fde_eco.toml`` on the release 1.1 layout rebuilt by ``make
signoff`` at commit 65c7f1c (byte-equal to the signed-off one, final DEF
7e48cce670a721edd436d06b0556bec6), with the final DEF for the netlist.
The instances add up to the run's 39.916 mW.

.. code-block:: text

   power table: 39.92 mW over 275759 ns of workload
   unit                               cells      mW   regs  flops  logic  macro   edges   loads
   lane 0 banks                          11   6.538   0.00      0   0.00   6.54
   lane 1 banks                          10   6.535   0.00      0   0.00   6.53
   clock tree                           877   6.522   0.00      0   0.00   0.00
   FFT lane 0                          2878   3.168   2.18    521   0.98   0.00   58.2%   34.0%
   lane 0 bank ports                   1075   1.202   0.88    138   0.32   0.00  100.0%   12.6%
   input writer                        1287   0.856   0.81    193   0.05   0.00  100.0%    1.5%
   weight bank ports                    642   0.676   0.61    130   0.06   0.00  100.0%    3.4%
   AHB registers                        664   0.620   0.62    156   0.00   0.00  100.0%    0.0%
   sequencer                            705   0.526   0.41     91   0.11   0.00  100.0%    3.1%
   ring bank ports                      522   0.440   0.41     98   0.03   0.00  100.0%    1.5%

   clock branch                       cells      mW
   eq_clk free                          313   2.500
   eq_clk gated u_lane0                 114   1.593
   eq_clk gated u_lane1                 110   1.536
   eq_clk gated u_weight                226   0.659
   eq_clk gated u_output                106   0.197
   hclk free                              8   0.037

The whole tables stand in the specification (Release 3.0 power). Three
places held most of what could be cut:

* The clock tree's leaves. Of its 866 buffers, 440 were sg13g2_buf_16 leaf
  buffers with at most eight clock pins each, drawing 2.92 mW, 2.4 mW of
  it internal. The tree builder sizes by load from every buffer of the
  library.
* Registers of the free clock that seldom load: the bank ports' read data,
  the input writer, the sequencer's pass control and the AHB counters,
  about 4.6 mW with the clock pins of their flip-flops.
* The SRAMs, 15.6 mW. A lane bank is enabled in 54.5% of the cycles, with
  writes in 27.4% and reads in 27.0%, and the bank ports capture every
  read. No idle access was found, so this figure stays.

The SRAM views price each clock edge by the state of A_MEN, A_WEN and
A_REN (49.6 pJ for a read, 63.4 pJ for a write, 72.6 pJ with both enables
high, nothing with A_MEN low), and the power run takes the three pins as
independent. A lane bank holds A_REN high whenever it does not write, so
the estimate puts a share of both states on cycles where the macro does
nothing. That is a property of the estimate, not of the macro, and it was
left alone (see the specification's list of measures not taken).

Not checked here: whether every word that a bank port captures is used
later, and glitch power, which the sign-off's activity leaves out.
