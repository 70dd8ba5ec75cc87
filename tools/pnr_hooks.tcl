# Options of laypnr's own, read by flow/route.tcl through PNR_HOOKS

# Ahead of detailed routing, laypnr's setup repair sizes all cells together
# for slack and area (RSZ-9969), also on paths that meet. At global routing
# that swapped some 4,300 cells to a lower threshold where ten endpoints
# failed. -few_cells keeps it to steps that change a few cells at a time.
set global_route_setup_options {-few_cells}
