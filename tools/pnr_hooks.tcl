# Commands and options of laypnr's own, for the layout scripts through PNR_HOOKS

# Estimates foretell the extraction from its rules file
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# A trial that is taken back whole, wires included
proc trial_begin {} {
  begin_trial
}

proc trial_undo {} {
  end_trial -undo
}

# Ahead of detailed routing, laypnr's setup repair sizes all cells together
# for slack and area (RSZ-9969), also on paths that meet. At global routing
# that swapped some 4,300 cells to a lower threshold where ten endpoints
# failed. -few_cells keeps it to steps that change a few cells at a time.
set global_route_setup_options {-few_cells}

# Hold repair that pads only the endpoints under the margin. Left to itself,
# laypnr also pads ends that meet it: 459 buffers for one missed endpoint.
set hold_missed_options {-hold_missed_only}
