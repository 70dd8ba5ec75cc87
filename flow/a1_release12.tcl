# The change as made on release 1.2's base; it runs at commit 19b85cc
# Revision A1: CTRL bit 1 (sched_hold) made from the base's spare cells, in metal only

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
set_thread_count $thread_count
source $::env(FLOW_DIR)/corners.tcl
set a1_dir $::env(A1_BUILD)
file mkdir $a1_dir
read_db $build_dir/9_final.odb
set block [ord::get_db_block]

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

# The start of the frozen check, and the base's placement to compare with
write_def $a1_dir/start.def
set base_place {}
foreach inst [$block getInsts] {
  dict set base_place [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/parasitics.tcl
use_extraction_rules $platform_dir/rcx_patterns.rules
set drc_report $a1_dir/start.drc.rpt
drt::check_drc -output_file $drc_report
set start_violations [count_violations $drc_report]

# Slack of the paths that the change lengthens, as the base has them
read_routed_parasitics $a1_dir/start.def $a1_dir/start.spef
set compared {
  "strobe's clear of flags 0 to 15"  {-from u_beam_sched.strobe$_SDFF_PP0_/CLK -through u_beam_sched._0728_/Y}
  "strobe's clear of flags 16 to 31" {-from u_beam_sched.strobe$_SDFF_PP0_/CLK -through u_beam_sched._0766_/Y}
  "read data bit 1"                  {-to u_regbank.s_axi_rdata[1]$_DFFE_PP_/D}
}
proc path_slacks {paths} {
  set slacks {}
  foreach {label options} $paths {
    foreach {corner kind} {slow max fast min} {
      set found [find_timing_paths {*}$options -path_delay $kind -corner $corner -group_path_count 1]
      if {$found eq ""} {
        error "no timed path for $label at $corner"
      }
      dict set slacks $label $corner [get_property [lindex $found 0] slack]
    }
  }
  return $slacks
}
set base_slacks [path_slacks $compared]

# Edits: each spare input taken off its group's tie, each pin moved to its
# new net, and the nets that the change makes
set touched_nets {}
set edits [open $a1_dir/a1_edits.txt w]
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "net $name is not in the base"
  }
  return $net
}
proc new_net {name} {
  global touched_nets edits
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "net $name is already in the base"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  dict set touched_nets $name $net
  puts $edits "net made    $name"
  return $net
}
proc rewire {inst_name pin net_name} {
  global touched_nets edits
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "instance $inst_name is not in the base"
  }
  # A spare is kept out of every repair until it is taken into use here
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    puts $edits "spare used  $inst_name ([[$inst getMaster] getName])"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    set old_name "(open)"
  } else {
    set old_name [$old getName]
    dict set touched_nets $old_name $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  set net [find_net $net_name]
  $net setDoNotTouch 0
  $iterm connect $net
  dict set touched_nets $net_name $net
  puts $edits [format "pin cut     %-40s from %-36s to %s" $inst_name/$pin $old_name $net_name]
}

# Spare group 17, beside the register bank: the flop and its next state
# M = ctrl_write ? w_data[1] : sched_hold, cleared by the register reset.
# The flop's QN is sched_hold inverted, as every register of the base holds.
foreach name {
  a1_sched_hold_n a1_ctrl_write_n a1_ctrl_write a1_sched_hold_mux a1_sched_hold_next
  a1_ctrl_read_n a1_ctrl_read_hold a1_rdata1_next a1_clear_n a1_clear a1_clear_upper
} {
  new_net $name
}
rewire spare_17_sdfhx1_1 QN a1_sched_hold_n
rewire spare_17_sdfhx1_1 CLK clknet_leaf_17_u_regbank__0742_
rewire spare_17_sdfhx1_1 D a1_sched_hold_next
rewire spare_17_nand2xp5_1 A net3889
rewire spare_17_nand2xp5_1 B net2896
rewire spare_17_nand2xp5_1 Y a1_ctrl_write_n
rewire spare_17_invx1_1 A a1_ctrl_write_n
rewire spare_17_invx1_1 Y a1_ctrl_write
rewire spare_17_oai22xp5_1 A1 a1_ctrl_write_n
rewire spare_17_oai22xp5_1 A2 net1961
rewire spare_17_oai22xp5_1 B1 a1_ctrl_write
rewire spare_17_oai22xp5_1 B2 a1_sched_hold_n
rewire spare_17_oai22xp5_1 Y a1_sched_hold_mux
rewire spare_17_oa21x2_1 A1 a1_sched_hold_mux
rewire spare_17_oa21x2_1 B net8980
rewire spare_17_oa21x2_1 Y a1_sched_hold_next

# Scan: the flop goes into the register clock's chain ahead of cce_map[20][1],
# its nearest neighbour on the same clock leaf
rewire spare_17_sdfhx1_1 SI {u_regbank._0345_}
rewire spare_17_sdfhx1_1 SE net12405
rewire {u_regbank.cce_map[20][1]$_SDFFE_PP0P_} SI a1_sched_hold_n

# Read-back: bit 1 of the read data takes sched_hold on a read of 0x0004.
# A read is never answered by the core in the cycle it is taken, and bit 1
# of a CTRL read was 0, so an OR at the register's input is exact.
rewire spare_17_nand2xp5_2 A {u_regbank._0900_}
rewire spare_17_nand2xp5_2 B {u_regbank._0912_}
rewire spare_17_nand2xp5_2 Y a1_ctrl_read_n
rewire spare_17_nor2xp33_1 A a1_ctrl_read_n
rewire spare_17_nor2xp33_1 B a1_sched_hold_n
rewire spare_17_nor2xp33_1 Y a1_ctrl_read_hold
rewire spare_17_ao21x1_1 A1 a1_ctrl_read_hold
rewire spare_17_ao21x1_1 A2 net5484
rewire spare_17_ao21x1_1 B {u_regbank._2321_}
rewire spare_17_ao21x1_1 Y a1_rdata1_next
rewire {u_regbank.s_axi_rdata[1]$_DFFE_PP_} D a1_rdata1_next

# Spare group 18, beside the beam scheduler: the strobe's clear of the valid
# flags, gated by sched_hold. It reaches the 64 flags through the four
# predecoders of strobe_addr[5:4]; the RAM's address and enable keep the
# ungated strobe.
rewire spare_18_nand2xp5_1 A net919
rewire spare_18_nand2xp5_1 B a1_sched_hold_n
rewire spare_18_nand2xp5_1 Y a1_clear_n
rewire spare_18_invx1_1 A a1_clear_n
rewire spare_18_invx1_1 Y a1_clear
rewire spare_18_nor2xp33_1 A a1_clear_n
rewire spare_18_nor2xp33_1 B {u_beam_sched._0041_}
rewire spare_18_nor2xp33_1 Y a1_clear_upper
rewire u_beam_sched._0728_ B a1_clear
rewire u_beam_sched._0783_ B a1_clear
rewire u_beam_sched._0766_ B a1_clear_upper
rewire u_beam_sched._0800_ B a1_clear_upper
close $edits

# Nothing placed may change
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_place $name]} {
    error "$name was added"
  }
  if {[list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $base_place $name]} {
    error "$name was changed or moved"
  }
}
if {[llength [$block getInsts]] != [dict size $base_place]} {
  error "cells were removed"
}

# New routes for every net that gained or lost a pin
set base_length {}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  dict set base_length $name [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}
global_route -start_incremental
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "nets routed again: [dict size $touched_nets]"

# Macro pin columns and the notch's edges are kept clear while routing, as
# in the base's detailed routing.
set m5 [[ord::get_db_tech] findLayer M5]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(0.02 * $dbu)}]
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
lappend pin_keepouts [odb::dbObstruction_create $block [$tech findLayer M2] \
  [expr {$arm_x - round(0.05 * $dbu)}] $arm_y [expr {$arm_x + round(0.04 * $dbu)}] [$die yMax]]

set drc_report $a1_dir/9_a1.drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
foreach keepout $pin_keepouts {
  odb::dbObstruction_destroy $keepout
}

# Placement and fill as the base left them
foreach inst [$block getInsts] {
  if {[list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $base_place [$inst getName]]} {
    error "[$inst getName] was moved by routing"
  }
}
global_connect
check_placement -verbose
check_supplies

drt::check_drc -output_file $drc_report
set violations [count_violations $drc_report]
puts "router violations: $violations, $start_violations in the base"

write_db $a1_dir/9_a1.odb
write_def $a1_dir/9_a1.def
write_verilog $a1_dir/9_a1.v
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $a1_dir/$design_top.a1.v

# Extracted timing of the new paths and of each corner
read_routed_parasitics $a1_dir/9_a1.def $a1_dir/9_a1.spef
set report [open $a1_dir/9_a1.timing.rpt w]
report_corner_slack $report a1
close $report
puts [exec cat $a1_dir/9_a1.timing.rpt]
report_check_types -max_slew -max_capacitance -violators

set report [open $a1_dir/a1_wire.rpt w]
set dbu [$block getDbUnitsPerMicron]
set total_before 0
set total_after 0
puts $report [format "%-36s %10s %10s" net "base um" "A1 um"]
foreach name [lsort [dict keys $touched_nets]] {
  set wire [[dict get $touched_nets $name] getWire]
  if {$wire eq "NULL"} {
    close $report
    error "net $name has no wire after routing"
  }
  set before [expr {[dict get $base_length $name] / double($dbu)}]
  set after [expr {[$wire getLength] / double($dbu)}]
  set total_before [expr {$total_before + $before}]
  set total_after [expr {$total_after + $after}]
  puts $report [format "%-36s %10.1f %10.1f" $name $before $after]
}
puts $report [format "%-36s %10.1f %10.1f" "all [dict size $touched_nets] nets" $total_before $total_after]
close $report
puts [exec cat $a1_dir/a1_wire.rpt]

set paths {
  "write data to sched_hold"             {-to spare_17_sdfhx1_1/D}
  "sched_hold to the read data"          {-from spare_17_sdfhx1_1/CLK -through spare_17_ao21x1_1/Y}
  "sched_hold to the valid flags"        {-from spare_17_sdfhx1_1/CLK -through spare_18_nand2xp5_1/Y}
  "strobe's clear through the new gate"  {-from u_beam_sched.strobe$_SDFF_PP0_/CLK -through spare_18_nand2xp5_1/Y}
}
set report [open $a1_dir/a1_paths.rpt w]
foreach {label options} $paths {
  foreach {corner kind} {slow max fast min slow min} {
    set found [find_timing_paths {*}$options -path_delay $kind -corner $corner -group_path_count 1]
    if {$found eq ""} {
      close $report
      error "no timed path for $label at $corner"
    }
    puts $report [format "%-38s %-5s %-4s %8.1f ps" $label $corner $kind [get_property [lindex $found 0] slack]]
  }
}
puts $report ""
puts $report [format "%-38s %-5s %10s %10s" "path the change lengthens" corner "base ps" "A1 ps"]
set a1_slacks [path_slacks $compared]
foreach {label options} $compared {
  foreach corner {slow fast} {
    puts $report [format "%-38s %-5s %10.1f %10.1f" $label $corner \
      [dict get $base_slacks $label $corner] [dict get $a1_slacks $label $corner]]
  }
}
close $report
puts [exec cat $a1_dir/a1_paths.rpt]
