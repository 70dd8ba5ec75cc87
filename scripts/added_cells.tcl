# Instances of each layout stage by origin, and the cells the layout adds after synthesis

proc fail {message} {
  puts stderr "added_cells: $message"
  exit 1
}

# The first of the variables that is set, else the fallback
proc setting {names {fallback ""}} {
  foreach name $names {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      return $::env($name)
    }
  }
  if {$fallback eq ""} {
    fail "none of [join $names {, }] is set"
  }
  return $fallback
}

# Inputs
set build_dir [setting {ADDED_BUILD FLOW_BUILD}]
set netlist_file [setting {ADDED_NETLIST FLOW_NETLIST}]
set table_file [setting ADDED_TABLE added_cells.txt]
set flow_stages {
  1_floorplan     floorplan
  2_scan          scan
  3_pdn           pdn
  4_global_place  place
  5_detail_place  legal
  6_cts           cts
  7_global_route  groute
  8_detail_route  droute
  8_recover       recover
  9_final         final
}
set stages [setting ADDED_STAGES [dict keys $flow_stages]]
foreach stage $stages {
  if {![dict exists $flow_stages $stage]} {
    fail "unknown stage $stage, expected some of [dict keys $flow_stages]"
  }
  foreach suffix {odb log} {
    if {![file readable $build_dir/$stage.$suffix]} {
      fail "missing stage file $build_dir/$stage.$suffix"
    }
  }
}
if {![file readable $netlist_file]} {
  fail "missing synthesized netlist $netlist_file"
}

# Synthesized cells: name and master of every instance line
set synthesized {}
set netlist [open $netlist_file]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master name]} {
    dict set synthesized [string map {\\ {}} $name] $master
  }
}
close $netlist
if {[dict size $synthesized] == 0} {
  fail "no instance read from $netlist_file"
}

# Classes, in the order of the table. Units of synthesis are added as found.
set unit_classes {}
dict for {name master} $synthesized {
  if {[regexp {^(u_[^./]+)[./]} $name -> unit]} {
    dict set unit_classes $unit 1
  }
}
set unit_classes [concat [lsort [dict keys $unit_classes]] top]
set added_classes {
  tie         "tie cells"
  ports       "port buffers"
  electrical  "electrical repair"
  placement   "repair in timing-driven placement"
  setup_buf   "setup repair, buffers"
  setup_logic "setup repair, rebuilt logic"
  setup_clone "setup repair, clones"
  hold        "hold buffers"
  clock_tree  "clock tree buffers"
  macro_taps  "macro clock taps"
  gate_repeaters "clock gate repeaters"
  clock_delay "register clock delay"
  spares      "spare cells and their ties"
  scan        "scan"
  other       "unclassified"
}
set class_labels {}
foreach unit $unit_classes {
  dict set class_labels unit:$unit "synthesized, $unit"
}
dict set class_labels synth_buf "synthesized buffers"
dict set class_labels macros "macros"
dict set class_labels taps "taps and end caps"
dict set class_labels fill "fill and decap"
set class_labels [dict merge $class_labels $added_classes]
set synthesized_classes [concat [lmap unit $unit_classes { list unit:$unit }] synth_buf macros]

# The placement stages run no setup repair, so cells with the setup repair's
# names that first appear before the clock tree come from the buffering and
# sizing inside timing-driven global placement.
set tree_stage_index [lsearch [dict keys $flow_stages] 6_cts]

proc classify {name master type first_stage} {
  global synthesized flow_stages tree_stage_index
  if {$type eq "BLOCK"} {
    return macros
  }
  if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $master]} {
    return fill
  }
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type] || [string match TAPCELL* $master]} {
    return taps
  }
  if {[dict exists $synthesized $name]} {
    if {[regexp {^(BUF|HB)} [dict get $synthesized $name]]} {
      return synth_buf
    }
    if {[regexp {^(u_[^./]+)[./]} $name -> unit]} {
      return unit:$unit
    }
    return unit:top
  }
  if {[regexp {^(scan_tie_low|lockup[0-9_].*)$} $name]} {
    return scan
  }
  if {[regexp {^spare_[0-9]+_} $name]} {
    return spares
  }
  if {$type in {CORE_TIEHIGH CORE_TIELOW} || [regexp {^TIE(HI|LO)} $master]} {
    return tie
  }
  if {[regexp {^(input|output)[0-9]+$} $name] || [regexp {^(scan_en|test_mode)_buffer[0-9]*$} $name]} {
    return ports
  }
  if {[regexp {^macro_clock_(buffer|repeater)_[0-9]+$} $name]} {
    return macro_taps
  }
  if {[regexp {^clk(buf|load|inv)_} $name]} {
    return clock_tree
  }
  if {[regexp {^clock_gate_repeater[0-9]*$} $name]} {
    return gate_repeaters
  }
  if {[regexp {^reg_clock_delay_[0-9]+$} $name]} {
    return clock_delay
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return hold
  }
  if {[regexp {^(load_slew|load_cap|wire|max_cap|max_length|fanout|max_fanout)[0-9]+$} $name]} {
    return electrical
  }
  if {[regexp {^(rebuffer|split|clone|remap)[0-9]+$} $name -> kind]} {
    if {[lsearch [dict keys $flow_stages] $first_stage] < $tree_stage_index} {
      return placement
    }
    return [dict get {rebuffer setup_buf split setup_buf clone setup_clone remap setup_logic} $kind]
  }
  return other
}

proc name_pattern {name} {
  regsub -all {[0-9]+} $name N
}

proc increment {variable args} {
  upvar $variable counts
  set value [expr {[dict exists $counts {*}$args] ? [dict get $counts {*}$args] : 0}]
  dict set counts {*}$args [expr {$value + 1}]
}

proc add_to {variable amount args} {
  upvar $variable sums
  set value [expr {[dict exists $sums {*}$args] ? [dict get $sums {*}$args] : 0.0}]
  dict set sums {*}$args [expr {$value + $amount}]
}

proc lookup {values args} {
  expr {[dict exists $values {*}$args] ? [dict get $values {*}$args] : 0}
}

# Each stage in turn. A name keeps the stage where it first appears, and
# what leaves a stage is counted under its class at the stage before.
set first_seen {}
set previous {}
set counts {}
set new_counts {}
set gone_counts {}
set new_area {}
set gone_area {}
set gone_buffers {}
set swapped_flops {}
set other_patterns {}
set log_counts {}
set named_new {}
set buffer_classes {synth_buf ports electrical placement setup_buf hold}
set name_checks {
  port_buffers  {^(input|output)[0-9]+$}
  macro_buffers {^macro_clock_buffer_[0-9]+$}
}
foreach stage $stages {
  if {[ord::get_db_block] ne "NULL"} {
    ord::clear
  }
  read_db $build_dir/$stage.odb
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail "$build_dir/$stage.odb holds no design"
  }
  set units [$block getDbUnitsPerMicron]

  set present {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $first_seen $name]} {
      dict set first_seen $name $stage
    }
    set class [classify $name $master_name [$master getType] [dict get $first_seen $name]]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    dict set present $name [list $class $master_name $area]
    increment counts $stage $class
    if {[dict get $first_seen $name] eq $stage && $stage ne [lindex $stages 0]} {
      increment new_counts $stage $class
      add_to new_area $area $stage $class
      foreach {check pattern} $name_checks {
        if {[regexp $pattern $name]} {
          increment named_new $stage $check
        }
      }
    }
    if {$class eq "other"} {
      increment other_patterns [name_pattern $name] $stage
    }
    if {[string match SDF* $master_name] && [dict exists $synthesized $name] && ![string match SDF* [dict get $synthesized $name]]
        && !([dict exists $previous $name] && [string match SDF* [lindex [dict get $previous $name] 1]])} {
      increment swapped_flops $stage
    }
  }
  dict for {name entry} $previous {
    if {![dict exists $present $name]} {
      lassign $entry class master_name area
      increment gone_counts $stage $class
      add_to gone_area $area $stage $class
      if {$class in $buffer_classes} {
        increment gone_buffers $stage
      }
    }
  }
  set previous $present
  puts "read $stage: [dict size $present] instances"

  # The stage log's own counts
  set log [open $build_dir/$stage.log]
  set text [read $log]
  close $log
  foreach {key pattern} {
    endcaps    {TAP-0004\] Inserted ([0-9]+) endcaps}
    tapcells   {TAP-0005\] Inserted ([0-9]+) tapcells}
    inputs     {RSZ-0027\] Inserted ([0-9]+) (?:\S+ )?input buffers}
    outputs    {RSZ-0028\] Inserted ([0-9]+) (?:\S+ )?output buffers}
    electrical {RSZ-0038\] Inserted ([0-9]+) buffers in}
    setup      {RSZ-0040\] Inserted ([0-9]+) buffers\.}
    removed    {RSZ-0059\] Removed ([0-9]+) buffers}
    hold       {RSZ-0032\] Inserted ([0-9]+) hold buffers}
    clock      {CTS-0018\]\s+Created ([0-9]+) clock buffers}
    scan_swap  {scan swap: ([0-9]+) x}
    filler     {DPL-0001\] Placed ([0-9]+) filler instances}
    gpl_area   {GPL-0107\] Timing-driven: repair_design delta area: ([0-9.]+) um}
  } {
    foreach {match value} [regexp -all -inline $pattern $text] {
      add_to log_counts $value $stage $key
    }
  }
  dict set log_counts $stage macro_clocks [llength [regexp -all -inline -line {^macro clock [^ ]+: } $text]]
}

# Tables
set output [open $table_file w]
proc emit {line} {
  global output
  puts $output $line
  puts $line
}

set short [lmap stage $stages { dict get $flow_stages $stage }]
set header [format "%-36s%s" class [join [lmap label $short { format %9s $label }] ""]]
set all_classes [dict keys $class_labels]
set layout_classes [dict keys $added_classes]

proc stage_row {label values} {
  format "%-36s%s" $label [join [lmap value $values { format %9s $value }] ""]
}

emit "Instances at each stage, by origin ([dict size $synthesized] cells in the synthesized netlist)"
emit $header
foreach class $all_classes {
  if {$class eq "tie"} {
    emit [stage_row "synthesized, all" [lmap stage $stages {
      tcl::mathop::+ {*}[lmap synthesized_class $synthesized_classes { lookup $counts $stage $synthesized_class }]
    }]]
  }
  emit [stage_row [dict get $class_labels $class] [lmap stage $stages { lookup $counts $stage $class }]]
}
emit [stage_row "added after synthesis" [lmap stage $stages {
  tcl::mathop::+ {*}[lmap class $layout_classes { lookup $counts $stage $class }]
}]]
emit [stage_row "placed cells (no macros, taps, fill)" [lmap stage $stages {
  expr {[tcl::mathop::+ {*}[lmap class $all_classes { lookup $counts $stage $class }]] \
    - [lookup $counts $stage macros] - [lookup $counts $stage taps] - [lookup $counts $stage fill]}
}]]
emit [stage_row "total" [lmap stage $stages {
  tcl::mathop::+ {*}[lmap class $all_classes { lookup $counts $stage $class }]
}]]

emit ""
emit "Instances that first appear at each stage (+) and that leave it (-)"
emit $header
foreach class $all_classes {
  set added [lmap stage $stages { lookup $new_counts $stage $class }]
  set removed [lmap stage $stages { lookup $gone_counts $stage $class }]
  if {[tcl::mathop::+ {*}$added {*}$removed] == 0} {
    continue
  }
  emit [stage_row "[dict get $class_labels $class] +" $added]
  if {[tcl::mathop::+ {*}$removed] > 0} {
    emit [stage_row "[dict get $class_labels $class] -" [lmap value $removed { expr {$value ? "-$value" : 0} }]]
  }
}

set last [lindex $stages end]
set synthesized_present [tcl::mathop::+ {*}[lmap class $synthesized_classes { lookup $counts $last $class }]]
emit ""
emit "At $last: [dict size $synthesized] synthesized cells, $synthesized_present still present,\
[expr {[dict size $synthesized] - $synthesized_present}] removed or rebuilt by the layout"
foreach class $layout_classes {
  set count [lookup $counts $last $class]
  if {$count > 0} {
    emit [format "  %-34s %7d" [dict get $class_labels $class] $count]
  }
}
emit [format "  %-34s %7d" "added after synthesis" [tcl::mathop::+ {*}[lmap class $layout_classes { lookup $counts $last $class }]]]

emit ""
if {[dict size $other_patterns] == 0} {
  emit "Unclassified instances: none"
} else {
  emit "Unclassified instances, by name pattern"
  emit $header
  dict for {pattern by_stage} $other_patterns {
    emit [stage_row $pattern [lmap stage $stages { lookup $by_stage $stage }]]
  }
}

# The logs count events within a stage, the names only what is left at its
# end, so a buffer that a later step of the same stage removes shows as a
# difference.
emit ""
emit "Counts of the stage logs against the names"
emit [format "%-16s %-34s %8s %8s  %s" stage check log names verdict]
set verdicts {}
proc cross_check {stage label logged named} {
  global verdicts
  if {$logged eq ""} {
    set verdict unchecked
  } elseif {$logged == $named} {
    set verdict same
  } else {
    set verdict "differs by [expr {$named - $logged}]"
  }
  increment verdicts [lindex $verdict 0]
  emit [format "%-16s %-34s %8s %8s  %s" $stage $label $logged $named $verdict]
}

proc logged {stage args} {
  global log_counts
  set found 0
  set total 0
  foreach key $args {
    if {[dict exists $log_counts $stage $key]} {
      set found 1
      set total [expr {$total + round([dict get $log_counts $stage $key])}]
    }
  }
  expr {$found ? $total : ""}
}

foreach stage [lrange $stages 1 end] {
  set checks [list \
    "taps and end caps"   [logged $stage endcaps tapcells]  [lookup $new_counts $stage taps] \
    "port buffers, input and output" [logged $stage inputs outputs] [lookup $named_new $stage port_buffers] \
    "test port buffers"  ""                                [expr {[lookup $new_counts $stage ports] - [lookup $named_new $stage port_buffers]}] \
    "tie cells"           ""                                [lookup $new_counts $stage tie] \
    "electrical repair"   [logged $stage electrical]        [lookup $new_counts $stage electrical] \
    "repair in timing-driven placement" ""                  [lookup $new_counts $stage placement] \
    "setup repair, buffers" [logged $stage setup]           [lookup $new_counts $stage setup_buf] \
    "setup repair, rebuilt logic" ""                        [lookup $new_counts $stage setup_logic] \
    "setup repair, clones" ""                               [lookup $new_counts $stage setup_clone] \
    "hold buffers"        [logged $stage hold]              [lookup $new_counts $stage hold] \
    "clock tree buffers"  [logged $stage clock]             [lookup $new_counts $stage clock_tree] \
    "macros hung on taps" [expr {[logged $stage macro_clocks] ? [logged $stage macro_clocks] : ""}] \
                          [lookup $named_new $stage macro_buffers] \
    "scan flops swapped"  [logged $stage scan_swap]         [lookup $swapped_flops $stage] \
    "scan cells"          ""                                [lookup $new_counts $stage scan] \
    "fill and decap"      [logged $stage filler]            [lookup $new_counts $stage fill] \
  ]
  foreach {label log_value named} $checks {
    if {$log_value eq "" && $named == 0} {
      continue
    }
    cross_check $stage $label $log_value $named
  }
  set removed [logged $stage removed]
  if {$removed ne "" || [lookup $gone_buffers $stage] > 0} {
    cross_check $stage "buffers removed" $removed [lookup $gone_buffers $stage]
  }
  set area [logged $stage gpl_area]
  if {$area ne ""} {
    set area [format %.1f [dict get $log_counts $stage gpl_area]]
    set net_area [expr {[lookup $new_area $stage placement] - [tcl::mathop::+ 0.0 {*}[dict values [lookup $gone_area $stage]]]}]
    emit [format "%-16s %-34s %8s %8.1f  %s" $stage "placement repair area, um2" $area $net_area \
      "new cells less removed ones, sizing not counted"]
  }
}

emit ""
set other_total [lookup $counts $last other]
emit [format "added_cells %s: %d added after synthesis at %s, unclassified %d, log checks %s" \
  $build_dir [tcl::mathop::+ {*}[lmap class $layout_classes { lookup $counts $last $class }]] $last $other_total \
  [join [lmap verdict {same differs unchecked} { format "%d %s" [lookup $verdicts $verdict] $verdict }] ", "]]
close $output
