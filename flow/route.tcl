# Global routing with timing repair, or detailed routing (ROUTE_STEP)

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
set_thread_count $thread_count
source $::env(FLOW_DIR)/corners.tcl
set route_step $::env(ROUTE_STEP)

switch $route_step {
  global {
    read_db $build_dir/6_cts.odb
  }
  detail {
    read_db $build_dir/7_global_route.odb
  }
  default {
    error "ROUTE_STEP is '$route_step', not global or detail"
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/parasitics.tcl
use_extraction_rules $platform_dir/rcx_patterns.rules
source $::env(FLOW_DIR)/routing.tcl

# Estimates on the global routes take the values measured on a routed,
# extracted layout. Set after the rules, they replace the forecast from the
# rules, which read the worst setup slack 73 ps under the extraction. After
# detailed routing only the nets that repair changes are estimated, and the
# measured values, 10% low in capacitance for the long nets they were scaled
# down for, left slew repair short there (a buffer's far loads at 369 ps
# against 320 after three rounds), so those nets keep the forecast.
if {$route_step eq "global"} {
  source $global_route_wire_rc
}

# Global routing: capacity kept back on the crowded lower layers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_signal_layer 0.15
set hold_margin $global_route_hold_margin

if {$route_step eq "global"} {
  global_route -congestion_iterations 100 -congestion_report_file $build_dir/7_global_route.congestion.rpt
  estimate_parasitics -global_routing
  report_corner_slack stdout routed

  # Repair on the global routes, which are rerouted where cells changed
  global_route -start_incremental
  repair_limits
  repair_timing -setup {*}$global_route_setup_options
  repair_timing -hold -hold_margin $hold_margin
  repair_limits
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/7_global_route.congestion.rpt

  check_placement
  estimate_parasitics -global_routing
  report_corner_slack stdout repaired

  # Downsizing to the guard (setting downsize_guard, off unless a revision
  # sets it), ahead of threshold recovery so that smaller cells get the slack
  # first. Thresholds stay as they are. The resizer's power recovery also
  # sizes up cells on paths under the guard to bring them to it. The clock
  # trees with their gates and the delay chain, and the spares, are held as
  # they are. The database before the step is kept for the power figure of
  # each step.
  if {[info exists downsize_guard]} {
    write_db $build_dir/7_global_route.presize.odb
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst isDoNotTouch]} {
        continue
      }
      set clock_driver 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock_driver 1
        }
      }
      if {$clock_driver || [string match spare_* [$inst getName]] || [string match reg_clock_delay_* [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
    set area_before [rsz::design_area]
    global_route -start_incremental
    repair_timing -recover_power 100 -setup_margin $downsize_guard -skip_vt_swap
    repair_limits
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/7_global_route.congestion.rpt
    foreach inst $held {
      $inst setDoNotTouch 0
    }
    check_placement
    estimate_parasitics -global_routing
    puts [format "downsizing to %.0f ps: %d cells held, area of all instances %.1f um2 against %.1f" $downsize_guard \
      [llength $held] [expr {[rsz::design_area] * 1e12}] [expr {$area_before * 1e12}]]
    report_corner_slack stdout downsized
  }

  # ASAP7's technology LEF has no antenna rules, so this finds nothing
  # unless the rules change.
  if {[check_antennas] > 0} {
    repair_antennas
    check_placement
  }

  global_connect
  write_guides $build_dir/7_global_route.guide
  write_db $build_dir/7_global_route.odb
  write_def $build_dir/7_global_route.def
  exit
}

# Keepouts while routing, taken down before the final check
set pin_keepouts [routing_keepouts]

# Detailed routing
set drc_report $build_dir/8_detail_route.drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
write_def $build_dir/8_detail_route.def
read_routed_parasitics $build_dir/8_detail_route.def $build_dir/8_detail_route.spef
report_corner_slack stdout routed

# Hold and setup repair on extracted wires, then an incremental route of the
# nets whose pins changed. The margin is wider than before routing because
# nets that the repair reroutes are timed on estimates until the next
# extraction. Setup repair works only below a
# margin of 20 ps, where a few long rerouted nets tend to stand (an INVx1
# driving 23 fF in one run), and each later round takes those that the
# routes before it made. Left free it trades slack for area on every path.
set routed_setup_margin 20
for {set round 1} {$round <= 6} {incr round} {
  global_route -start_incremental
  if {[lindex [corner_slack slow max] 0] < $routed_setup_margin} {
    repair_timing -setup -setup_margin $routed_setup_margin
  }
  repair_timing -hold -hold_margin $routed_hold_margin
  # The nets that change here are routed afresh after the repair, often
  # longer than estimated (an ICG's test enable reached 355 ps against 320),
  # so the limits are kept with a margin.
  repair_limits -slew_margin 20 -cap_margin 20
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  clean_routes $drc_report

  write_def $build_dir/8_detail_route.def
  read_routed_parasitics $build_dir/8_detail_route.def $build_dir/8_detail_route.spef
  report_corner_slack stdout "round $round"

  # A net routed afresh can still come out over a slew or capacitance
  # limit (a gate input at 321.9 ps against 320 in one run), so the rounds
  # go on until none is left.
  set limit_faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "round $round: $limit_faults slew and capacitance violations"
  if {[lindex [corner_slack slow max] 0] >= $routed_setup_margin && $limit_faults == 0} {
    break
  }
}
# A net that the rounds rebuffer can come back routed far round a crowded
# channel (26 um apart, 45 fF of wire in one run). The nets that still break
# a limit are routed again, globally and in detail, from scratch.
for {set pass 1} {$pass <= 3 && $limit_faults > 0} {incr pass} {
  set nets [limit_nets]
  global_route -start_incremental
  set ripped [rip_up $nets]
  global_route -end_incremental
  puts "limit pass $pass: $ripped nets routed again"
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  clean_routes $drc_report
  write_def $build_dir/8_detail_route.def
  read_routed_parasitics $build_dir/8_detail_route.def $build_dir/8_detail_route.spef
  set limit_faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "limit pass $pass: $limit_faults slew and capacitance violations"
}
if {$limit_faults > 0 || [lindex [corner_slack slow max] 0] < 0} {
  error "routed repair left $limit_faults slew and capacitance violations and [lindex [corner_slack slow max] 0] ps of setup slack at SS"
}

foreach keepout $pin_keepouts {
  odb::dbObstruction_destroy $keepout
}
drt::check_drc -output_file $drc_report
set violations [count_violations $drc_report]
puts "router violations: $violations"

global_connect
write_db $build_dir/8_detail_route.odb
write_def $build_dir/8_detail_route.def

report_corner_slack stdout extracted
