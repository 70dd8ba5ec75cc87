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

# Estimates on the global routes take the values measured on a routed,
# extracted layout. Set after the rules, they replace the forecast from the
# rules, which read the worst setup slack 73 ps under the extraction. After
# detailed routing only the nets that repair changes are estimated, and the
# measured values, 10% low in capacitance for the long nets they were scaled
# down for, left slew repair short there (a buffer's far loads at 369 ps
# against 320 after three rounds), so those nets keep the forecast.
if {$route_step eq "global"} {
  source $::env(FLOW_DIR)/wire_rc.tcl
}

# Global routing: capacity kept back on the crowded lower layers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_signal_layer 0.15
set hold_margin 10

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

# Macro pins are 24 nm squares between the macros' own M4 supply stripes. A
# via dropped onto one from an M5 track right above it breaks the stripes'
# end-of-line and corner spacing, so M5 is kept clear over each pin column
# while routing, and the pins are reached on M4 from outside the macro.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set clearance [expr {round(0.02 * [$block getDbUnitsPerMicron])}]
set pin_keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set columns {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      if {[$layer getName] ne "M4"} {
        continue
      }
      set key [$box xMin],[$box xMax]
      if {![dict exists $columns $key]} {
        dict set columns $key [list [$box yMin] [$box yMax]]
      }
      lassign [dict get $columns $key] low high
      dict set columns $key [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
    }
  }
  dict for {key span} $columns {
    lassign [split $key ,] x1 x2
    lassign $span y1 y2
    lappend pin_keepouts [odb::dbObstruction_create $block $m5 [expr {$x1 - $clearance}] \
      [expr {$y1 - $clearance}] [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]]
  }
}
puts "M5 kept clear over [llength $pin_keepouts] macro pin columns"

# The notch's blockage is cut back at each pin on its edges, and a wire of
# another net that ends on a track inside that cut comes within the spacing
# of the blockage's corner, which the router does not count and the sign-off
# does. A strip 0.15 um wide along the notch's edges, open only at each pin,
# keeps other wires off while routing.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set arm_x [expr {[$die xMax] / 2}]
set arm_y [expr {[$die yMax] / 2}]
set strip [expr {round(0.15 * $dbu)}]
set pin_gap [expr {round(0.036 * $dbu)}]
set west_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq $pin_layer_horizontal && [$box xMax] == $arm_x && [$box yMin] >= $arm_y} {
        lappend west_pins [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {$layer eq $pin_layer_vertical && [$box yMax] == $arm_y && [$box xMin] >= $arm_x} {
        lappend south_pins [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
set tech [ord::get_db_tech]
set start $arm_y
foreach centre [lsort -integer $west_pins] {
  lappend pin_keepouts [odb::dbObstruction_create $block [$tech findLayer $pin_layer_horizontal] \
    [expr {$arm_x - $strip}] $start $arm_x [expr {$centre - $pin_gap}]]
  set start [expr {$centre + $pin_gap}]
}
lappend pin_keepouts [odb::dbObstruction_create $block [$tech findLayer $pin_layer_horizontal] \
  [expr {$arm_x - $strip}] $start $arm_x [$die yMax]]
set start $arm_x
foreach centre [lsort -integer $south_pins] {
  lappend pin_keepouts [odb::dbObstruction_create $block [$tech findLayer $pin_layer_vertical] \
    $start [expr {$arm_y - $strip}] [expr {$centre - $pin_gap}] $arm_y]
  set start [expr {$centre + $pin_gap}]
}
lappend pin_keepouts [odb::dbObstruction_create $block [$tech findLayer $pin_layer_vertical] \
  $start [expr {$arm_y - $strip}] [$die xMax] $arm_y]
puts "notch edges kept clear but for [llength $west_pins] and [llength $south_pins] pins"

# The notch's M2 blockage steps back 0.04 um from its west edge for the rails,
# and the router then ran signal wires to within 7 nm of the outline, which
# the sign-off reads as a spacing fault. A strip on M2 keeps them 0.05 um off
# the edge while routing.
lappend pin_keepouts [odb::dbObstruction_create $block [$tech findLayer M2] \
  [expr {$arm_x - round(0.05 * $dbu)}] $arm_y [expr {$arm_x + round(0.04 * $dbu)}] [$die yMax]]

# Detailed routing
set drc_report $build_dir/8_detail_route.drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
write_def $build_dir/8_detail_route.def
read_routed_parasitics $build_dir/8_detail_route.def $build_dir/8_detail_route.spef
report_corner_slack stdout routed

# Signal nets that the router left with a violation are ripped up and routed
# again from their guides, since the last rounds rarely move wires that are
# already in place. Where a cell is named, every net on its pins goes too, so
# that its pins get new access points, and in the second pass the cell is
# padded by a site on each side and legalized, because a pin that stays
# where it is may have no legal access at all. Supply nets are never touched.
proc violation_sources {drc_report} {
  set block [ord::get_db_block]
  set report [open $drc_report]
  set text [read $report]
  close $report
  set nets {}
  set insts {}
  foreach source [regexp -all -inline {net:\S+} $text] {
    set net [$block findNet [string range $source 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  foreach source [regexp -all -inline {inst:\S+} $text] {
    set inst [$block findInst [string range $source 5 end]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend insts $inst
    }
  }
  list [lsort -unique $nets] [lsort -unique $insts]
}

proc rip_up {nets} {
  set ripped 0
  foreach net [lsort -unique $nets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr ripped
  }
  return $ripped
}

proc clean_routes {drc_report} {
  for {set pass 1} {$pass <= 2} {incr pass} {
    lassign [violation_sources $drc_report] nets insts
    if {![llength $nets] && ![llength $insts]} {
      break
    }
    set moved 0
    if {$pass == 2 && [llength $insts]} {
      global_route -start_incremental
      set places {}
      foreach inst [[ord::get_db_block] getInsts] {
        dict set places $inst [$inst getLocation]
      }
      set names [lmap inst $insts { $inst getName }]
      set_placement_padding -instances $names -left 1 -right 1
      detailed_placement
      set_placement_padding -instances $names -left 0 -right 0
      dict for {inst place} $places {
        if {[$inst getLocation] ne $place} {
          lappend insts $inst
          incr moved
        }
      }
      puts "padded [llength $names] cells, $moved cells moved"
    }
    foreach inst [lsort -unique $insts] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
    set ripped [rip_up $nets]
    if {$pass == 2 && [llength $insts]} {
      global_route -end_incremental
    }
    puts "rerouting $ripped nets with violations, pass $pass"
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  }
}

# Hold and setup repair on extracted wires, then an incremental route of the
# nets whose pins changed. The margin is wider than before routing because
# nets that the repair reroutes are timed on estimates until the next
# extraction. Setup repair works only below a
# margin of 20 ps, where a few long rerouted nets tend to stand (an INVx1
# driving 23 fF in one run), and each later round takes those that the
# routes before it made. Left free it trades slack for area on every path.
set routed_hold_margin 15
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
  set nets {}
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators
    foreach line [split [sta::redirect_string_end] \n] {
      set pin [get_pins -quiet [lindex [split [string trim $line]] 0]]
      if {$pin ne "" && [string match *VIOLATED* $line]} {
        set name [get_full_name [get_nets -of_objects $pin]]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        }
        if {$net ne "NULL"} {
          lappend nets $net
        }
      }
    }
  }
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
set violations 0
set report [open $drc_report]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $report
puts "router violations: $violations"

global_connect
write_db $build_dir/8_detail_route.odb
write_def $build_dir/8_detail_route.def

report_corner_slack stdout extracted
