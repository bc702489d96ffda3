# Outline frozen with release 3.1's RTL

# Core width and height in um, from 542,700 um2 of scan cells and
# 973,132 um2 of macros at 70% and 1.6:1
COMPACT_FROZEN_CORE := 1861.44 1164.24
