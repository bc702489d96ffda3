# Outline settings of the compact build

# Starting utilization of 70%, in place of the requirements' 53%, for this
# build alone: scan netlist cells plus macros over the core
set utilization 0.70

# Spine between the macro columns, as release 1.0 showed the buses need
set spine_width 200.0

# South strip, channel B and channel A
# The plan's channel A of about 415 um holds the lanes and the weight unit
# at 65%. The netlist's core is 10 um lower than the plan's, and the rows
# land on the 7.2 um routing grid, so channel B gives up the difference:
# these shares give a strip of 17.10, channel B of 79.20 and channel A of
# 417.60 um.
set row_shares {20 91 415}
