# Slack at the enable of every memory clock gate, setup at SS and hold at FF,
# and the skew between the two clock pins of each two-port memory (latest
# arrivals, which are SS's), on a routed layout. GATE_DB and GATE_SPEF name the layout.

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $thread_count
set timing_corners {slow fast}
source $::env(FLOW_DIR)/corners.tcl

foreach name {GATE_DB GATE_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "gate slack: $name is not set or names no file"
  }
}
read_db $::env(GATE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/parasitics.tcl
read_spef $::env(GATE_SPEF)

proc path_slack {pin kind corner} {
  set paths [find_timing_paths -to $pin -path_delay $kind -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {$paths eq ""} {
    error "gate slack: no $kind path to [get_full_name $pin] at $corner"
  }
  get_property [lindex $paths 0] slack
}

# Gates whose output drives the clock pin of a memory
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  foreach sink [$gated getITerms] {
    if {[[[$sink getInst] getMaster] isBlock]} {
      lappend gates [list [$inst getName] [[$inst getMaster] getName] [[$sink getInst] getName] [[$sink getMTerm] getName]]
    }
  }
}
if {$gates eq ""} {
  error "gate slack: no memory clock gate in the layout"
}

set worst_setup INF
set worst_hold INF
foreach gate [lsort -index 0 $gates] {
  lassign $gate name master memory clock_pin
  set enable [get_pins [string map {[ \\[ ] \\]} $name]/ENA]
  set setup [path_slack $enable max slow]
  set hold [path_slack $enable min fast]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  puts [format "gate %-66s %-20s %-5s setup SS %7.1f ps  hold FF %7.1f ps" $name $master $clock_pin $setup $hold]
}
puts [format "gates %d, worst enable setup at SS %.1f ps, worst enable hold at FF %.1f ps" [llength $gates] $worst_setup $worst_hold]

# Read and write clocks of each two-port memory
foreach gate $gates {
  lassign $gate name master memory clock_pin
  dict set clock_pins $memory $clock_pin 1
}
set pairs 0
dict for {memory pins} $clock_pins {
  if {[dict exists $pins rclk] && [dict exists $pins wclk]} {
    set escaped [string map {[ \\[ ] \\]} $memory]
    set read [get_property [get_pins $escaped/rclk] arrival_max_rise]
    set write [get_property [get_pins $escaped/wclk] arrival_max_rise]
    puts [format "clock pins %-40s write less read, latest arrivals %.1f ps" $memory [expr {$write - $read}]]
    incr pairs
  }
}
puts "two-port memories: $pairs"
