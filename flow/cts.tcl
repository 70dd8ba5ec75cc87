# Clock trees, macro clock taps, and setup and hold repair at both corners

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/macros.tcl
set_thread_count $thread_count
source $::env(FLOW_DIR)/corners.tcl
read_db $build_dir/5_detail_place.odb

read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/parasitics.tcl

# Clock wires are routed on M4 to M7, so they are priced at M5 rather than at
# the platform's mean, which is nearly three times too resistive.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set clock_nets [lmap port {clk s_axi_aclk} { [$block findBTerm $port] getNet }]

# Macro clock pins off the tree
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] in $clock_nets} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# Gated memory clocks (setting macro_gate_taps, off unless a revision sets
# it). A clock gate whose output feeds the clock pins of one macro and nothing
# else takes that macro's place on the taps: its clock input comes off the
# tree and is hung, under the macro's name, on the macro's own tap buffer, so
# that the macro's lead is set through its gates. The gate drives the macro's
# clock pin itself (about 25 fF), so it takes the size macro_gate_master.
set macro_of_pin {}
if {[info exists macro_gate_taps] && $macro_gate_taps} {
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_in [$inst findITerm CLK]
    set gated [[$inst findITerm GCLK] getNet]
    if {[$clock_in getNet] ni $clock_nets || $gated eq "NULL"} {
      continue
    }
    set fed {}
    foreach sink [$gated getITerms] {
      if {$sink eq [$inst findITerm GCLK]} {
        continue
      }
      if {![[[$sink getInst] getMaster] isBlock]} {
        set fed {}
        break
      }
      lappend fed [[$sink getInst] getName]
    }
    set fed [lsort -unique $fed]
    if {[llength $fed] == 1} {
      if {[info exists macro_gate_master] && [[$inst getMaster] getName] ne $macro_gate_master} {
        $inst swapMaster [[ord::get_db] findMaster $macro_gate_master]
      }
      lappend macro_clock_pins $clock_in
      dict set macro_of_pin [$inst getName] [lindex $fed 0]
      $clock_in disconnect
    }
  }
  puts "memory clock gates taken off the tree: [dict size $macro_of_pin]"
}
puts "macro clock pins taken off the tree: [llength $macro_clock_pins]"

# Register trees. The slew aim is set at the slow corner, with room for the
# routed wires, so that the clock pins stay under 60 ps at the typical one.
# An aim of 55 ps left a leaf at 76 ps after routing.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 25
set clock_max_slew 45
# The same aim for the gates' clock inputs, which -max_slew leaves out
set_max_transition $clock_max_slew -clock_path [all_clocks]
# Leaf clusters are kept to 30 um across. Wider ones spanned the traceback and
# path memory columns, and one such leaf net routed to 224 um and 94 ps.
proc build_clock_trees {} {
  global clock_buffers clock_root_buffer clock_max_skew clock_max_slew
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -no_inverters -sink_clustering_max_diameter 30
  set_propagated_clock [all_clocks]
}

# The tree builder can leave a clock gate far out on another cluster's net.
# One 77 um from its buffer routed to 63 ps at TT, over the limit of 60 ps,
# while its estimate stood at 52 ps at SS, so gates beyond twice the leaf
# diameter get a repeater of their own. It stands halfway, so that the long
# wire is split between the tree net and the gate's own. Beside the gate it
# left the wire on the tree net, and another gate there reached 60.0 ps.
set gate_reach 60.0

# Clock gate inputs beyond the reach of their tree net's driver, with the
# halfway point between them
proc far_clock_gates {} {
  global block gate_reach
  set units [$block getDbUnitsPerMicron]
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($units)}]
      if {$distance > $gate_reach} {
        lappend far [list $iterm $distance [expr {($x + $driver_x) / 2.0 / $units}] [expr {($y + $driver_y) / 2.0 / $units}]]
      }
    }
  }
  return $far
}

proc add_gate_repeaters {far} {
  foreach gate $far {
    lassign $gate iterm distance x y
    set repeater [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$iterm getName]] \
      -location [list $x $y] -buffer_name clock_gate_repeater -net_name clock_gate_feed]
    [[[sta::sta_to_db_inst $repeater] findITerm Y] getNet] setSigType CLOCK
    puts [format "clock gate %s: %.1f um from its tree buffer, repeater at (%.1f, %.1f)" \
      [[$iterm getInst] getName] $distance $x $y]
  }
  llength $far
}

# With gate_tree_builds above 1, the repeaters go in before the tree is
# built again, so that the tree balances the gated branches with their
# repeaters. Added after the last build, they make their branches late.
set gate_repeaters 0
for {set tree_build 1} {$tree_build <= $gate_tree_builds} {incr tree_build} {
  build_clock_trees
  set far [far_clock_gates]
  if {$tree_build < $gate_tree_builds && $far ne ""} {
    puts "tree build $tree_build: [llength $far] clock gates beyond reach, built again with their repeaters"
    incr gate_repeaters [add_gate_repeaters $far]
    estimate_parasitics -placement
  } else {
    break
  }
}
set late_repeaters [add_gate_repeaters $far]
incr gate_repeaters $late_repeaters
puts "clock gates given a repeater: $gate_repeaters"
if {$gate_tree_builds > 1} {
  puts "clock gate repeaters added after the last tree build: $late_repeaters"
}
estimate_parasitics -placement

# Mean clock arrival at the flops of one clock, at the slow corner
proc flop_latency {clock} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered -cells] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  expr {$count ? $sum / $count : 0.0}
}

# Register clock delay. The register tree is about 150 ps shorter than the
# core tree, so a chain of the trees' own buffers goes in at its root until
# the mean arrivals meet. The chain scales with the trees across corners.
set delay_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set reg_net [[$block findBTerm s_axi_aclk] getNet]
set reg_loads {}
foreach iterm [$reg_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend reg_loads $iterm
  }
}
lassign [[lindex $reg_loads 0] getAvgXY] found chain_x chain_y
set chain_tail $reg_net
set chain {}
set gap [expr {[flop_latency core_clk] - [flop_latency reg_clk]}]
puts [format "register clock: %.1f ps behind the core clock" $gap]
while {$gap > 0} {
  set stage [llength $chain]
  if {$stage >= 24} {
    error "the register clock delay chain does not close a gap of $gap ps"
  }
  set buffer [odb::dbInst_create $block $delay_master reg_clock_delay_$stage]
  set net [odb::dbNet_create $block reg_clock_delayed_$stage]
  $net setSigType CLOCK
  foreach iterm $reg_loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $chain_tail
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($chain_x)}] [expr {int($chain_y)}]
  $buffer setPlacementStatus PLACED
  lappend chain $buffer
  set chain_tail $net
  estimate_parasitics -placement
  set last_gap $gap
  set gap [expr {[flop_latency core_clk] - [flop_latency reg_clk]}]
  puts [format "register clock delay stage %d: %.1f ps behind" $stage $gap]

  # The last stage goes back out if it overshoots by more than it closed.
  if {$gap < 0 && -$gap > $last_gap} {
    set buffer [lindex $chain end]
    set chain [lrange $chain 0 end-1]
    set net $chain_tail
    set chain_tail [expr {$chain eq "" ? $reg_net : [[[lindex $chain end] findITerm Y] getNet]}]
    foreach iterm $reg_loads {
      $iterm disconnect
      $iterm connect $chain_tail
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    estimate_parasitics -placement
    set gap $last_gap
    break
  }
}
detailed_placement
estimate_parasitics -placement
if {$chain ne ""} {
  set_dont_touch [get_cells [lmap buffer $chain { $buffer getName }]]
}
puts [format "register clock delay: %d stages, core clock %.1f ps, register clock %.1f ps" \
  [llength $chain] [flop_latency core_clk] [flop_latency reg_clk]]

# Macro taps. Each macro gets a buffer of its own at its clock pins, fed from
# an ungated core clock tree net, so that it is clocked ahead of the flops that
# drive its inputs by the lead. A tap beyond the reach gets a repeater where the
# branch leaves the tree, so the long branch loads neither the tree nor its
# slew. The delay from a tap to the macro is first guessed from the distance,
# then fitted to the timer's arrivals and the taps are chosen again.
set macro_lead 40.0
set macro_buffer BUFx12f_ASAP7_75t_L
set tap_reach 30.0

# A tree net takes at most three macro branches. Each adds a BUFx12f input
# and its wire to the net, and a leaf that took six reached 63.5 ps at the
# clock gate at its far end at TT, over the limit of 60 ps.
set taps_per_net 3
set units [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $macro_buffer]

# Ungated nets of the core clock tree: those reached from the port through
# buffers alone. Nets behind a clock gate stop when the gate does.
set taps {}
set frontier [list [[$block findBTerm clk] getNet]]
while {$frontier ne ""} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {![string match BUF* [[$cell getMaster] getName]] || [string match clock_gate_repeater* [$cell getName]]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set arrival [get_property [get_pins [$cell getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      set points [lmap pin [$net getITerms] { lrange [$pin getAvgXY] 1 2 }]
      lappend taps [list $net $arrival $points]
    } elseif {[$iterm isInputSignal]} {
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
}
if {$taps eq ""} {
  error "no buffer in the ungated core clock tree to hang the macros on"
}

set pins_by_macro {}
foreach iterm $macro_clock_pins {
  set owner [[$iterm getInst] getName]
  if {[dict exists $macro_of_pin $owner]} {
    set owner [dict get $macro_of_pin $owner]
  }
  dict lappend pins_by_macro $owner $iterm
}

# Hang every macro on the tap that the delay model (ps at 0 um, ps per um)
# puts nearest its target. Returns, for each macro, what the model is fitted
# on: the tap's arrival and the distance.
proc hang_macros {model} {
  global block units taps pins_by_macro tap_reach buffer_master macro_halo tap_target tap_targets taps_per_net
  lassign $model base per_um
  set hung {}
  set used {}
  set index 0
  dict for {macro pins} $pins_by_macro {
    set pin_x 0.0
    set pin_y 0.0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      set pin_x [expr {$pin_x + $x / [llength $pins]}]
      set pin_y [expr {$pin_y + $y / [llength $pins]}]
    }
    set best ""
    foreach tap $taps {
      lassign $tap net arrival points
      if {[dict exists $used $net] && [dict get $used $net] >= $taps_per_net} {
        continue
      }
      set nearest ""
      foreach point $points {
        lassign $point x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $x $y]
        }
      }
      lassign $nearest distance tap_x tap_y
      # Long branches cost a little beyond their delay, for their slew.
      set target $tap_target
      if {[dict exists $tap_targets $macro]} {
        set target [dict get $tap_targets $macro]
      }
      set cost [expr {abs($arrival + $base + $per_um * $distance - $target) + 0.1 * $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $arrival $distance $tap_x $tap_y]
      }
    }
    lassign $best cost tap_net arrival distance tap_x tap_y
    dict incr used $tap_net

    set created {}
    if {$distance > $tap_reach} {
      set repeater [odb::dbInst_create $block $buffer_master macro_clock_repeater_$index]
      set branch [odb::dbNet_create $block macro_clock_branch_$index]
      $branch setSigType CLOCK
      [$repeater findITerm A] connect $tap_net
      [$repeater findITerm Y] connect $branch
      $repeater setLocation [expr {int($tap_x)}] [expr {int($tap_y)}]
      $repeater setPlacementStatus PLACED
      lappend created $repeater $branch
      set tap_net $branch
    }

    # The buffer sits outside the macro's halo, level with its clock pins.
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
    set clock_net [odb::dbNet_create $block macro_clock_$index]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm Y] connect $clock_net
    foreach iterm $pins {
      $iterm connect $clock_net
    }
    set box [[$block findInst $macro] getBBox]
    set offset [expr {round(($macro_halo + 1.0) * $units)}]
    set x [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? [$box xMin] - $offset : [$box xMax] + $offset}]
    $buffer setLocation [expr {max(0, min($x, [[$block getDieArea] xMax] - $offset))}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    lappend created $buffer $clock_net
    dict set hung $macro [list $arrival $distance $created]
    puts [format "macro tap %s: %d pins on %s, %.1f ps at the tap, %.1f um away" $macro [llength $pins] \
      [$tap_net getName] $arrival $distance]
    incr index
  }
  detailed_placement
  estimate_parasitics -placement
  return $hung
}

proc macro_arrival {macro} {
  set arrivals [lmap pin [get_pins -of_objects [get_cells $macro] -filter "is_clock==1"] {
    get_property $pin arrival_max_rise
  }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Worst hold slack at a macro's data inputs, and worst setup slack at its
# inputs and outputs, over every corner, in ps
proc macro_slacks {macro} {
  set hold INF
  set in INF
  set out INF
  foreach pin [get_pins -of_objects [get_cells $macro]] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set direction [get_property $pin direction]
    set setup [get_property $pin slack_max]
    if {$direction eq "input"} {
      set early [get_property $pin slack_min]
      if {$early < 1e6 && ($hold eq "INF" || $early < $hold)} {
        set hold $early
      }
      if {$setup < 1e6 && ($in eq "INF" || $setup < $in)} {
        set in $setup
      }
    } elseif {$direction eq "output" && $setup < 1e6 && ($out eq "INF" || $setup < $out)} {
      set out $setup
    }
  }
  if {$hold eq "INF" || $in eq "INF" || $out eq "INF"} {
    error "macro $macro has no timed input or output"
  }
  list $hold $in $out
}

set tap_target [expr {[flop_latency core_clk] - $macro_lead}]
set tap_targets {}
set hung [hang_macros {60.0 0.5}]

# Delay model fitted by least squares
set sums {0.0 0.0 0.0 0.0 0}
foreach {macro entry} $hung {
  lassign $entry arrival distance
  set delay [expr {[macro_arrival $macro] - $arrival}]
  lassign $sums sx sy sxx sxy n
  set sums [list [expr {$sx + $distance}] [expr {$sy + $delay}] [expr {$sxx + $distance * $distance}] \
    [expr {$sxy + $distance * $delay}] [expr {$n + 1}]]
}
lassign $sums sx sy sxx sxy n
set per_um [expr {max(0.0, ($n * $sxy - $sx * $sy) / max(1e-9, $n * $sxx - $sx * $sx))}]
set base [expr {($sy - $per_um * $sx) / $n}]
puts [format "macro branch delay: %.1f ps + %.2f ps/um" $base $per_um]

proc unhang_macros {hung} {
  foreach {macro entry} $hung {
    foreach object [lindex $entry 2] {
      if {[string match *dbInst* $object]} {
        odb::dbInst_destroy $object
      } else {
        odb::dbNet_destroy $object
      }
    }
  }
}

# Taken apart and hung again on the fitted model
unhang_macros $hung
set tap_target [expr {[flop_latency core_clk] - $macro_lead}]
set hung [hang_macros [list $base $per_um]]

# Lead from timing. At SS a lead moves a macro's input setup slack down and
# its read slack up by the same amount, while at FF its input hold slack
# moves by the share of the lead that the tree keeps there, which the two
# trial leads measure. A macro takes the lead at which its input and read
# setup slacks are equal, raised to the lead at which its input hold slack
# reaches the tree's hold margin, but no further than its input setup slack
# allows, within the range. A tap serves a lead only to within about 20 ps,
# so each pass starts from the slacks at the lead that the last one gave, and
# takes out half of the last miss.
if {$macro_lead_from_timing} {
  lassign $macro_lead_trials first_lead second_lead
  lassign $macro_lead_range lowest_lead highest_lead
  set trial_slacks {}
  set trial_leads {}
  foreach trial_lead [list $first_lead $second_lead] {
    if {$trial_lead != $macro_lead} {
      unhang_macros $hung
      set tap_target [expr {[flop_latency core_clk] - $trial_lead}]
      set hung [hang_macros [list $base $per_um]]
    }
    foreach macro [dict keys $hung] {
      dict set trial_slacks $macro $trial_lead [macro_slacks $macro]
      dict set trial_leads $macro $trial_lead [expr {[flop_latency core_clk] - [macro_arrival $macro]}]
    }
  }

  # The share is held between 0.4 and 1, since the worst input pin can
  # change between the trials.
  set hold_rates {}
  foreach macro [dict keys $hung] {
    lassign [dict get $trial_slacks $macro $first_lead] hold_0 in_0 out_0
    lassign [dict get $trial_slacks $macro $second_lead] hold_1 in_1 out_1
    set lead_0 [dict get $trial_leads $macro $first_lead]
    set lead_1 [dict get $trial_leads $macro $second_lead]
    set rate 0.6
    if {abs($lead_1 - $lead_0) > 5.0} {
      set rate [expr {($hold_1 - $hold_0) / ($lead_1 - $lead_0)}]
    }
    dict set hold_rates $macro [expr {min(1.0, max(0.4, $rate))}]
    puts [format "macro lead %s: trials %.1f and %.1f ps ahead, hold in %.1f / %.1f, setup in %.1f / %.1f, out %.1f / %.1f, hold share %.2f" \
      $macro $lead_0 $lead_1 $hold_0 $hold_1 $in_0 $in_1 $out_0 $out_1 [dict get $hold_rates $macro]]
  }

  for {set pass 1} {$pass <= $macro_lead_passes} {incr pass} {
    foreach macro [dict keys $hung] {
      lassign [macro_slacks $macro] hold in out
      set present [expr {[flop_latency core_clk] - [macro_arrival $macro]}]
      set lead [expr {$present + ($in - $out) / 2.0}]
      set lead [expr {max($lead, $present + ($tree_hold_margin - $hold) / [dict get $hold_rates $macro])}]
      set lead [expr {min($lead, $present + $in - $macro_lead_setup_guard)}]
      set lead [expr {min($highest_lead, max($lowest_lead, $lead))}]
      set miss 0.0
      if {[dict exists $tap_targets $macro]} {
        set miss [expr {[macro_arrival $macro] - [dict get $tap_targets $macro]}]
      }
      dict set tap_targets $macro [expr {[flop_latency core_clk] - $lead - 0.5 * $miss}]
      puts [format "macro lead %s: pass %d, %.1f ps ahead, hold in %.1f, setup in %.1f, out %.1f; aim %.1f ps" \
        $macro $pass $present $hold $in $out $lead]
    }
    unhang_macros $hung
    set hung [hang_macros [list $base $per_um]]
  }
  foreach macro [dict keys $hung] {
    lassign [macro_slacks $macro] hold in out
    puts [format "macro lead %s: %.1f ps ahead of the flops; hold in %.1f, setup in %.1f, out %.1f" \
      $macro [expr {[flop_latency core_clk] - [macro_arrival $macro]}] $hold $in $out]
  }
}
foreach macro [dict keys $hung] {
  set target $tap_target
  if {[dict exists $tap_targets $macro]} {
    set target [dict get $tap_targets $macro]
  }
  puts [format "macro clock %s: %.1f ps, target %.1f ps" $macro [macro_arrival $macro] $target]
}

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_corner_slack stdout tree

# Setup at the slow corner, then hold at all three. The hold buffers are
# weak cells, so limits are repaired once more behind them.
set hold_margin $tree_hold_margin
repair_limits
repair_timing -setup -repair_tns 100

# The chains are ordered against the tree ahead of hold repair, which is
# what the order is for, and after setup repair. Ahead of setup repair the
# new order had it rebuild 2,053 cones of logic instead of about 400, and the
# equivalence checker could not settle the result.
source $::env(FLOW_DIR)/scan_restitch.tcl
repair_timing -hold -hold_margin $hold_margin
repair_limits
detailed_placement
check_placement
estimate_parasitics -placement
report_corner_slack stdout repaired

global_connect
write_db $build_dir/6_cts.odb
write_def $build_dir/6_cts.def
