# Hold buffers of a saved layout by the path class they fix, one corner and mode a session

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $thread_count
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "fast"}]
set timing_corners [list $corner]
source $::env(FLOW_DIR)/corners.tcl

set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "9_final"}]
set sdc $::env(HOLD_SDC)
set mode [lindex [split [file rootname [file tail $sdc]] .] end]
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc
source $::env(FLOW_DIR)/parasitics.tcl
set spef $build_dir/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires estimated
}
set table_file [expr {[info exists ::env(HOLD_TABLE)] ? $::env(HOLD_TABLE) : "hold_buffers.$corner.$mode.tsv"}]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The repair names its hold buffers hold<n>, and a buffer that it resizes later
# keeps the name.
set name_pattern {^hold[0-9]+$}
set buffers {}
set masters {}
set other_hold_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp $name_pattern [$inst getName]]} {
    lappend buffers [$inst getName]
    dict incr masters $master
  } elseif {[string match HB* $master]} {
    incr other_hold_cells
  }
}
puts "hold buffers: [llength $buffers] named hold<n> of [llength [$block getInsts]] instances"
dict for {master count} $masters {
  puts [format "  %-24s %6d" $master $count]
}
puts "other cells of the HB masters: $other_hold_cells, named by synthesis or other repairs"

# Repair step of each buffer, from the DEFs of earlier stages (HOLD_STEPS,
# label=file pairs in the order of the flow)
set first_step {}
if {[info exists ::env(HOLD_STEPS)]} {
  foreach entry $::env(HOLD_STEPS) {
    lassign [split $entry =] label def
    if {![file readable $def]} {
      error "HOLD_STEPS: cannot read $def"
    }
    # grep exits 1 where a stage has no hold buffer yet.
    catch {exec grep -oE {^ *- hold[0-9]+ } $def} found
    foreach name [regexp -all -inline {hold[0-9]+} $found] {
      if {![dict exists $first_step $name]} {
        dict set first_step $name $label
      }
    }
  }
}

# Leaf buffer and clock gate of a flop. The gate is the first cell up the
# clock net that is no buffer or inverter, or "ungated" at the port.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf ""
  set gate ""
  for {set depth 0} {$depth < 64 && $net ne "NULL" && $gate eq ""} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      set gate ungated
      break
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {$leaf eq ""} {
      set leaf [$driver getName]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
      set gate [$driver getName]
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  list $leaf $gate
}

proc lookup {values key fallback} {
  expr {[dict exists $values $key] ? [dict get $values $key] : $fallback}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc unit_of {name} {
  lindex [split $name .] 0
}

# Figures of one hold path in ps and um: its ends, slack, the delay that hold
# buffers add, clock skew and distance
proc hold_path {path_end} {
  global units name_pattern
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set figures [dict create start [get_full_name $start] end [get_full_name $end] \
    start_clock [expr {$start_clock eq "NULL" || $start_clock eq "" ? "none" : [get_name $start_clock]}] \
    end_clock [expr {$end_clock eq "NULL" || $end_clock eq "" ? "none" : [get_name $end_clock]}] \
    slack [get_property $path_end slack] \
    start_port [get_property $start is_port] end_port [get_property $end is_port] \
    end_pin [expr {[get_property $end is_port] ? "" : [get_property $end lib_pin_name]}]]

  # Added delay: each hold buffer's own delay and the wires between two of them
  set added 0.0
  set buffers 0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    set held [expr {![get_property $pin is_port] && [regexp $name_pattern [lindex [split $name /] 0]]}]
    if {$previous ne "" && $held && [lindex $previous 0]} {
      set added [expr {$added + $arrival - [lindex $previous 1]}]
    }
    if {$held && [string match */Y $name]} {
      incr buffers
    }
    set previous [list $held $arrival]
  }
  dict set figures added $added
  dict set figures buffers $buffers
  dict set figures before [expr {[dict get $figures slack] - $added}]

  # Kind of the two ends
  set start_cell ""
  set end_cell ""
  if {![get_property $start is_port]} {
    set start_cell [get_property $start instance]
  }
  if {![get_property $end is_port]} {
    set end_cell [get_property $end instance]
  }
  foreach {side cell} [list start $start_cell end $end_cell] {
    set kind other
    if {$cell ne ""} {
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        set kind macro
      } elseif {[get_property $cell is_sequential]} {
        set kind flop
      }
    }
    dict set figures ${side}_kind $kind
  }

  # Hold skew is the capture's late clock arrival, less the pessimism
  # credit, against the launch's early arrival.
  dict set figures skew ""
  dict set figures data_delay ""
  dict set figures distance ""
  dict set figures leaf ""
  dict set figures gate ""
  if {[dict get $figures start_kind] eq "flop" && [dict get $figures end_kind] in {flop macro}} {
    set launch_pin [get_pins -of_objects $start_cell -filter "is_register_clock==1"]
    set launch [get_property $launch_pin arrival_min_rise]
    set capture [expr {([$path_end target_clk_delay] + [$path_end check_crpr]) * 1e12}]
    dict set figures skew [expr {$capture - $launch}]
    dict set figures data_delay [expr {[$path_end data_arrival_time] * 1e12 - $launch - $added}]
    set launch_inst [sta::sta_to_db_inst $start_cell]
    set capture_inst [sta::sta_to_db_inst $end_cell]
    lassign [center $launch_inst] x1 y1
    lassign [center $capture_inst] x2 y2
    dict set figures distance [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($units)}]
    if {[dict get $figures end_kind] eq "flop"} {
      lassign [clock_source $launch_inst] launch_leaf launch_gate
      lassign [clock_source $capture_inst] capture_leaf capture_gate
      dict set figures leaf [expr {$launch_leaf eq $capture_leaf ? "same" : "other"}]
      dict set figures gate [expr {$launch_gate eq $capture_gate ? "same" : "other"}]
    }
  }
  return $figures
}

proc path_class {figures} {
  if {[dict get $figures start_port] || [dict get $figures end_port]} {
    return port
  }
  if {[dict get $figures start_clock] ne [dict get $figures end_clock]} {
    return inter_clock
  }
  if {[dict get $figures end_kind] eq "macro"} {
    return macro
  }
  if {[dict get $figures end_kind] eq "flop" && [dict get $figures end_pin] eq "SI" && [dict get $figures start_kind] eq "flop"} {
    return scan_shift
  }
  if {[dict get $figures end_kind] eq "flop"} {
    return function
  }
  return other
}

# Without its buffers a path still meets hold and the buffers serve the
# repair's margin, or it would meet hold at zero skew, or it is short even then.
proc hold_cause {figures} {
  set before [dict get $figures before]
  set skew [dict get $figures skew]
  if {$before >= 0} {
    return margin
  }
  if {$skew ne "" && $skew > 0 && $before + $skew >= 0} {
    return skew
  }
  return short
}

# Each buffer by the worst hold path through it
set classes {port inter_clock macro scan_shift function other untimed}
set rows {}
foreach name $buffers {
  set path_end [lindex [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1] 0]
  if {$path_end eq ""} {
    dict set rows $name [dict create class untimed unit none step [lookup $first_step $name later]]
    continue
  }
  set figures [hold_path $path_end]
  dict set figures class [path_class $figures]
  dict set figures cause [hold_cause $figures]
  set end [dict get $figures end]
  dict set figures unit [unit_of [expr {[dict get $figures end_port] ? [dict get $figures start] : $end}]]
  dict set figures step [lookup $first_step $name later]
  dict set rows $name $figures
}

set table [open $table_file w]
set columns {class cause step unit start end start_clock end_clock slack added before buffers skew data_delay distance leaf gate}
puts $table [join [concat buffer $columns] \t]
dict for {name figures} $rows {
  puts $table [join [concat $name [lmap column $columns { lookup $figures $column "" }]] \t]
}
close $table

proc count_by {rows key {filter {}}} {
  set counts {}
  dict for {name figures} $rows {
    set pass 1
    foreach {field value} $filter {
      if {[lookup $figures $field ""] ne $value} {
        set pass 0
      }
    }
    if {$pass} {
      dict incr counts [lookup $figures $key none]
    }
  }
  return $counts
}

# Class by unit
set unit_names [lsort [dict keys [count_by $rows unit]]]
puts ""
puts [format "%-12s %7s %s" class buffers [join [lmap unit $unit_names { format %16s $unit }] ""]]
set class_counts [count_by $rows class]
foreach class $classes {
  set by_unit [count_by $rows unit [list class $class]]
  puts [format "%-12s %7d %s" $class [lookup $class_counts $class 0] \
    [join [lmap unit $unit_names { format %16d [lookup $by_unit $unit 0] }] ""]]
}

# Class by repair step
if {$first_step ne ""} {
  set steps [lsort [dict keys [count_by $rows step]]]
  puts ""
  puts [format "%-12s %s" class [join [lmap step $steps { format %16s $step }] ""]]
  foreach class $classes {
    set by_step [count_by $rows step [list class $class]]
    puts [format "%-12s %s" $class [join [lmap step $steps { format %16d [lookup $by_step $step 0] }] ""]]
  }
}

# Slack before the buffers, and the cause, by class
set edges {-40 -20 -10 -5 0 5 10 15 20}
set bins [concat [list "<-40"] [lmap low [lrange $edges 0 end-1] high [lrange $edges 1 end] { format "%s..%s" $low $high }] [list ">=20"]]
proc slack_bin {value} {
  global edges bins
  set index 0
  foreach edge $edges {
    if {$value < $edge} {
      break
    }
    incr index
  }
  lindex $bins $index
}
puts ""
puts "hold slack without the buffers (ps, $corner, $mode), buffers by class"
puts [format "%-12s %s" class [join [lmap bin $bins { format %9s $bin }] ""]]
foreach class $classes {
  set histogram {}
  dict for {name figures} $rows {
    if {[dict get $figures class] eq $class} {
      dict incr histogram [slack_bin [dict get $figures before]]
    }
  }
  puts [format "%-12s %s" $class [join [lmap bin $bins { format %9d [lookup $histogram $bin 0] }] ""]]
}
puts ""
puts [format "%-12s %8s %8s %8s" class margin skew short]
foreach class [lrange $classes 0 end-1] {
  set causes [count_by $rows cause [list class $class]]
  puts [format "%-12s %8d %8d %8d" $class [lookup $causes margin 0] [lookup $causes skew 0] \
    [lookup $causes short 0]]
}

# Buffers between flops, or from a flop to a macro, by the clocks of the two ends
proc mean_of {values} {
  expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}
}
puts ""
puts [format "%-12s %-18s %7s %9s %9s %9s %9s" class clocks buffers skew_ps data_ps before_ps dist_um]
foreach class {scan_shift function macro} {
  foreach relation {{same same} {other same} {other other} {{} {}}} label {"same leaf" "same gate" "other gate" "macro clock"} {
    if {($class eq "macro") != ($label eq "macro clock")} {
      continue
    }
    set skews {}
    set delays {}
    set befores {}
    set distances {}
    dict for {name figures} $rows {
      if {[dict get $figures class] ne $class || [list [dict get $figures leaf] [dict get $figures gate]] ne $relation} {
        continue
      }
      lappend skews [dict get $figures skew]
      lappend delays [dict get $figures data_delay]
      lappend befores [dict get $figures before]
      lappend distances [dict get $figures distance]
    }
    puts [format "%-12s %-18s %7d %9.1f %9.1f %9.1f %9.1f" $class $label [llength $skews] [mean_of $skews] \
      [mean_of $delays] [mean_of $befores] [mean_of $distances]]
  }
}

# Every stitched pair of the chains, buffered or not
set pairs {}
set si_untimed 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~SDFH*" *] -filter "lib_pin_name==SI"] {
  set path_end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
  if {$path_end eq ""} {
    incr si_untimed
    continue
  }
  set figures [hold_path $path_end]
  if {[dict get $figures start_kind] eq "flop"} {
    lappend pairs $figures
  }
}
puts ""
puts "scan pairs, flop to SI: [llength $pairs] timed for hold, $si_untimed SI pins untimed ($mode)"
puts [format "%-12s %7s %9s %9s %9s %9s %9s %9s" clocks pairs buffered buffers skew_ps before_ps dist_um least_ps]
foreach relation {{same same} {other same} {other other}} label {"same leaf" "same gate" "other gate"} {
  set count 0
  set buffered 0
  set buffer_count 0
  set skews {}
  set befores {}
  set distances {}
  set slacks {}
  foreach figures $pairs {
    if {[list [dict get $figures leaf] [dict get $figures gate]] ne $relation} {
      continue
    }
    incr count
    if {[dict get $figures buffers] > 0} {
      incr buffered
      incr buffer_count [dict get $figures buffers]
    }
    lappend skews [dict get $figures skew]
    lappend befores [dict get $figures before]
    lappend distances [dict get $figures distance]
    lappend slacks [dict get $figures slack]
  }
  set least [expr {$slacks eq "" ? 0.0 : [tcl::mathfunc::min {*}$slacks]}]
  puts [format "%-12s %7d %9d %9d %9.1f %9.1f %9.1f %9.1f" $label $count $buffered $buffer_count [mean_of $skews] \
    [mean_of $befores] [mean_of $distances] $least]
}

# Skew histogram of the pairs and the share that needed a buffer
set skew_edges {-10 -5 0 5 10 15 20 25 30}
puts ""
puts [format "%-10s %7s %9s %9s" skew_ps pairs buffered buffers]
foreach low [concat -1000 $skew_edges] high [concat $skew_edges 1000] {
  set count 0
  set buffered 0
  set buffer_count 0
  foreach figures $pairs {
    set skew [dict get $figures skew]
    if {$skew >= $low && $skew < $high} {
      incr count
      if {[dict get $figures buffers] > 0} {
        incr buffered
        incr buffer_count [dict get $figures buffers]
      }
    }
  }
  puts [format "%-10s %7d %9d %9d" [format "%s..%s" $low $high] $count $buffered $buffer_count]
}

# Endpoints timed again with every hold buffer taken out. The merged nets
# get estimated wires, and the database is not written.
set endpoints {}
dict for {name figures} $rows {
  if {[dict get $figures class] ne "untimed"} {
    dict set endpoints [dict get $figures end] [dict get $figures class]
  }
}
if {$buffers ne ""} {
  remove_buffers [get_cells $buffers]
}
set histograms {}
dict for {end class} $endpoints {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $end]]
  if {$pin eq ""} {
    set pin [get_ports [string map {[ \\[ ] \\]} $end]]
  }
  set path_end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
  set bin [expr {$path_end eq "" ? "untimed" : [slack_bin [get_property $path_end slack]]}]
  dict set histograms $class $bin [expr {[lookup [lookup $histograms $class {}] $bin 0] + 1}]
}
puts ""
puts "hold slack with the buffers taken out (ps, $corner, $mode), endpoints by class"
puts [format "%-12s %9s %s" class endpoints [join [lmap bin $bins { format %9s $bin }] ""]]
foreach class [lrange $classes 0 end-1] {
  set histogram [lookup $histograms $class {}]
  puts [format "%-12s %9d %s" $class [tcl::mathop::+ 0 {*}[dict values $histogram]] \
    [join [lmap bin $bins { format %9d [lookup $histogram $bin 0] }] ""]]
}

puts ""
puts [format "hold_buffers mode %s corner %s total %d %s wires %s" $mode $corner [llength $buffers] \
  [join [lmap class $classes { format "%s %d" $class [lookup $class_counts $class 0] }]] $wires]
if {[llength $buffers] > 0 && [lookup $class_counts untimed 0] == [llength $buffers]} {
  puts "FAIL no hold buffer is on a timed path, so the constraints did not apply"
  exit 1
}
