# Scan chains ordered leaf by leaf against the built clock tree

# Two flops on different leaves see the early and late derates on the tree
# below their fork, about 8 ps at FF, which the location order left to hold
# buffers on one shift step in five that crossed leaves. Each chain keeps its
# flops and ports, takes its flops leaf by leaf, depth first along the tree
# with the later branch first at each fork, and adds no lockup latch.

set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# What feeds a net through buffers and inverters: {kind object entry}, kind
# flop or port, and entry the load on the source's own net that leads here
proc scan_source {net entry} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list port $port $entry]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst $entry]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      break
    }
    set entry [$inst findITerm A]
    set net [$entry getNet]
  }
  return [list none "" ""]
}

# Chains from scan_in[i] to scan_out[i]: {flops head tail} each, head the net
# at the first SI and tail the load on the last QN net that leads out
proc trace_chains {} {
  set block [ord::get_db_block]
  set next_flop {}
  set heads {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set si [$inst findITerm SI]
    lassign [scan_source [$si getNet] $si] kind source entry
    if {$kind eq "flop"} {
      if {[dict exists $next_flop $source]} {
        error "[$source getName] feeds two scan inputs"
      }
      dict set next_flop $source $inst
    } elseif {$kind eq "port"} {
      dict set heads [$source getName] [list $inst [$si getNet]]
    }
  }
  set chains {}
  for {set index 0} {[$block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
    lassign [dict get $heads scan_in\[$index\]] first head
    set flops [list $first]
    while {[dict exists $next_flop [lindex $flops end]]} {
      lappend flops [dict get $next_flop [lindex $flops end]]
    }
    set port [$block findBTerm scan_out\[$index\]]
    lassign [scan_source [$port getNet] $port] kind last tail
    if {$kind ne "flop" || $last ne [lindex $flops end]} {
      error "chain $index does not end at scan_out\[$index\]"
    }
    lappend chains [list $flops $head $tail]
  }
  return $chains
}

set chains [trace_chains]
set on_chain {}
foreach chain $chains {
  foreach inst [lindex $chain 0] {
    dict set on_chain $inst 1
  }
}

# Clock tree above the chain flops: each flop's leaf, each node's parent, and
# the late arrivals of the flops on a leaf and of all flops below a node
set leaf_of {}
set root_of {}
set parent {}
set leaf_arrivals {}
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_clock==1"] {
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  if {![dict exists $on_chain $inst]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set net [[$inst findITerm CLK] getNet]
  set child ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    set node [expr {$driver eq "" ? [[lindex [$net getBTerms] 0] getName] : [[$driver getInst] getName]}]
    if {$child eq ""} {
      dict set leaf_of $inst $node
      dict lappend leaf_arrivals $node $arrival
    } else {
      dict set parent $child $node
    }
    dict lappend arrivals $node $arrival
    if {$driver eq ""} {
      dict set root_of $inst $node
      break
    }
    set cell [$driver getInst]
    set clock_input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set net [[$cell findITerm $clock_input] getNet]
    set child $node
  }
}
set children {}
dict for {child node} $parent {
  dict lappend children $node $child
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Leaves depth first, the later branch first at each fork
proc leaf_order {node} {
  global children leaf_arrivals arrivals
  set items {}
  if {[dict exists $leaf_arrivals $node]} {
    lappend items [list [mean [dict get $leaf_arrivals $node]] leaf $node]
  }
  if {[dict exists $children $node]} {
    foreach child [lsort -unique [dict get $children $node]] {
      lappend items [list [mean [dict get $arrivals $child]] node $child]
    }
  }
  set order {}
  foreach item [lsort -real -decreasing -index 0 $items] {
    lassign $item arrival kind name
    if {$kind eq "leaf"} {
      lappend order $name
    } else {
      lappend order {*}[leaf_order $name]
    }
  }
  return $order
}

set rank {}
foreach root [lsort [dict keys $arrivals]] {
  if {[dict exists $parent $root]} {
    continue
  }
  foreach leaf [leaf_order $root] {
    dict set rank $leaf [dict size $rank]
  }
}

# Flops of one leaf, each next the nearest one left
proc nearest_walk {insts from} {
  set walk {}
  while {[llength $insts]} {
    set best ""
    set best_index 0
    set index 0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set distance [expr {$from eq "" ? $y * 1e6 + $x : abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set best_index $index
      }
      incr index
    }
    set inst [lindex $insts $best_index]
    set insts [lreplace $insts $best_index $best_index]
    lappend walk $inst
    set from [$inst getLocation]
  }
  return $walk
}

# Where the scan output takes the new last flop. A buffer or inverter in front
# of the port moves only while its output leads to the port alone, because
# repair may have made a buffer on the old last flop's output that drives
# logic too, and moving that one would hand the logic another flop.
proc own_tail {port} {
  set entry $port
  set net [$port getNet]
  while {$net ne "NULL"} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [net_driver $net]
    if {$loads != 1 || $driver eq "" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set entry [[$driver getInst] findITerm A]
    set net [$entry getNet]
  }
  return $entry
}

proc leaf_steps {flops} {
  global leaf_of
  set steps 0
  foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
    if {[dict get $leaf_of $launch] ne [dict get $leaf_of $capture]} {
      incr steps
    }
  }
  return $steps
}

# Restitch
set old_nets {}
set index 0
foreach chain $chains {
  lassign $chain flops head tail
  set roots [lsort -unique [lmap inst $flops { dict get $root_of $inst }]]
  if {[llength $roots] != 1} {
    error "chain $index takes clocks from [join $roots {, }] and would need a lockup latch"
  }
  set groups {}
  foreach inst $flops {
    dict lappend groups [dict get $rank [dict get $leaf_of $inst]] $inst
  }
  set order {}
  set from ""
  foreach key [lsort -integer [dict keys $groups]] {
    set walk [nearest_walk [dict get $groups $key] $from]
    lappend order {*}$walk
    set from [[lindex $walk end] getLocation]
  }

  # A chain never ends on a reset synchronizer flop, as in scan_stitch.tcl.
  set last ""
  for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
    set inst [lindex $order $position]
    if {![regexp {reset|rst|sync} [$inst getName]]} {
      set order [concat [lreplace $order $position $position] [list $inst]]
      set last $inst
      break
    }
  }
  if {$last eq ""} {
    error "chain $index has only synchronizer flops"
  }

  foreach inst $order {
    set si [$inst findITerm SI]
    lappend old_nets [[$si getNet] getName]
    $si disconnect
  }
  set previous $head
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    }
    set previous [$qn getNet]
  }
  set tail [own_tail [$block findBTerm scan_out\[$index\]]]
  $tail disconnect
  $tail connect $previous
  puts [format "scan restitch: chain %d, %d flops on %d leaves, %d leaf steps, were %d" \
    $index [llength $order] [dict size $groups] [leaf_steps $order] [leaf_steps $flops]]
  incr index
}

# Buffers and inverters left driving nothing. Nets go by name, since one
# walk may remove a net that another starts from.
set removed 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set driver [net_driver $net]
    if {[llength $loads] || $driver eq "" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set cell [$driver getInst]
    set input [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
puts "scan restitch: $removed buffers and inverters left driving nothing removed"

# Every chain flop still on exactly one chain
set restitched [trace_chains]
set flop_count [tcl::mathop::+ {*}[lmap chain $restitched { llength [lindex $chain 0] }]]
if {[llength $restitched] != [llength $chains] || $flop_count != [dict size $on_chain]} {
  error "restitched chains hold $flop_count flops, not [dict size $on_chain]"
}
estimate_parasitics -placement
