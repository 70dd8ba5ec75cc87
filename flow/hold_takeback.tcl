# Hold buffers taken back where their paths meet the margin without them

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
set_thread_count $thread_count
source $::env(FLOW_DIR)/corners.tcl
read_db $build_dir/8_recover.odb

foreach name {takeback_margin_fast takeback_margin_slow} {
  if {![info exists ::$name]} {
    error "$name is not set, which a revision's settings must give"
  }
}

# Both modes, the shift mode at SS and FF in scenes of its own
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
set shift_sdc [expr {[info exists ::env(SDC_SHIFT)] ? $::env(SDC_SHIFT)
                     : [string map {.func.sdc .shift.sdc} $::env(SDC_FUNC)]}]
read_sdc -mode shift $shift_sdc
foreach {scene suffix} {shift_slow SS shift_fast FF} {
  define_scene $scene -mode shift \
    -liberty [concat [lmap library [get_libs *_${suffix}_*] { get_name $library }] $macro_masters]
}
set_mode func
set timing_corners {slow typical fast shift_slow shift_fast}
source $::env(FLOW_DIR)/parasitics.tcl
use_extraction_rules $platform_dir/rcx_patterns.rules
source $::env(FLOW_DIR)/routing.tcl

set block [ord::get_db_block]

# Recovery swaps masters and keeps every wire, so the extraction of detailed
# routing still holds. That is checked twice: the wires read here against
# those of the DEF it was extracted from, and every wired net against the file.
proc net_section_sum {def} {
  lindex [exec sed -n {/^NETS /,/^END NETS/p} $def | md5sum] 0
}
set start_def $build_dir/8_takeback.start.def
write_def $start_def
if {[net_section_sum $start_def] ne [net_section_sum $build_dir/8_detail_route.def]} {
  error "the wires of 8_recover.odb are not those of 8_detail_route.def, so 8_detail_route.spef does not hold"
}
file delete $start_def
read_spef $build_dir/8_detail_route.spef

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found ([0-9]+) partially unannotated} $annotation -> partial] || $partial > 0} {
  error "8_detail_route.spef covers some nets only in part:\n$annotation"
}
set unwired 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet -of_objects [get_ports -quiet $name]]}]
  if {$net in {"" NULL}} {
    incr unwired
    continue
  }
  set db_net [$block findNet [get_full_name $net]]
  if {$db_net eq "NULL"} {
    set db_net [$block findNet [string map {[ \\[ ] \\]} [get_full_name $net]]]
  }
  if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} {
    error "net [$db_net getName] is routed but has no parasitics in 8_detail_route.spef"
  }
  incr unwired
}
puts "parasitics: $unwired drivers without them, none of them on a routed net"

proc hold_scene_label {scene} {
  dict get {fast "func FF" slow "func SS" shift_fast "shift FF" shift_slow "shift SS"} $scene
}
# Scenes that tie for the least room, named together where both modes do
proc bound_label {scenes} {
  set labels {}
  foreach {func shift corner} {fast shift_fast FF slow shift_slow SS} {
    if {$func in $scenes && $shift in $scenes} {
      lappend labels "$corner both modes"
    } elseif {$func in $scenes} {
      lappend labels "func $corner"
    } elseif {$shift in $scenes} {
      lappend labels "shift $corner"
    }
  }
  expr {[llength $labels] ? [join $labels ", "] : "none"}
}
proc hold_margin_of {scene} {
  expr {[string match *fast $scene] ? $::takeback_margin_fast : $::takeback_margin_slow}
}
proc worst {scene kind} {
  lindex [corner_slack $scene $kind] 0
}
set hold_scenes {fast slow shift_fast shift_slow}

set start_slack {}
foreach scene $timing_corners {
  foreach kind {max min} {
    dict set start_slack $scene $kind [worst $scene $kind]
  }
}
report_corner_slack stdout start

# Candidates: buffers that the hold repair named hold<n>. Clock tree cells,
# spares and the register clock's delay chain never match, and the tree is
# excluded again by its nets in case a repair named a cell there.
set tree_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set tree_cells [[$iterm getInst] getName] 1
    }
  }
}
set start_names {}
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set start_names $name [[$inst getMaster] getName]
  if {[regexp {^hold[0-9]+$} $name] && ![dict exists $tree_cells $name] && ![$inst isDoNotTouch]
      && [regexp {^(HB|BUF)} [[$inst getMaster] getName]]} {
    lappend candidates $name
  }
}
set hold_names [lmap name [dict keys $start_names] {
  if {![regexp {^hold[0-9]+$} $name]} continue
  set name
}]
puts "hold buffers: [llength $hold_names], [llength $candidates] of them candidates"

# Class of a hold path, as the hold buffer table gives it
proc cell_kind {cell} {
  if {$cell eq ""} {
    return other
  }
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    return macro
  }
  expr {[get_property $cell is_sequential] ? "flop" : "other"}
}
proc clock_name {clock} {
  expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}
}
proc path_class {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[get_property $start is_port] || [get_property $end is_port]} {
    return port
  }
  if {[clock_name [get_property $path_end startpoint_clock]] ne [clock_name [get_property $path_end endpoint_clock]]} {
    return inter_clock
  }
  set start_kind [cell_kind [get_property $start instance]]
  set end_kind [cell_kind [get_property $end instance]]
  if {$end_kind eq "macro"} {
    return macro
  }
  if {$end_kind eq "flop" && [get_property $end lib_pin_name] eq "SI" && $start_kind eq "flop"} {
    return scan_shift
  }
  expr {$end_kind eq "flop" ? "function" : "other"}
}
proc buffer_class {name} {
  foreach scene $::hold_scenes {
    set path_end [lindex [find_timing_paths -path_delay min -through [get_pins $name/Y] -scene $scene -group_path_count 1] 0]
    if {$path_end ne ""} {
      return [path_class $path_end]
    }
  }
  return untimed
}
set classes {port inter_clock macro scan_shift function other untimed}

# Reach of each buffer: the worst hold path to every endpoint behind it, for
# each edge at the endpoint, with the buffer's own delay on that path. The
# two edges are kept apart because a buffer's fall delay can exceed its rise
# delay by more than the two slacks differ. Endpoints more than the window
# above the margin are left out. A batch that takes more than that from one
# of them is left to the trial and to the checks after routing.
set window 300.0
set class {}
foreach name $hold_names {
  dict set class $name [buffer_class $name]
}
set reach {}
set buffer_delay {}
foreach name $candidates {
  set largest 0.0
  foreach scene $hold_scenes {
    set ends {}
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -path_delay min_$edge -through [get_pins $name/Y] -scene $scene \
                          -endpoint_path_count 1 -group_path_count 100000 \
                          -slack_max [expr {[hold_margin_of $scene] + $window}]] {
        set input ""
        set delay 0.0
        foreach point [get_property $path_end points] {
          set pin_name [get_full_name [get_property $point pin]]
          if {$pin_name eq "$name/A"} {
            set input [get_property $point arrival]
          } elseif {$pin_name eq "$name/Y" && $input ne ""} {
            set delay [expr {[get_property $point arrival] - $input}]
          }
        }
        lappend ends [list [get_full_name [get_property $path_end endpoint]] $edge [get_property $path_end slack] $delay]
        if {$scene eq "fast"} {
          set largest [expr {max($largest, $delay)}]
        }
      }
    }
    dict set reach $name $scene $ends
  }
  dict set buffer_delay $name $largest
}

# Decision, buffer by buffer with the smallest delay first, so that a chain
# gives up as many buffers as its room allows. A buffer goes if every path
# through it still meets the margin after its own delay, the guard and the
# delays of the buffers already taken from paths to the same endpoint. The
# paths through those buffers count at their own worst slack, so two buffers
# in parallel to one endpoint are charged as if in series.
# The guard stands for what the delay leaves out: the driver's sharper edge
# at the loads, and a merged net routed straighter than the two it replaces.
set estimate_guard 2.0
set loss {}
set charged {}
set least {}
set taken {}
set kept {}
set bound {}
set room_left {}
set order [lsort -real -index 1 [lmap name [lsort $candidates] { list $name [dict get $buffer_delay $name] }]]
foreach entry $order {
  set name [lindex $entry 0]
  set rooms {}
  foreach scene $hold_scenes {
    foreach end [dict get $reach $name $scene] {
      lassign $end endpoint edge slack delay
      set key [list $scene $endpoint $edge]
      set spent [expr {[dict exists $loss $key] ? [dict get $loss $key] : 0.0}]
      set floor [expr {[dict exists $least $key] ? min([dict get $least $key], $slack) : $slack}]
      set room [expr {$floor - $spent - $delay - $estimate_guard - [hold_margin_of $scene]}]
      if {![dict exists $rooms $scene] || $room < [dict get $rooms $scene]} {
        dict set rooms $scene $room
      }
    }
  }
  set tightest [expr {[dict size $rooms] ? [tcl::mathfunc::min {*}[dict values $rooms]] : ""}]
  dict set bound $name none
  if {$tightest ne ""} {
    dict set bound $name [bound_label [lmap {scene room} $rooms {
      if {$room > $tightest + 0.05} continue
      set scene
    }]]
  }
  dict set room_left $name $tightest
  if {$tightest ne "" && $tightest < 0} {
    dict set kept $name "room at [dict get $bound $name]"
    continue
  }
  lappend taken $name
  foreach scene $hold_scenes {
    foreach end [dict get $reach $name $scene] {
      lassign $end endpoint edge slack delay
      set key [list $scene $endpoint $edge]
      dict set loss $key [expr {([dict exists $loss $key] ? [dict get $loss $key] : 0.0) + $delay + $estimate_guard}]
      dict set least $key [expr {[dict exists $least $key] ? min([dict get $least $key], $slack) : $slack}]
      dict lappend charged $key $name
    }
  }
}
puts "estimate: [llength $taken] of [llength $candidates] buffers can go"

proc endpoint_pin {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  expr {$pin ne "" ? $pin : [get_ports -quiet [string map {[ \\[ ] \\]} $name]]}
}
proc end_slack {scene endpoint edge} {
  set path_end [lindex [find_timing_paths -path_delay min_$edge -to [endpoint_pin $endpoint] -scene $scene -group_path_count 1] 0]
  expr {$path_end eq "" ? "" : [get_property $path_end slack]}
}

# The estimate of an endpoint's slack after the batch, guard left out, for
# comparison with the trial and with the extraction
set start_end_slack {}
dict for {key names} $charged {
  dict set start_end_slack $key [end_slack {*}$key]
}
proc estimate {key} {
  set names [dict get $::charged $key]
  set through [expr {[dict get $::least $key] - [dict get $::loss $key] + $::estimate_guard * [llength $names]}]
  set other [dict get $::start_end_slack $key]
  expr {$other eq "" ? $through : min($other, $through)}
}

# remove_buffers with no names strips every buffer of the design, the clock
# trees' too, so the call is guarded.
proc take_out {names} {
  if {![llength $names]} {
    return
  }
  foreach name $names {
    if {![regexp {^hold[0-9]+$} $name]} {
      error "$name is not a hold buffer"
    }
  }
  remove_buffers [get_cells $names]
}

# Nets that a batch merges, each with every buffer of its chain
proc net_root {parents_name net} {
  upvar $parents_name parents
  while {[dict get $parents $net] ne $net} {
    set net [dict get $parents $net]
  }
  return $net
}
proc merged_nets {names} {
  set block [ord::get_db_block]
  set parents {}
  set inputs {}
  foreach name $names {
    set inst [$block findInst $name]
    set input [[[$inst findITerm A] getNet] getName]
    set output [[[$inst findITerm Y] getNet] getName]
    foreach net [list $input $output] {
      if {![dict exists $parents $net]} {
        dict set parents $net $net
      }
    }
    dict set parents [net_root parents $output] [net_root parents $input]
    dict set inputs $name $input
  }
  set members {}
  dict for {name input} $inputs {
    dict lappend members [net_root parents $input] $name
  }
  set result {}
  foreach net [dict keys $parents] {
    dict set result $net [dict get $members [net_root parents $net]]
  }
  return $result
}

# Buffers behind the nets of a path
proc path_buffers {path_end merged} {
  set found {}
  foreach point [get_property $path_end points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {$net ni {"" NULL} && [dict exists $merged [get_full_name $net]]} {
      lappend found {*}[dict get $merged [get_full_name $net]]
    }
  }
  return $found
}

# Trial of the batch on estimated wires for the merged nets. Buffers behind
# an endpoint that misses the hold margin, behind a setup path under the
# floor at SS or behind a net over a limit stay. The floor is the setup
# slack at SS before, or the recovery's guard where that is lower.
set setup_floor [expr {min([dict get $start_slack slow max], $recovery_guard)}]
set estimate_errors {}
for {set attempt 1} {$attempt <= 4 && [llength $taken]} {incr attempt} {
  set merged [merged_nets $taken]
  trial_begin
  take_out $taken
  set back {}
  foreach scene $hold_scenes {
    set margin [hold_margin_of $scene]
    foreach path_end [find_timing_paths -path_delay min -scene $scene -slack_max $margin \
                        -group_path_count 100000 -endpoint_path_count 1] {
      set found [path_buffers $path_end $merged]
      foreach edge {rise fall} {
        set key [list $scene [get_full_name [get_property $path_end endpoint]] $edge]
        if {[dict exists $charged $key]} {
          lappend found {*}[dict get $charged $key]
        }
      }
      foreach name $found {
        if {![dict exists $back $name]} {
          dict set back $name "hold at [hold_scene_label $scene] in the trial"
        }
      }
    }
  }
  foreach path_end [find_timing_paths -path_delay max -scene slow -slack_max $setup_floor \
                      -group_path_count 100000 -endpoint_path_count 1] {
    foreach name [path_buffers $path_end $merged] {
      if {![dict exists $back $name]} {
        dict set back $name "setup at SS in the trial"
      }
    }
  }
  foreach net [limit_nets] {
    if {[dict exists $merged [$net getName]]} {
      foreach name [dict get $merged [$net getName]] {
        if {![dict exists $back $name]} {
          dict set back $name "limit in the trial"
        }
      }
    }
  }
  if {$attempt == 1} {
    # Estimate against the trial, at every endpoint that the batch charges
    dict for {key names} $charged {
      set slack [end_slack {*}$key]
      if {$slack ne ""} {
        lappend estimate_errors [expr {$slack - [estimate $key]}]
      }
    }
  }
  trial_undo
  set back [dict filter $back script {name reason} { expr {$name in $taken} }]
  puts "trial $attempt: [llength $taken] buffers out, [dict size $back] put back"
  if {![dict size $back]} {
    break
  }
  dict for {name reason} $back {
    dict set kept $name $reason
  }
  set taken [lmap name $taken {
    if {[dict exists $back $name]} continue
    set name
  }]
}

# The trial must be undone wires and all, and the parasitics with it.
sta::redirect_string_begin
report_parasitic_annotation
set annotation_after [sta::redirect_string_end]
if {[lindex [regexp -inline {Found ([0-9]+) unannotated} $annotation] 1] ne [lindex [regexp -inline {Found ([0-9]+) unannotated} $annotation_after] 1]} {
  error "the trial left parasitics behind:\n$annotation_after"
}

# Removal and the new routes of the merged nets
set pin_keepouts [routing_keepouts]
set merged [merged_nets $taken]
global_route -start_incremental
take_out $taken
set not_removed [lmap name $taken {
  if {[$block findInst $name] eq "NULL"} continue
  set name
}]
foreach name $not_removed {
  dict set kept $name "not removable"
}
set taken [lmap name $taken {
  if {$name in $not_removed} continue
  set name
}]
set touched {}
foreach net_name [dict keys $merged] {
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    lappend touched $net
  }
}
set ripped [rip_up $touched]
global_route -end_incremental
puts "removed [llength $taken] hold buffers, [llength $touched] nets merged, $ripped of them still wired and ripped up"

set drc_report $build_dir/8_takeback.drc.rpt
proc route_and_extract {drc_report} {
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  clean_routes $drc_report
  write_def $::build_dir/8_takeback.def
  read_routed_parasitics $::build_dir/8_takeback.def $::build_dir/8_takeback.spef
}
route_and_extract $drc_report
report_corner_slack stdout routed

# Estimate against the extraction, before any repair
set routed_errors {}
dict for {key names} $charged {
  set still [lmap name $names {
    if {[$block findInst $name] ne "NULL"} continue
    set name
  }]
  set slack [end_slack {*}$key]
  if {$slack ne "" && [llength $still] == [llength $names]} {
    lappend routed_errors [expr {$slack - [estimate $key]}]
  }
}

# Endpoints under the hold margin of their scene, and the other limits
proc misses {} {
  set result {}
  foreach scene $::hold_scenes {
    set count [llength [find_timing_paths -path_delay min -scene $scene -slack_max [hold_margin_of $scene] \
                          -group_path_count 100000 -endpoint_path_count 1]]
    if {$count} {
      dict set result $scene $count
    }
  }
  foreach scene $::timing_corners {
    if {[worst $scene max] < 0} {
      dict set result setup_$scene 1
    }
  }
  if {[worst typical min] < 0} {
    dict set result hold_typical 1
  }
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$limits} {
    dict set result limits $limits
  }
  return $result
}

# Repair of what misses, then the same routing again. Hold repair aims at
# the larger margin of the scenes that miss, since it takes one for all.
set rounds 0
for {set round 1} {1} {incr round} {
  set missed [misses]
  puts "round $round: [expr {[dict size $missed] ? $missed : "nothing missed"}]"
  if {![dict size $missed]} {
    break
  }
  if {$round > 4} {
    error "hold takeback left misses after [expr {$round - 1}] rounds: $missed"
  }
  incr rounds
  set hold_missed [lmap scene $hold_scenes {
    if {![dict exists $missed $scene]} continue
    set scene
  }]
  if {[dict exists $missed hold_typical] && ![llength $hold_missed]} {
    lappend hold_missed fast
  }
  set limit_nets [expr {[dict exists $missed limits] ? [limit_nets] : {}}]
  global_route -start_incremental
  if {[llength [dict filter $missed key setup_*]]} {
    repair_timing -setup -setup_margin $setup_floor
  }
  if {[llength $hold_missed]} {
    set margin [tcl::mathfunc::max {*}[lmap scene $hold_missed { hold_margin_of $scene }]]
    # Left to itself the repair also pads ends that meet the margin: 459
    # buffers for one endpoint that missed on the base of release 1.3.
    repair_timing -hold -hold_margin $margin {*}$::hold_missed_options
  }
  if {[llength $limit_nets]} {
    repair_limits
  }
  detailed_placement
  check_placement
  rip_up [lmap net $limit_nets {
    if {[catch {$net getName}]} continue
    set net
  }]
  global_route -end_incremental
  route_and_extract $drc_report
  report_corner_slack stdout "round $round"
}

foreach keepout $pin_keepouts {
  odb::dbObstruction_destroy $keepout
}
drt::check_drc -output_file $drc_report
set violations [count_violations $drc_report]
puts "router violations: $violations"
if {$violations > 0} {
  error "$violations router violations after the takeback, see $drc_report"
}

global_connect
write_db $build_dir/8_takeback.odb
write_def $build_dir/8_takeback.def

# Record
set added {}
set resized 0
set after_names {}
set removed {}
foreach name $taken {
  dict set removed $name 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set hold [regexp {^hold[0-9]+$} $name]
  # The repair may give a new buffer the name of one taken out.
  if {$hold && (![dict exists $start_names $name] || [dict exists $removed $name])} {
    lappend added $name
    dict set class $name [buffer_class $name]
    dict set kept $name "added by the repair"
  } elseif {[dict exists $start_names $name] && [dict get $start_names $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$hold} {
    lappend after_names $name
  }
}

proc count_of {names} {
  set counts {}
  foreach name $names {
    dict incr counts [dict get $::class $name]
  }
  return $counts
}
proc lookup {values key} {
  expr {[dict exists $values $key] ? [dict get $values $key] : 0}
}
set before_counts [count_of $hold_names]
set taken_counts [count_of $taken]
set added_counts [count_of $added]
set after_counts [count_of $after_names]

set record [open $build_dir/8_takeback.rpt w]
puts $record "Hold buffer takeback on 8_recover"
puts $record [format "margins: FF %.1f ps, SS %.1f ps, in both modes; setup floor at SS %.1f ps; estimate guard %.1f ps a buffer" \
  $takeback_margin_fast $takeback_margin_slow $setup_floor $estimate_guard]
puts $record ""
puts $record [format "%-12s %8s %8s %8s %8s" class before removed repaired after]
foreach name [concat $classes all] {
  if {$name eq "all"} {
    puts $record [format "%-12s %8d %8d %8d %8d" all [llength $hold_names] [llength $taken] [llength $added] [llength $after_names]]
  } elseif {[lookup $before_counts $name] || [lookup $after_counts $name]} {
    puts $record [format "%-12s %8d %8d %8d %8d" $name [lookup $before_counts $name] [lookup $taken_counts $name] \
      [lookup $added_counts $name] [lookup $after_counts $name]]
  }
}

puts $record ""
puts $record "removed, by the mode and corner with the least room left"
set removed_classes [lsort -unique [lmap buffer $taken { dict get $class $buffer }]]
set removed_classes [lmap name $classes { if {$name ni $removed_classes} continue; set name }]
set labels [lsort -unique [lmap buffer $taken { dict get $bound $buffer }]]
set width [tcl::mathfunc::max 12 {*}[lmap label $labels { string length $label }]]
puts $record [format "%-${width}s %s" bound [join [lmap name $removed_classes { format %12s $name }] ""]]
foreach label $labels {
  set counts {}
  foreach buffer $taken {
    if {[dict get $bound $buffer] eq $label} {
      dict incr counts [dict get $class $buffer]
    }
  }
  puts $record [format "%-${width}s %s" $label [join [lmap name $removed_classes { format %12d [lookup $counts $name] }] ""]]
}

puts $record ""
puts $record "kept, by reason"
set kept_classes [lsort -unique [lmap buffer [dict keys $kept] { dict get $class $buffer }]]
set kept_classes [lmap name $classes { if {$name ni $kept_classes} continue; set name }]
set width [tcl::mathfunc::max 12 {*}[lmap reason [dict values $kept] { string length $reason }]]
puts $record [format "%-${width}s %s" reason [join [lmap name $kept_classes { format %12s $name }] ""]]
foreach reason [lsort -unique [dict values $kept]] {
  set counts {}
  dict for {buffer value} $kept {
    if {$value eq $reason} {
      dict incr counts [dict get $class $buffer]
    }
  }
  puts $record [format "%-${width}s %s" $reason [join [lmap name $kept_classes { format %12d [lookup $counts $name] }] ""]]
}

proc spread {values} {
  if {![llength $values]} {
    return "none"
  }
  set sorted [lsort -real $values]
  set under [llength [lmap value $sorted { if {$value >= 0} continue; set value }]]
  format "%d endpoints, least %.1f ps, median %.1f ps, %d under the estimate" [llength $sorted] \
    [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] $under
}
puts $record ""
puts $record "hold slack over the estimate, guard left out"
puts $record "  trial, estimated wires: [spread $estimate_errors]"
puts $record "  routed and extracted:   [spread $routed_errors]"

puts $record ""
puts $record [format "%-16s %10s %10s" "worst slack, ps" before after]
foreach scene $hold_scenes {
  puts $record [format "%-16s %10.1f %10.1f" "hold [hold_scene_label $scene]" [dict get $start_slack $scene min] [worst $scene min]]
}
puts $record [format "%-16s %10.1f %10.1f" "hold func TT" [dict get $start_slack typical min] [worst typical min]]
puts $record [format "%-16s %10.1f %10.1f" "setup func SS" [dict get $start_slack slow max] [worst slow max]]
puts $record ""
puts $record "repair rounds: $rounds, cells resized: $resized, router violations: $violations"
puts $record [format "slew violations %d, capacitance violations %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $record

# Decisions, for the table of the hold buffers that remain
set table [open $build_dir/8_takeback.buffers.tsv w]
puts $table [join {buffer class decision reason delay_ff_ps room_ps guard_ps} \t]
foreach name [lsort -dictionary -unique [concat $hold_names $added]] {
  if {$name in $added} {
    set decision added
    set reason [dict get $kept $name]
  } elseif {[dict exists $removed $name]} {
    set decision removed
    set reason [expr {[dict get $bound $name] eq "none" ? "no path near the margin" : "least room at [dict get $bound $name]"}]
  } elseif {[dict exists $kept $name]} {
    set decision kept
    set reason [dict get $kept $name]
  } else {
    set decision kept
    set reason "not a candidate"
  }
  set delay [expr {[dict exists $buffer_delay $name] ? [format %.1f [dict get $buffer_delay $name]] : ""}]
  set room [expr {[dict exists $room_left $name] && [dict get $room_left $name] ne "" ? [format %.1f [dict get $room_left $name]] : ""}]
  puts $table [join [list $name [dict get $class $name] $decision $reason $delay $room $estimate_guard] \t]
}
close $table

puts [exec cat $build_dir/8_takeback.rpt]
report_corner_slack stdout takeback
