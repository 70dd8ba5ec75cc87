# Scan chains by location, after global placement

set block [ord::get_db_block]

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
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
    set inputs [lmap pin [$driver getITerms] {
      expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] in {A CLK} ? $pin : [continue]}
    }]
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  switch $root {
    clk        { dict lappend domains core $inst }
    s_axi_aclk { dict lappend domains reg $inst }
    default    { error "[$inst getName]: clock from '$root', neither clk nor s_axi_aclk" }
  }
}

# Order along a chain: bands of rows, alternately west to east and back
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lindex $entry 2 }
}

# The clock gate behind a clock pin, or "" where the clock comes from the
# port ungated
proc clock_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Flops of one clock gate follow each other along a chain, the gates taken
# from south to north. A step between two gated branches sees their skew
# (13.6 ps on average at FF in run r05), and three of four such steps took
# a hold buffer, against one in fifty inside a branch.
proc gate_serpentine {insts band} {
  set groups {}
  foreach inst $insts {
    dict lappend groups [clock_gate [$inst findITerm CLK]] $inst
  }
  set ranked {}
  dict for {gate members} $groups {
    set rows [lmap inst $members { lindex [$inst getLocation] 1 }]
    lappend ranked [list [expr {[tcl::mathop::+ {*}$rows] / double([llength $rows])}] $members]
  }
  set chain {}
  foreach entry [lsort -real -index 0 $ranked] {
    lappend chain {*}[serpentine [lindex $entry 1] $band]
  }
  return $chain
}

# Split a domain into chains of equal length by east-west position
proc split_chains {insts count band} {
  set by_x [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $insts]
  set chains {}
  set total [llength $by_x]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend chains [gate_serpentine [lrange $by_x $first $last] $band]
  }
  return $chains
}

set units [$block getDbUnitsPerMicron]
set band [expr {10 * $units}]
set chains [concat [split_chains [dict get $domains core] $core_chains $band] \
  [split_chains [dict get $domains reg] $reg_chains $band]]

# A chain never ends on a flop of a reset synchronizer, so the scan output
# never loads a flop that the crossing check counts as a synchronizer stage.
proc end_clear {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index > 0} {incr index -1} {
    if {![regexp {reset|rst|sync} [[lindex $chain $index] getName]]} {
      set last [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $last]]
    }
  }
  error "chain of [llength $chain] flops has only synchronizer flops"
}

# A port's net, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create $block ${name}_net]
  }
  $port getNet
}

# Remove the constant driver cells left with nothing to drive
proc drop_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    if {$loads ne ""} {
      return
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      set cell [$pin getInst]
      if {[regexp {^(TIE|HB|BUF)} [[$cell getMaster] getName]]} {
        foreach input [$cell getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
        odb::dbInst_destroy $cell
      }
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Stitch: scan_in[i], then QN to SI along the chain, then scan_out[i]
set index 0
foreach chain $chains {
  set chain [end_clear $chain]
  set previous [port_net scan_in\[$index\]]
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    }
    set previous [$qn getNet]
  }
  set port [$block findBTerm scan_out\[$index\]]
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL"} {
    drop_dead_drivers $old
  }
  $port connect $previous
  puts "scan chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  incr index
}

set tie_net [$block findNet scan_in_tie]
if {$tie_net ne "NULL"} {
  drop_dead_drivers $tie_net
}

# Every scan flop on exactly one chain, from its scan_in to its scan_out
proc trace_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set flops {}
  while {1} {
    set next ""
    foreach pin [$net getITerms] {
      if {[[$pin getMTerm] getName] eq "SI" && [string match SDF* [[[$pin getInst] getMaster] getName]]} {
        if {$next ne ""} {
          error "chain $index forks at [$net getName]"
        }
        set next [$pin getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend flops [$next getName]
    set net [[$next findITerm QN] getNet]
  }
  if {[lsearch -exact [lmap port [$net getBTerms] { $port getName }] scan_out\[$index\]] < 0} {
    error "chain $index ends at [$net getName], not at scan_out\[$index\]"
  }
  return $flops
}

set on_chains {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  lappend on_chains {*}[trace_chain $index]
}
set scan_flops [llength [concat {*}[dict values $domains]]]
if {[llength [lsort -unique $on_chains]] != $scan_flops || [llength $on_chains] != $scan_flops} {
  error "[llength $on_chains] chain places for $scan_flops scan flops"
}
puts "scan chains: $scan_flops flops traced from scan_in to scan_out"
