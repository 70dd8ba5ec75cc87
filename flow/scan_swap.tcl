# Scan flops in place of plain ones

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $thread_count
source $::env(FLOW_DIR)/libraries.tcl
read_db $build_dir/1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable and a low tie for the scan inputs until the chains are stitched
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "the design has no scan_en port"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}
set tie [odb::dbInst_create $block [$db findMaster $tie_low_master] scan_tie_low]
set scan_in_tie [odb::dbNet_create $block scan_in_tie]
[$tie findITerm L] connect $scan_in_tie

# Swap every flop but the reset synchronizers' for its scan twin. Both kinds
# give QN as the sampled input (Liberty: QN = IQN, next_state = !D), so the
# connections stay as they are. Names come from the database, because the
# timer's names drop the escapes of bracketed flop names and the parasitics
# would then miss their pins.
set swapped {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ${scan_exempt}* $master] || [[$db findMaster $master] isBlock]} {
    continue
  }
  set twin ""
  foreach {plain scan} $scan_pairs {
    if {[string match ${plain}* $master]} {
      set twin $scan[string range $master [string length $plain] end]
    }
  }
  if {$twin eq "" || [$db findMaster $twin] eq "NULL"} {
    error "$name: $master has no scan twin"
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_en
  [$inst findITerm SI] connect $scan_in_tie
  dict incr swapped "$master -> $twin"
}

dict for {pair count} $swapped {
  puts "scan swap: $count x $pair"
}
set left [lmap cell [all_registers -edge_triggered -cells] {
  set master [get_property $cell ref_name]
  if {[string match SDF* $master] || [string match ${scan_exempt}* $master] || [[$db findMaster $master] isBlock]} continue
  get_full_name $cell
}]
if {$left ne ""} {
  error "flops left without scan: $left"
}

write_db $build_dir/2_scan.odb
write_def $build_dir/2_scan.def
