# Spare cell groups, placed after global placement and before legalization

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_boxes [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]
}]

# Nearest point of any row to a point, and its distance in um
proc nearest_row_point {x y} {
  global row_boxes units
  set best ""
  foreach box $row_boxes {
    lassign $box x0 y0 x1 y1 orient
    set px [expr {min(max($x, $x0), $x1 - 1)}]
    set py [expr {min(max($y, $y0), $y1 - 1)}]
    set distance [expr {hypot($px - $x, $py - $y) / double($units)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $y0 $orient]
    }
  }
  return $best
}

# Farthest sample of the rows from every group, sampled every 2 um along
# every fifth row
proc farthest_row_point {centres} {
  global row_boxes units
  set step [expr {2 * $units}]
  set worst {0.0 0 0}
  set index 0
  foreach box $row_boxes {
    if {[incr index] % 5} {
      continue
    }
    lassign $box x0 y0 x1 y1
    for {set x $x0} {$x < $x1} {incr x $step} {
      set nearest ""
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {hypot($cx - $x, $cy - $y0) / double($units)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > [lindex $worst 0]} {
        set worst [list $nearest $x $y0]
      }
    }
  }
  return $worst
}

# Group sites: a regular grid, each point moved to the nearest row. Points
# deep inside a macro are dropped, and groups are then added at the farthest
# row point until every row lies within reach of one. Legalization spreads a
# group by a few um, so the aim here is 3 um inside the reach.
set pitch [expr {round($spare_pitch * $units)}]
set sites {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    lassign [nearest_row_point $x $y] distance px py orient
    if {$distance <= $spare_pitch / 2} {
      lappend sites [list $px $py $orient]
    }
  }
}
set grid_groups [llength $sites]
while 1 {
  lassign [farthest_row_point $sites] distance x y
  if {$distance <= $spare_reach - 3.0} {
    break
  }
  lassign [nearest_row_point $x $y] distance px py orient
  lappend sites [list $px $py $orient]
}
puts [format "spare groups: %d on the %.0f um grid, %d added, farthest row point %.1f um" \
  $grid_groups $spare_pitch [expr {[llength $sites] - $grid_groups}] \
  [lindex [farthest_row_point $sites] 0]]

# Cells of a group side by side along the row, inputs on the group's ties.
# Set and reset of the asynchronous flop are active low, so they go high.
set tie_low [$db findMaster TIELOx1_ASAP7_75t_$spare_flavour]
set tie_high [$db findMaster TIEHIx1_ASAP7_75t_$spare_flavour]
set spare_insts {}
set spare_nets {}
set index 0
foreach site $sites {
  lassign $site x y orient
  set group [format spare_%02d $index]
  set low [odb::dbNet_create $block ${group}_tie_low]
  set high [odb::dbNet_create $block ${group}_tie_high]
  set cells [list [list $tie_low tielox1_1] [list $tie_high tiehix1_1]]
  set kinds {}
  foreach cell $spare_masters {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavour]
    if {$master eq "NULL"} {
      error "spare cell $cell has no master"
    }
    dict incr kinds $cell
    lappend cells [list $master [string tolower $cell]_[dict get $kinds $cell]]
  }
  foreach cell $cells {
    lassign $cell master suffix
    set inst [odb::dbInst_create $block $master ${group}_$suffix]
    $inst setLocation $x $y
    $inst setOrient $orient
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    lappend spare_insts [$inst getName]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$master eq $tie_low && $pin eq "L"} {
        $iterm connect $low
      } elseif {$master eq $tie_high && $pin eq "H"} {
        $iterm connect $high
      } elseif {[$iterm isInputSignal]} {
        $iterm connect [expr {$pin in {SETN RESETN} ? $high : $low}]
      }
    }
  }
  lappend spare_nets [$low getName] [$high getName]
  incr index
}
set_dont_touch [get_cells $spare_insts]
set_dont_touch [get_nets $spare_nets]

set spare_area 0.0
foreach name $spare_insts {
  set master [[$block findInst $name] getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
puts [format "spare cells: %d in %d groups, %.1f um2" [llength $spare_insts] [llength $sites] $spare_area]
