# Outline frozen with the derivative's RTL

# Core width and height in um, from 526,746 um2 of scan cells and 900,614 um2
# of macros at 70% and 1.6:1, frozen after the trial route
SIX_FROZEN_CORE := 1806.72 1130.22
