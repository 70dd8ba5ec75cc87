# Detailed routing: keepouts, rip-up and the clean-up of router violations

# Macro pins are 24 nm squares between the macros' own M4 supply stripes. A
# via dropped onto one from an M5 track right above it breaks the stripes'
# end-of-line and corner spacing, so M5 is kept clear over each pin column
# while routing, and the pins are reached on M4 from outside the macro.
proc routing_keepouts {} {
  global pin_layer_horizontal pin_layer_vertical outline_shape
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
  if {$outline_shape ne "L"} {
    return $pin_keepouts
  }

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
  return $pin_keepouts
}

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

# Nets with a pin over a slew or capacitance limit
proc limit_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators
    foreach line [split [sta::redirect_string_end] \n] {
      set name [lindex [split [string trim $line]] 0]
      set pin [get_pins -quiet $name]
      if {$pin ne "" && [string match *VIOLATED* $line]} {
        set name [get_full_name [get_nets -of_objects $pin]]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        }
        if {$net ne "NULL"} {
          lappend nets $net
        }
      } elseif {[string match *VIOLATED* $line]} {
        # A violation at a port names the port, not a pin
        set port [$block findBTerm $name]
        if {$port ne "NULL" && [$port getNet] ne "NULL"} {
          lappend nets [$port getNet]
        }
      }
    }
  }
  return $nets
}

# Violations in a report of the router's rule check
proc count_violations {drc_report} {
  set violations 0
  set report [open $drc_report]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $report
  return $violations
}
