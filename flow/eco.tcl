# Timing ECO on the routed base: resizing and threshold swaps at the ECO period

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
set_thread_count $thread_count
source $::env(FLOW_DIR)/corners.tcl
set eco_dir $::env(ECO_BUILD)
file mkdir $eco_dir
read_db $build_dir/9_final.odb

# Router rule violations in a check's report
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

# The start of the frozen-layout check
write_def $eco_dir/start.def

# The period comes from CORE_PERIOD_PS, which the ECO's make file sets.
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "CORE_PERIOD_PS is not set, so the SDC would time the base period"
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/parasitics.tcl
use_extraction_rules $platform_dir/rcx_patterns.rules

set drc_report $eco_dir/start.drc.rpt
drt::check_drc -output_file $drc_report
set start_violations [count_violations $drc_report]

read_routed_parasitics $eco_dir/start.def $eco_dir/start.spef
set start_slack {}
foreach corner $timing_corners {
  foreach kind {max min} {
    dict set start_slack $corner $kind [corner_slack $corner $kind]
  }
}
report_corner_slack stdout start

# The base as it stands
set block [ord::get_db_block]
proc is_physical {inst} {
  expr {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]}
}
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_physical $inst]} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}
set base_master [cell_masters]
set base_place {}
foreach inst [$block getInsts] {
  if {![is_physical $inst]} {
    dict set base_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}
set base_count [dict size $base_master]
set touch_limit [expr {int(0.02 * $base_count)}]
puts "logic instances: $base_count, at most $touch_limit may be touched"

# The clock tree is frozen: its buffers and gates keep their size and place.
set tree_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend tree_cells [[$iterm getInst] getName]
    }
  }
}
set tree_cells [lsort -unique $tree_cells]
set_dont_touch $tree_cells
puts "clock tree cells kept: [llength $tree_cells]"

# Spare cells
set spare_cells {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spare_cells [$inst getName]
  }
}
if {$spare_cells eq ""} {
  error "the base has no spare cells"
}
set_dont_touch $spare_cells
puts "spare cells kept: [llength $spare_cells]"

# Setup repair to a margin of 15 ps, so that a class of paths near the limit
# is taken where the repair can reach it, not only the endpoint that fails.
# On the base of release 1.0 those were the sorter's pairwise comparisons,
# the partial sums into the processing elements, the path memories' write
# data and two rate recovery controls. Fillers go first, so that grown cells
# find room.
set setup_margin 15
set hold_margin 10
remove_fillers

# Threshold swaps are taken from a trial repair and made outside the routing
# session. A cell of another threshold has the same pins, so its nets keep
# their wires, while the session would route every net of a changed cell
# again and lengthen some. The trial's other changes (a smaller size, hold
# buffers) are left to the repair in the session.
trial_begin
repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -skip_last_gasp
set trial_master [cell_masters]
trial_undo
set flavour_swaps 0
dict for {name master} $trial_master {
  if {![dict exists $base_master $name] || [dict get $base_master $name] eq $master} {
    continue
  }
  if {[regsub {_ASAP7_75t_\w+$} [dict get $base_master $name] {}] eq [regsub {_ASAP7_75t_\w+$} $master {}]} {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    incr flavour_swaps
  }
}
set swap_master [cell_masters]
report_corner_slack stdout swapped

global_route -start_incremental
repair_timing -setup -sequence size,vt_swap -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin {*}$hold_missed_options

# Touched cells: added, resized, or swapped to another threshold. Those
# that are added or change width are legalized.
set added {}
set resized {}
set swapped {}
set widened {}
set changes {}
foreach inst [$block getInsts] {
  if {[is_physical $inst]} {
    continue
  }
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $base_master $name]} {
    lappend added $name
    lappend widened $name
    lappend changes [list added $name - [$master getName]]
    continue
  }
  set old_name [dict get $base_master $name]
  if {[$master getName] eq $old_name} {
    continue
  }
  if {[regsub {_ASAP7_75t_\w+$} $old_name {}] eq [regsub {_ASAP7_75t_\w+$} [$master getName] {}]} {
    lappend swapped $name
    lappend changes [list swapped $name $old_name [$master getName]]
  } else {
    lappend resized $name
    lappend changes [list resized $name $old_name [$master getName]]
  }
  if {[[[ord::get_db] findMaster $old_name] getWidth] != [$master getWidth]} {
    lappend widened $name
  }
}
set removed [lmap name [dict keys $base_master] {
  if {[$block findInst $name] ne "NULL"} continue
  set name
}]
if {$removed ne ""} {
  error "the repair removed [llength $removed] cells, such as [lindex $removed 0]"
}

# Legalize the cells that changed width or were added, with the rest locked.
# A swap of threshold keeps the footprint and stays where it is.
set movable {}
foreach name $widened {
  dict set movable $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set moved {}
foreach name [concat $swapped $resized] {
  set inst [$block findInst $name]
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $base_place $name]} {
    lappend moved $name
  }
}
set changed {}
foreach name [concat $resized $swapped] {
  dict set changed $name 1
}
foreach name [dict keys $base_place] {
  if {[dict exists $changed $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $base_place $name]} {
    error "$name moved, though it was locked"
  }
}
foreach name $tree_cells {
  if {[[[$block findInst $name] getMaster] getName] ne [dict get $base_master $name]} {
    error "clock tree cell $name was changed"
  }
}
set touched [llength [lsort -unique [concat $added $resized $swapped $moved]]]
set listing [open $eco_dir/eco_touched.txt w]
foreach change $changes {
  lassign $change kind name old new
  if {$name in $moved} {
    append kind ",moved"
  }
  puts $listing [format "%-14s %-24s %-24s %s" $kind $old $new $name]
}
close $listing
puts [format "touched: %d added, %d resized, %d threshold swaps, %d moved; %d in all, %.2f %% of %d" \
  [llength $added] [llength $resized] [llength $swapped] [llength $moved] $touched \
  [expr {100.0 * $touched / $base_count}] $base_count]

# Over the limit, the round stops with its record and writes no layout.
set record [open $eco_dir/eco_record.txt w]
puts $record "period            $::env(CORE_PERIOD_PS) ps"
puts $record "logic instances   $base_count"
puts $record "added             [llength $added]"
puts $record "resized           [llength $resized]"
puts $record "threshold swaps   [llength $swapped]"
puts $record "moved             [llength $moved]"
puts $record [format "touched           %d (%.2f %%, limit 2 %%)" $touched [expr {100.0 * $touched / $base_count}]]
if {$touched > $touch_limit} {
  close $record
  error "$touched instances touched, over the round's limit of $touch_limit"
}

# New routes for the nets of the cells that changed in the session, whose
# wires it drops anyway, and of those that moved
set session_cells $moved
foreach {name master} [cell_masters] {
  if {![dict exists $swap_master $name] || [dict get $swap_master $name] ne $master} {
    lappend session_cells $name
  }
}
set nets {}
foreach name $session_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [dict size $nets]"
puts $record "nets routed again [dict size $nets]"
global_route -end_incremental

# Macro pins sit between the macros' own M4 stripes, and a via dropped onto
# one from M5 breaks their spacing. M5 is kept clear over each pin column
# while routing, as in the base's detailed routing.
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

set drc_report $eco_dir/9_eco.drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# Nets routed again can come back over a slew or capacitance limit, as in
# the base's routing, so those nets are routed once more from global
# routing until none is left.
for {set pass 1} {$pass <= 3} {incr pass} {
  write_def $eco_dir/9_eco.def
  read_routed_parasitics $eco_dir/9_eco.def $eco_dir/9_eco.spef
  set faults {}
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
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          dict set faults [$net getName] $net
        }
      }
    }
  }
  puts "limit pass $pass: [dict size $faults] nets over a limit"
  if {![dict size $faults]} {
    break
  }
  global_route -start_incremental
  dict for {name net} $faults {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}
foreach keepout $pin_keepouts {
  odb::dbObstruction_destroy $keepout
}

# Fill as the base does
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies

set row_sites 0
foreach row [$block getRows] {
  incr row_sites [$row getSiteCount]
}
set filled_sites 0
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr filled_sites [expr {[[$inst getMaster] getWidth] / $site_width}]
  }
}
if {$filled_sites != $row_sites} {
  error "[expr {$row_sites - $filled_sites}] sites are left empty after fill"
}

drt::check_drc -output_file $drc_report
set violations [count_violations $drc_report]
puts "router violations: $violations, $start_violations in the base"
puts $record "router violations $violations ($start_violations in the base)"

write_db $eco_dir/9_eco.odb
write_def $eco_dir/9_eco.def
write_verilog $eco_dir/9_eco.v
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $eco_dir/$design_top.eco.v

# Extracted timing at all corners, before and after
read_routed_parasitics $eco_dir/9_eco.def $eco_dir/9_eco.spef
set report [open $eco_dir/9_eco.timing.rpt w]
report_corner_slack $report eco
close $report
puts [exec cat $eco_dir/9_eco.timing.rpt]
report_check_types -max_slew -max_capacitance -violators

puts $record ""
puts $record [format "%-8s %-6s %12s %12s %12s %12s" corner check "worst before" "TNS before" "worst after" "TNS after"]
foreach corner $timing_corners {
  foreach kind {max min} check {setup hold} {
    lassign [dict get $start_slack $corner $kind] worst_before total_before
    lassign [corner_slack $corner $kind] worst_after total_after
    puts $record [format "%-8s %-6s %12.1f %12.1f %12.1f %12.1f" $corner $check \
      $worst_before $total_before $worst_after $total_after]
  }
}
close $record
puts [exec cat $eco_dir/eco_record.txt]
