# Outline frozen with the RTL

# Core width and height in um, from 556,700 um2 of scan cells and
# 973,132 um2 of macros at 53% and 1.6:1
FROZEN_CORE := 2149.44 1345.68
