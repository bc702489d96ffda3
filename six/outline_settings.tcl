# Outline settings of the six-macro derivative

# Starting utilization of 70%, as for release 4.0: scan netlist cells plus
# macros over the core
set utilization 0.70

# Side columns of release 4.0's width, which holds a strap pair, and its
# strap offset from the core's west edge
set column_width 46.08
set strap_offset 10.0

# South strip, channel B and channel A
# Channel B holds the ports of two macros instead of four, with the input
# writer and the AHB slave, so channel A takes the height that release 4.0's
# back gap and second port band held.
set row_shares {17 94 450}
