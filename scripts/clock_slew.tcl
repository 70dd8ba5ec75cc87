# Clock network slew, insertion and skew of a saved layout, one corner and mode a session

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $thread_count
set corner $::env(CLOCK_CORNER)
set timing_corners [list $corner]
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/macros.tcl

# CLOCK_STAGE defaults to the final layout; without its SPEF, wires are estimated.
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
  set wires "extracted, $stage.spef"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# The sign-off's limit on clock slew at the typical corner
set typical_limit 60.0
set faults {}
set block [ord::get_db_block]

# Every pin of the clock networks: ports, tree cells, gates and clock pins
set clock_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [get_property $pin is_clock]} {
      lappend clock_pins $pin
    }
  }
}
if {[llength $clock_pins] < 1000} {
  error "only [llength $clock_pins] clock network pins found"
}

set worst_slew 0.0
set worst_pin ""
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew > 1e6} {
    lappend faults "[get_full_name $pin]: no slew"
    continue
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$corner eq "typical" && $slew > $typical_limit} {
    lappend faults [format "%s: slew %.1f ps over %.1f ps" [get_full_name $pin] $slew $typical_limit]
  }
}

# Liberty's and the SDC's transition limits, as the timer reads them
set limit_violations [sta::max_slew_violation_count]
with_output_to_variable limit_report { report_check_types -max_slew -violators -no_line_splits }
set clock_names [lmap pin $clock_pins { get_full_name $pin }]
set over_limit 0
set clock_over_limit 0
foreach line [split $limit_report \n] {
  if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s*\(VIOLATED\)} $line -> name limit_slack]} {
    if {[lsearch -exact $clock_names $name] >= 0} {
      lappend faults "$name: slew over its limit by [expr {-$limit_slack}] ps"
      incr clock_over_limit
    }
    incr over_limit
  }
}
if {$over_limit != $limit_violations} {
  lappend faults "read $over_limit slew limit violations of $limit_violations in the timer's report"
}

puts [format "%s %s: %d clock network pins, worst slew %.1f ps at %s; wires %s" \
  $mode $corner [llength $clock_pins] $worst_slew $worst_pin $wires]
puts "$mode $corner: $limit_violations pins over a slew limit, $clock_over_limit of them on a clock network"

# Insertion by group: the flops of each clock, and the macros of each role
set groups {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set groups "$name flops" [get_pins -of_objects [all_registers -clock $name -edge_triggered -cells] \
    -filter "is_register_clock==1"]
}
dict for {role names} [find_macro_roles $macro_roles] {
  set pins {}
  foreach name $names {
    lappend pins {*}[get_pins -of_objects [get_cells $name] -filter "is_clock==1"]
  }
  dict set groups "macros $role" $pins
}
puts [format "%-28s %6s %9s %9s %9s %9s" group pins min_ps mean_ps max_ps spread_ps]
dict for {group pins} $groups {
  set arrivals {}
  foreach pin $pins {
    if {[string match *flops $group] && [[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e6} {
      lappend arrivals $arrival
    }
  }
  if {$arrivals eq ""} {
    lappend faults "$group: no clock arrival"
    continue
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "%-28s %6d %9.1f %9.1f %9.1f %9.1f" $group [llength $arrivals] $low $mean $high [expr {$high - $low}]]
}
report_clock_skew -digits 1

foreach fault [lrange $faults 0 39] {
  puts "FAIL $fault"
}
if {$faults ne ""} {
  puts "clock slew check failed: [llength $faults] faults"
  exit 1
}
puts "clock slew check passed"
