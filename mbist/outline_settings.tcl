# Outline settings of the memory self-test build

source [file dirname [info script]]/../six/outline_settings.tcl

# Starting utilization of the first scan netlist in release 5.0's frozen core
set utilization 0.720
