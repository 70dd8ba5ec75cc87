# Clock insertion, skew and macro lead of a saved layout, one corner and mode a session

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $thread_count
set corner $::env(CLOCK_CORNER)
set timing_corners [list $corner]
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/macros.tcl

# CLOCK_STAGE defaults to the final layout. Without its SPEF the wires are estimated.
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "9_final"}]
set sdc $::env(CLOCK_SDC)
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

set block [ord::get_db_block]
set faults {}

# Late rising arrival at a clock pin, or "" where the timer has none
proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# Minimum, mean and maximum
proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $low [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] $high
}

# The clock gate that a clock pin hangs from, through buffers and inverters,
# or "ungated" where the trace reaches the port
proc clock_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return ungated
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Every macro must get a clock, so that a missing branch is a fault and not
# an empty row.
set macro_names [concat {*}[dict values [find_macro_roles $macro_roles]]]
set macro_pins {}
foreach name $macro_names {
  set pins [get_pins -of_objects [get_cells $name] -filter "is_clock==1"]
  if {$pins eq ""} {
    lappend faults "$name: no clock pin reached by a clock"
  }
  lappend macro_pins {*}$pins
}

set clocks [all_clocks]
if {$clocks eq ""} {
  lappend faults "$sdc defines no clock"
}
foreach clock $clocks {
  set name [get_name $clock]
  if {![get_property $clock is_propagated]} {
    lappend faults "$name: not propagated, so its latency is ideal"
    continue
  }

  # Flops: register clock pins of this clock, macros aside
  set flop_arrivals {}
  set branches {}
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      lappend faults "$name: no arrival at [get_full_name $pin]"
      continue
    }
    lappend flop_arrivals $arrival
    set gate [clock_gate [$inst findITerm [get_property $pin lib_pin_name]]]
    if {$gate eq ""} {
      lappend faults "$name: clock pin [get_full_name $pin] traced to no gate or port"
      continue
    }
    dict lappend branches $gate $arrival
  }
  if {$flop_arrivals eq ""} {
    lappend faults "$name: no flop is clocked, the clock has no sinks"
    continue
  }
  lassign [spread $flop_arrivals] low mean high
  if {$low <= 0.0} {
    lappend faults "$name: insertion of $low ps, the tree is missing"
    continue
  }

  # Skew inside each clock-gated branch, and among the ungated flops
  puts [format "%-9s %-48s %6s %8s %8s %8s" $name branch flops min_ps max_ps skew_ps]
  set worst_branch none
  set worst_branch_skew 0.0
  set ungated_skew 0.0
  dict for {gate arrivals} $branches {
    lassign [spread $arrivals] branch_low branch_mean branch_high
    set branch_skew [expr {$branch_high - $branch_low}]
    puts [format "%-9s %-48s %6d %8.1f %8.1f %8.1f" $name $gate [llength $arrivals] $branch_low $branch_high $branch_skew]
    if {$gate eq "ungated"} {
      set ungated_skew $branch_skew
    } elseif {$worst_branch eq "none" || $branch_skew > $worst_branch_skew} {
      set worst_branch $gate
      set worst_branch_skew $branch_skew
    }
  }
  set gated_count [llength [lsearch -all -not -exact [dict keys $branches] ungated]]

  # Macro branches, with their lead over the mean flop
  set macro_arrivals {}
  foreach pin $macro_pins {
    if {[lsearch -exact [lmap found [get_property $pin clocks] { get_name $found }] $name] < 0} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      lappend faults "$name: no arrival at macro pin [get_full_name $pin]"
      continue
    }
    lappend macro_arrivals $arrival
    puts [format "%-9s macro pin %-60s %8.1f ps, lead %6.1f ps" $name [get_full_name $pin] $arrival \
      [expr {$mean - $arrival}]]
  }
  if {$macro_arrivals eq ""} {
    set macro_figures "macro none"
  } else {
    lassign [spread $macro_arrivals] macro_low macro_mean macro_high
    set macro_figures [format "macro min %.1f mean %.1f max %.1f macro_lead min %.1f max %.1f" \
      $macro_low $macro_mean $macro_high [expr {$mean - $macro_high}] [expr {$mean - $macro_low}]]
  }

  puts [format "clock %s corner %s mode %s sinks %d flops %d macro_pins %d insertion min %.1f mean %.1f max %.1f skew %.1f ungated_skew %.1f gated_branches %d gated_skew %.1f %s" \
    $name $corner $mode [expr {[llength $flop_arrivals] + [llength $macro_arrivals]}] [llength $flop_arrivals] \
    [llength $macro_arrivals] $low $mean $high [expr {$high - $low}] $ungated_skew $gated_count $worst_branch_skew \
    $macro_figures]
  puts "$name: worst gated branch $worst_branch, wires $wires ($stage.odb)"
}

foreach fault [lrange $faults 0 39] {
  puts "FAIL $fault"
}
if {$faults ne ""} {
  puts "clock tree figures failed: [llength $faults] faults"
  exit 1
}
puts "clock tree figures done: $mode $corner"
