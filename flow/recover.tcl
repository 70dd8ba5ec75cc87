# Threshold recovery on the routed base

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
set_thread_count $thread_count
source $::env(FLOW_DIR)/corners.tcl
read_db $build_dir/8_detail_route.odb

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/parasitics.tcl

# A swap keeps every wire, so the routed parasitics hold throughout.
read_spef $build_dir/8_detail_route.spef

set block [ord::get_db_block]
set record [open $build_dir/8_recover.rpt w]

proc vt_shares {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master] && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      dict incr counts $flavour
    }
  }
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  format "RVT %.1f %%, LVT %.1f %%, SLVT %.1f %% of %d" {*}[lmap flavour {R L SL} {
    expr {100.0 * [dict get $counts $flavour] / $total}
  }] $total
}

# Leakage of the standard cells in mW. The macros have a typical view only,
# whose leakage is the same at every corner and is left out.
proc leakage {corner} {
  set power [sta::design_power [sta::find_corner $corner]]
  expr {1e3 * ([lindex $power 2] - [lindex $power 18])}
}

proc worst {corner kind} {
  lindex [corner_slack $corner $kind] 0
}

proc state {label} {
  set text [format "%-8s setup %6.1f ps  hold (fast) %6.1f ps  slew %d  cap %d  cell leakage SS %.3f mW  TT %.4f mW  %s" \
    $label [worst slow max] [worst fast min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [leakage slow] [leakage typical] [vt_shares]]
  puts $text
  puts $::record $text
}

state start
set start_setup [worst slow max]
set start_hold [worst fast min]
set start_slew [sta::max_slew_violation_count]
set start_cap [sta::max_capacitance_violation_count]

# Cells kept as they are: the clock trees with their gates and the balance
# chain, the spares and their ties
set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set kept [[$iterm getInst] getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [string match reg_clock_delay_* [$inst getName]]} {
    dict set kept [$inst getName] 1
  }
}
puts $record "cells kept: [dict size $kept]"

# The next threshold up shares the footprint: the same size and the same pin
# shapes, which the libraries' LEF views are checked for here.
proc same_footprint {from to} {
  if {[$from getWidth] != [$to getWidth] || [$from getHeight] != [$to getHeight]} {
    return 0
  }
  foreach mterm [$from getMTerms] {
    set other [$to findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set shapes [lsort [lmap box [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]]
    set other_shapes [lsort [lmap box [concat {*}[lmap mpin [$other getMPins] { $mpin getGeometry }]] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]]
    if {$shapes ne $other_shapes} {
      return 0
    }
  }
  expr {[llength [$from getMTerms]] == [llength [$to getMTerms]]}
}

set next_flavour {SL L L R}
set higher {}
proc higher_master {name} {
  global higher next_flavour
  if {[dict exists $higher $name]} {
    return [dict get $higher $name]
  }
  set result ""
  if {[regexp {^(\w+)_ASAP7_75t_(SL|L)$} $name -> base flavour]} {
    set target ${base}_ASAP7_75t_[dict get $next_flavour $flavour]
    set from [[ord::get_db] findMaster $name]
    set to [[ord::get_db] findMaster $target]
    if {$to ne "NULL" && [get_lib_cells -quiet */$target] ne ""} {
      if {![same_footprint $from $to]} {
        error "$target does not share the footprint of $name"
      }
      set result $target
    }
  }
  dict set higher $name $result
  return $result
}

# Names of the cells that drive a net with a slew or capacitance violation
proc limit_drivers {} {
  set drivers {}
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators
    foreach line [split [sta::redirect_string_end] \n] {
      if {![string match *VIOLATED* $line]} {
        continue
      }
      set pin [get_pins -quiet [lindex [split [string trim $line]] 0]]
      if {$pin eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
        lappend drivers [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
      }
    }
  }
  return $drivers
}

# Worst setup slack over the data pins, so that a flop counts the paths
# that end at it as well as those that start
proc instance_slack {inst} {
  set worst INF
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
      set slack [get_property [get_pins [$iterm getName]] slack_max]
      if {$worst eq "INF" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Passes from wide to narrow headroom. A cell moves one threshold up a pass
# where its worst setup slack, over every corner, stands above the guard by
# the pass's headroom. Cells whose slack then falls under the guard go back
# and stay. A pass that costs hold at the fast corner or adds a slew or
# capacitance violation is taken back whole.
set held {}
set original {}
set total_swaps 0
foreach headroom $recovery_headroom {
  set swapped {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $kept $name] || [dict exists $held $name] || [$inst isDoNotTouch]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set target [higher_master $master]
    if {$target eq ""} {
      continue
    }
    set slack [instance_slack $inst]
    if {$slack eq "INF" || $slack < $recovery_guard + $headroom} {
      continue
    }
    replace_cell $name [get_lib_cells */$target]
    dict set swapped $name $master
    if {![dict exists $original $name]} {
      dict set original $name $master
    }
  }

  set returned 0
  set take_back 0
  while {1} {
    set back {}
    dict for {name master} $swapped {
      set slack [instance_slack [$block findInst $name]]
      if {$slack ne "INF" && $slack < $recovery_guard} {
        lappend back $name
      }
    }
    if {![llength $back]} {
      break
    }
    foreach name $back {
      replace_cell $name [get_lib_cells */[dict get $swapped $name]]
      dict unset swapped $name
      dict set held $name 1
      incr returned
    }
  }

  # A path under the guard that no cell of this pass is on was slowed by the
  # load of a cell on its nets, by the slew of a side input, whose worst slew
  # the timer carries through the gate, or by a flop on its flops' clock
  # leaves, whose clock pin loads the leaf a little differently at each
  # threshold. Those cells and the path's own go back to where they started.
  while {[worst slow max] < min($start_setup, $recovery_guard)} {
    set back {}
    foreach path [find_timing_paths -path_delay max -slack_max [expr {min($start_setup, $recovery_guard)}] \
                    -group_path_count 100 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        foreach cell [get_cells -quiet -of_objects [concat $pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]]] {
          set inst [sta::sta_to_db_inst $cell]
          lappend back [$inst getName]
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              foreach driver [[$input getNet] getITerms] {
                if {[$driver isOutputSignal]} {
                  lappend back [[$driver getInst] getName]
                }
              }
            }
          }
          set clock [$inst findITerm CLK]
          if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
            foreach load [[$clock getNet] getITerms] {
              lappend back [[$load getInst] getName]
            }
          }
        }
      }
    }
    set back [lmap name [lsort -unique $back] {
      if {![dict exists $original $name]
          || [[[$block findInst $name] getMaster] getName] eq [dict get $original $name]} {
        continue
      }
      set name
    }]
    if {![llength $back]} {
      if {[worst slow max] < min($start_setup, $recovery_guard) - $recovery_tolerance} {
        set take_back 1
      }
      break
    }
    foreach name $back {
      replace_cell $name [get_lib_cells */[dict get $original $name]]
      dict unset swapped $name
      dict set held $name 1
      incr returned
    }
  }

  # Where nothing traced back mends it, the pass is taken back whole.
  if {$take_back} {
    set setup [worst slow max]
    dict for {name master} $swapped {
      replace_cell $name [get_lib_cells */$master]
      dict set held $name 1
    }
    puts $record "headroom $headroom ps: pass taken back for setup at SS ($setup ps)"
    continue
  }

  # Drivers of the nets that now break a slew or capacitance limit go back.
  while {[sta::max_slew_violation_count] > $start_slew || [sta::max_capacitance_violation_count] > $start_cap} {
    set back {}
    foreach name [limit_drivers] {
      if {[dict exists $swapped $name]} {
        lappend back $name
      }
    }
    if {![llength $back]} {
      error "limit violations after the pass that no swapped cell drives"
    }
    foreach name [lsort -unique $back] {
      replace_cell $name [get_lib_cells */[dict get $swapped $name]]
      dict unset swapped $name
      dict set held $name 1
      incr returned
    }
  }

  set hold [worst fast min]
  if {$hold < min($start_hold, $recovery_hold_floor)} {
    dict for {name master} $swapped {
      replace_cell $name [get_lib_cells */$master]
      dict set held $name 1
    }
    puts $record "headroom $headroom ps: pass taken back for hold at the fast corner ($hold ps)"
    continue
  }
  incr total_swaps [dict size $swapped]
  state "+$headroom"
  puts $record "headroom $headroom ps: [dict size $swapped] cells up, $returned returned"
}

puts $record "threshold steps: $total_swaps"
state end
close $record

set setup [worst slow max]
if {$setup < min($start_setup, $recovery_guard) - $recovery_tolerance} {
  error "setup slack $setup ps is under the guard of $recovery_guard ps after the recovery"
}

write_db $build_dir/8_recover.odb
write_def $build_dir/8_recover.def
report_corner_slack stdout recovered
