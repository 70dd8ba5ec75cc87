# Slack and clock arrival of one layout under each kind of wire, one corner a session

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $thread_count
set corner [expr {[info exists ::env(GAP_CORNER)] ? $::env(GAP_CORNER) : "slow"}]
set timing_corners [list $corner]
source $::env(FLOW_DIR)/corners.tcl

set stage [expr {[info exists ::env(GAP_STAGE)] ? $::env(GAP_STAGE) : "9_final"}]
set out_dir $::env(GAP_OUT)
file mkdir $out_dir
set spef [expr {[info exists ::env(GAP_SPEF)] ? $::env(GAP_SPEF) : "$build_dir/$stage.spef"}]
set signoff_spef [expr {[info exists ::env(GAP_SIGNOFF_SPEF)] ? $::env(GAP_SIGNOFF_SPEF) : ""}]

# Kinds run in this order whatever GAP_KINDS lists, because the extraction
# rules, once read, also change the placement estimate, and a SPEF read
# last leaves no estimated net behind.
set wanted [expr {[info exists ::env(GAP_KINDS)] ? $::env(GAP_KINDS) : "placement global_route extracted signoff"}]
set kinds {}
foreach kind {placement global_route extracted signoff} {
  if {$kind in $wanted && ($kind ne "signoff" || $signoff_spef ne "")} {
    lappend kinds $kind
  }
}
if {"signoff" in $wanted && [info exists ::env(GAP_KINDS)] && $signoff_spef eq ""} {
  error "GAP_KINDS names signoff, and GAP_SIGNOFF_SPEF is not set"
}
set checks [expr {$corner eq "fast" ? "hold" : "setup hold"}]
if {[info exists ::env(GAP_CHECKS)]} {
  set checks $::env(GAP_CHECKS)
}

# Inputs
set inputs [list $build_dir/$stage.odb]
if {"extracted" in $kinds} {
  lappend inputs $spef
}
if {"signoff" in $kinds} {
  lappend inputs $signoff_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(GAP_SDC)] ? $::env(GAP_SDC) : $::env(SDC_FUNC)}]
source $::env(FLOW_DIR)/parasitics.tcl

# Clock pins of flops and macros. Clock gates are left out.
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match ICG* $master]} {
    lappend clock_pins $pin
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend clock_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"]
  }
}
set clock_pins [lsort -unique $clock_pins]
puts "clock pins of flops and macros: [llength $clock_pins]"

# Worst slack of every endpoint, in ps
proc write_slacks {kind check} {
  set side [dict get {setup max hold min} $check]
  set worst {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  if {![dict size $worst]} {
    error "$kind: no $check endpoint"
  }
  set listing [open $::out_dir/$::corner.$kind.$check.tsv w]
  dict for {name slack} $worst {
    puts $listing [format "%s\t%.3f" $name $slack]
  }
  close $listing
  puts [format "%-8s %-13s %-5s worst slack %8.1f ps over %d endpoints" $::corner $kind $check \
    [tcl::mathfunc::min {*}[dict values $worst]] [dict size $worst]]
}

# Late rising arrival at each clock pin, in ps
proc write_arrivals {kind} {
  set listing [open $::out_dir/$::corner.$kind.clock.tsv w]
  set count 0
  set unclocked 0
  foreach pin $::clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    set clocks [get_property $pin clocks]
    if {$arrival eq "" || abs($arrival) > 1e6 || $clocks eq ""} {
      incr unclocked
      continue
    }
    puts $listing [format "%s\t%s\t%.3f" [get_full_name $pin] [get_name [lindex $clocks 0]] $arrival]
    incr count
  }
  close $listing
  if {!$count} {
    error "$kind: no clock arrival"
  }
  puts [format "%-8s %-13s clock arrivals at %d pins, %d without a clock" $::corner $kind $count $unclocked]
}

proc write_kind {kind} {
  foreach check $::checks {
    write_slacks $kind $check
  }
  write_arrivals $kind
}

# Placement estimate, with the clock wires priced as at the tree
if {"placement" in $kinds} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  write_kind placement
}

# Global routes as the global routing stage makes them: rules first, then
# the measured values per layer
if {"global_route" in $kinds} {
  use_extraction_rules $platform_dir/rcx_patterns.rules
  source $::env(FLOW_DIR)/wire_rc.tcl
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-$max_signal_layer 0.15
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
  write_kind global_route
}

# The flow's extraction, then the sign-off's
if {"extracted" in $kinds} {
  read_spef $spef
  write_kind extracted
}
if {"signoff" in $kinds} {
  read_spef $signoff_spef
  write_kind signoff
}
