# Checks that stop a stage

# Constraints: every object an SDC names exists, and every endpoint is timed.
# A command that matches nothing only warns in the timer, so its output is read.
proc read_constraints {sdc_file} {
  with_output_to_variable messages { read_sdc $sdc_file }
  if {[regexp {WARNING|ERROR|Warning|Error} $messages]} {
    puts $messages
    error "$sdc_file: the constraints do not read cleanly"
  }
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
  if {[regexp {There (are|is) ([0-9]+) unconstrained endpoint} $report -> verb count]} {
    puts $report
    error "$count endpoints are unconstrained"
  }
}

# Macros: placed and fixed, in an orientation that keeps their pins east or
# west, on the manufacturing grid, inside the die and apart from each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set die [$block getDieArea]
  set notch {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1" && [$obstruction getInstance] eq "NULL"} {
      lappend notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getOrient] ni {R0 MY R180 MX}} {
      lappend faults "$name is turned to [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    foreach other [concat $boxes [lmap area $notch { list notch $area }]] {
      lassign $other other_name other_corners
      lassign $other_corners x1 y1 x2 y2
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $corners]
  }
  if {$faults ne ""} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "macros: [llength $boxes] legal"
}

# Supplies: every supply pin on VDD or VSS, and each net a connected grid
proc check_supplies {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$faults ne ""} {
    error "[llength $faults] supply pins are unconnected, first [lrange $faults 0 9]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
