# Revision D0: settings over flow/settings.tcl, by stage

# C0's floorplan, pins, grid, clock trees, hold margins, take-back and spares
source [file join [file dirname [file normalize [info script]]] .. c0 settings.tcl]

# Clock trees: each memory's clock comes through the gates in its wrapper, and
# the gates, not the memory, are hung on the memory's tap buffer, so that the
# tap and its lead stay C0's and only the gate's delay is added in the branch.
set macro_gate_taps 1

# A gate drives its memory's clock pin, about 25 fF. ICGx1 gives 385 ps of
# slew there at SS and 192 ps of delay; ICGx8DC gives 53 and 44 ps.
set macro_gate_master ICGx8DC_ASAP7_75t_R

# Global routing: cells are sized down where setup slack at SS stays above
# the guard, ahead of threshold recovery. The guard is recovery's 30 ps with
# 20 ps more for the spread of the global routes' estimate against extraction.
set downsize_guard 50.0
