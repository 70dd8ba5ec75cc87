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
# deep inside a macro are dropped. Where the reach is held to the groups,
# more are added at the farthest row point until every row lies within reach
# of one. Legalization spreads a group by a few um, so the aim here is 3 um
# inside the reach.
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
if {![info exists spare_reach_to]} {
  set spare_reach_to group
}
if {$spare_reach_to eq "group"} {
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
} elseif {$spare_reach_to ne "kind"} {
  error "spare_reach_to is $spare_reach_to, not group or kind"
}

# Group members in the order they are laid, each with the tie of each kind
# that feeds it. A tie takes at most spare_tie_fanout inputs (0 for no
# limit), and a cell's inputs of one kind share a tie. The first tie of a
# kind leads the group and a further one stands before the first cell it
# feeds. An entry such as INVx4_L carries its own flavour.
if {![info exists spare_tie_fanout]} {
  set spare_tie_fanout 0
}
set tie_low [$db findMaster TIELOx1_ASAP7_75t_$spare_flavour]
set tie_high [$db findMaster TIEHIx1_ASAP7_75t_$spare_flavour]
set members [list [list $tie_low tielox1_1 {low 1}] [list $tie_high tiehix1_1 {high 1}]]
set tie_counts {low 1 high 1}
set tie_loads {low 0 high 0}
set kinds {}
foreach entry $spare_masters {
  if {![regexp {^(.+)_(R|L|SL)$} $entry -> cell flavour]} {
    set cell $entry
    set flavour $spare_flavour
  }
  set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "spare cell $entry has no master"
  }
  set inputs {low 0 high 0}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      dict incr inputs [expr {[$mterm getName] in {SETN RESETN} ? "high" : "low"}]
    }
  }
  set feeds {}
  dict for {kind count} $inputs {
    if {!$count} {
      continue
    }
    if {$spare_tie_fanout > 0 && [dict get $tie_loads $kind] + $count > $spare_tie_fanout} {
      if {$count > $spare_tie_fanout} {
        error "spare cell $entry has $count inputs to tie $kind, over the tie fanout of $spare_tie_fanout"
      }
      dict incr tie_counts $kind
      set number [dict get $tie_counts $kind]
      dict set tie_loads $kind 0
      set tie [expr {$kind eq "low" ? $tie_low : $tie_high}]
      lappend members [list $tie [string tolower [lindex [split [$tie getName] _] 0]]_$number [list $kind $number]]
    }
    dict incr tie_loads $kind $count
    dict set feeds $kind [dict get $tie_counts $kind]
  }
  dict incr kinds $cell
  lappend members [list $master [string tolower $cell]_[dict get $kinds $cell] $feeds]
}

# One group along its row. Set and reset of the asynchronous flop are active
# low, so they go high.
set spare_insts {}
set spare_nets {}
proc add_group {index x y orient status} {
  global block members tie_counts tie_low tie_high spare_insts spare_nets
  set group [format spare_%02d $index]
  set nets {}
  set most [tcl::mathfunc::max {*}[dict values $tie_counts]]
  for {set number 1} {$number <= $most} {incr number} {
    foreach kind {low high} {
      if {$number <= [dict get $tie_counts $kind]} {
        set name ${group}_tie_$kind[expr {$number > 1 ? "_$number" : ""}]
        dict set nets [list $kind $number] [odb::dbNet_create $block $name]
      }
    }
  }
  set cells {}
  foreach member $members {
    lassign $member master suffix feeds
    set inst [odb::dbInst_create $block $master ${group}_$suffix]
    $inst setLocation $x $y
    $inst setOrient $orient
    # The orientation turns the cell about its origin, which puts a mirrored
    # cell one row down. Legalization takes a placed cell back to a row, but
    # a fixed one is set again here.
    if {$status ne "PLACED"} {
      $inst setLocation $x $y
    }
    $inst setPlacementStatus $status
    incr x [$master getWidth]
    lappend spare_insts [$inst getName]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {($master eq $tie_low && $pin eq "L") || ($master eq $tie_high && $pin eq "H")} {
        $iterm connect [dict get $nets $feeds]
      } elseif {[$iterm isInputSignal]} {
        set kind [expr {$pin in {SETN RESETN} ? "high" : "low"}]
        $iterm connect [dict get $nets [list $kind [dict get $feeds $kind]]]
      }
    }
  }
  foreach net [dict values $nets] {
    lappend spare_nets [$net getName]
  }
  return $cells
}

if {$spare_reach_to eq "group"} {
  set index 0
  foreach site $sites {
    lassign $site x y orient
    add_group $index $x $y $orient PLACED
    incr index
  }
} else {
  # Reach by kind. Each group is laid whole on free sites near its point and
  # fixed, so that legalization moves the logic round it and the distance to
  # every kind is known here. Groups are added at the row point farthest from
  # a kind, and the aim allows 1 um for sampling every second row.
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [expr {[lindex $row_boxes 0 3] - [lindex $row_boxes 0 1]}]
  set row_base [tcl::mathfunc::min {*}[lmap box $row_boxes { lindex $box 1 }]]
  set group_width 0
  foreach member $members {
    incr group_width [[lindex $member 0] getWidth]
  }
  set spread 0.0
  set offset 0
  foreach member $members {
    set width [[lindex $member 0] getWidth]
    set spread [expr {max($spread, abs($offset + $width / 2.0 - $group_width / 2.0))}]
    incr offset $width
  }

  # Taken stretches of each row
  set taken {}
  proc take {x0 y0 x1 y1} {
    global taken row_base row_height
    set y [expr {$row_base + ($y0 - $row_base) / $row_height * $row_height}]
    for {} {$y < $y1} {incr y $row_height} {
      if {$y + $row_height > $y0} {
        dict lappend taken $y [list $x0 $x1]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }

  # Nearest free stretch that holds a whole group
  proc free_span {x y} {
    global row_boxes taken group_width site_width row_height
    set best ""
    foreach box $row_boxes {
      lassign $box x0 y0 x1 y1 orient
      set dy [expr {abs($y0 + $row_height / 2.0 - $y)}]
      if {$best ne "" && $dy >= [lindex $best 0]} {
        continue
      }
      set stretches [expr {[dict exists $taken $y0] ? [dict get $taken $y0] : {}}]
      lappend stretches [list $x1 $x1]
      set free $x0
      foreach stretch [lsort -integer -index 0 $stretches] {
        lassign $stretch left right
        set first [expr {$x0 + ($free - $x0 + $site_width - 1) / $site_width * $site_width}]
        set last [expr {$x0 + ($left - $group_width - $x0) / $site_width * $site_width}]
        if {$last >= $first} {
          set start [expr {$x0 + round(($x - $group_width / 2.0 - $x0) / $site_width) * $site_width}]
          set start [expr {min(max($start, $first), $last)}]
          set distance [expr {hypot($start + $group_width / 2.0 - $x, $dy)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $start $y0 $orient]
          }
        }
        set free [expr {max($free, $right)}]
      }
    }
    return [lrange $best 1 end]
  }

  # Row samples and their nearest group centre
  set samples {}
  foreach box $row_boxes {
    lassign $box x0 y0 x1 y1
    if {(($y0 - $row_base) / $row_height) % 2} {
      continue
    }
    set middle [expr {$y0 + $row_height / 2.0}]
    for {set x $x0} {$x < $x1} {incr x $units} {
      lappend samples $x $middle
    }
    lappend samples $x1 $middle
  }
  set nearest_centre [lrepeat [expr {[llength $samples] / 2}] Inf]
  set kind_cells {}

  proc place_group {index x y} {
    global taken group_width row_height samples nearest_centre kind_cells
    lassign [free_span $x $y] start row_y orient
    if {$start eq ""} {
      error "no free stretch of row holds spare group $index"
    }
    foreach inst [add_group $index $start $row_y $orient FIRM] {
      set box [$inst getBBox]
      dict lappend kind_cells [[$inst getMaster] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    take $start $row_y [expr {$start + $group_width}] [expr {$row_y + $row_height}]
    set cx [expr {$start + $group_width / 2.0}]
    set cy [expr {$row_y + $row_height / 2.0}]
    set nearest_centre [lmap {px py} $samples near $nearest_centre {
      expr {min($near, hypot($px - $cx, $py - $cy))}
    }]
  }

  # Farthest row point from each kind. A cell lies at most the spread from
  # its group's centre, so a point within a kind's worst so far, less the
  # spread, of its nearest centre is passed over.
  proc farthest_by_kind {} {
    global samples nearest_centre kind_cells spread
    set worst [dict map {kind cells} $kind_cells { list 0.0 0 0 }]
    set floor 0.0
    foreach index [lsort -real -decreasing -indices $nearest_centre] {
      set near [lindex $nearest_centre $index]
      if {$near + $spread <= $floor} {
        break
      }
      set x [lindex $samples [expr {2 * $index}]]
      set y [lindex $samples [expr {2 * $index + 1}]]
      dict for {kind cells} $kind_cells {
        if {$near + $spread <= [lindex [dict get $worst $kind] 0]} {
          continue
        }
        set best Inf
        foreach {cx cy} $cells {
          set best [expr {min($best, hypot($cx - $x, $cy - $y))}]
        }
        if {$best > [lindex [dict get $worst $kind] 0]} {
          dict set worst $kind [list $best $x $y]
        }
      }
      set floor [tcl::mathfunc::min {*}[lmap {kind item} $worst { lindex $item 0 }]]
    }
    return $worst
  }

  set index 0
  foreach site $sites {
    lassign $site x y
    place_group $index $x $y
    incr index
  }
  while 1 {
    set worst [farthest_by_kind]
    set kind [lindex [lsort -real -decreasing -stride 2 -index {1 0} $worst] 0]
    lassign [dict get $worst $kind] distance x y
    if {$distance <= ($spare_reach - 1.0) * $units} {
      break
    }
    if {$index >= 2 * $grid_groups} {
      error [format "spare groups: %d laid, and %s still lies %.1f um from (%.1f, %.1f)" \
        $index $kind [expr {$distance / $units}] [expr {$x / $units}] [expr {$y / $units}]]
    }
    lappend sites [list $x $y]
    place_group $index $x $y
    incr index
  }
  puts [format "spare groups: %d on the %.0f um grid, %d added, fixed, farthest row point from a kind %.1f um (%s)" \
    $grid_groups $spare_pitch [expr {[llength $sites] - $grid_groups}] [expr {$distance / $units}] $kind]
  dict for {kind item} $worst {
    puts [format "  %-26s %5.1f um" $kind [expr {[lindex $item 0] / $units}]]
  }
}

set_dont_touch [get_cells $spare_insts]
set_dont_touch [get_nets $spare_nets]

set spare_area 0.0
foreach name $spare_insts {
  set master [[$block findInst $name] getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
puts [format "spare cells: %d in %d groups, %.1f um2" [llength $spare_insts] [llength $sites] $spare_area]
