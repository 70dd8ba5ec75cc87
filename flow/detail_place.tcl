# Detailed placement and its reports

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
set_thread_count $thread_count
source $::env(FLOW_DIR)/libraries.tcl
read_db $build_dir/4_global_place.odb

read_constraints $::env(SDC_FUNC)
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/spares.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_macros
check_supplies

write_db $build_dir/5_detail_place.odb
write_def $build_dir/5_detail_place.def

# Timing at the slow corner, ideal clocks
set report [open $build_dir/5_detail_place.timing.rpt w]
estimate_parasitics -placement
puts $report "corner $timing_corner, mode func, wires estimated from placement"
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $report "setup WNS [format %.1f [expr {min(0.0, $setup_worst)}]] ps (worst slack [format %.1f $setup_worst])"
puts $report "setup TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $report "setup endpoints failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]"
puts $report "hold WNS [format %.1f [expr {min(0.0, $hold_worst)}]] ps (worst slack [format %.1f $hold_worst])"
puts $report "\n20 worst setup paths:"
puts $report [format "%10s  %-60s %s" slack startpoint endpoint]
set paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set rows [lmap path $paths {
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}]
foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
  lassign $row slack from to
  puts $report [format "%10.1f  %-60s %s" $slack $from $to]
}
close $report

# Cells by unit. Buffers of the ports, of repair (timing-driven placement
# included) and of hold carry the resizer's names and are counted apart.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set unit_cells {}
set unit_area {}
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set name [$inst getName]
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set unit taps
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match spare_* $name]} {
    set unit spares
  } elseif {[regexp {^hold[0-9]} $name]} {
    set unit hold_buffers
  } elseif {[regexp {^(input|output)[0-9]+} $name]} {
    set unit port_buffers
  } elseif {[regexp {^(wire|rebuffer|split|max_cap|max_length|clone)[0-9]+} $name]} {
    set unit repair
  } elseif {[regexp {^([^./]+)[./]} $name -> top_unit]} {
    set unit $top_unit
  } else {
    set unit top
  }
  dict incr unit_cells $unit
  dict set unit_area $unit [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] + $area : $area}]
  set cell_area [expr {$cell_area + $area}]
}

# Utilization over the rows, which are what the macros, their halos and the
# notch leave free
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $units / $units}]
}

set report [open $build_dir/5_detail_place.cells.rpt w]
puts $report [format "%-20s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $unit_cells]] {
  puts $report [format "%-20s %8d %12.1f" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit]]
}
if {![dict exists $unit_cells hold_buffers]} {
  puts $report [format "%-20s %8d %12.1f" hold_buffers 0 0.0]
}
puts $report [format "%-20s %8d %12.1f" total [tcl::mathop::+ {*}[dict values $unit_cells]] $cell_area]
puts $report ""
puts $report [format "free row area %.1f um2, cells %.1f um2 (taps %.1f)" $row_area $cell_area $tap_area]
puts $report [format "utilization %.1f %% (target %.1f +- %.1f)" [expr {100 * $cell_area / $row_area}] \
  $target_utilization $utilization_tolerance]
close $report

foreach name {timing cells} {
  set file [open $build_dir/5_detail_place.$name.rpt]
  puts [read $file]
  close $file
}
