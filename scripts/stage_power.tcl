# Power of layout stages at the slow corner on the workload's VCD

set databases $::env(STAGE_DBS)
set vcd $::env(STAGE_VCD)
set vcd_scope [expr {[info exists ::env(STAGE_VCD_SCOPE)] ? $::env(STAGE_VCD_SCOPE) : "workload_top/tb/dut"}]
set min_annotated [expr {[info exists ::env(STAGE_MIN_ANNOTATED)] ? $::env(STAGE_MIN_ANNOTATED) : 80.0}]
set limits_file $::env(STAGE_LIMITS)

foreach database $databases {
  if {![file exists $database]} {
    error "no stage database $database"
  }
}
if {![file exists $vcd]} {
  error "no VCD $vcd"
}

set header [format "%-24s %7s %8s %9s %7s | %6s %6s %6s %6s | %8s | %10s | %9s" \
  stage total internal switching leakage clock seq comb macro memories "with fixed" annotated]

source $::env(FLOW_DIR)/settings.tcl
if {[info exists ::env(STAGE_THREADS)]} {
  set thread_count $::env(STAGE_THREADS)
}
set_thread_count $thread_count

# A database takes a process of its own, since the tool reads one database a
# session. The first process hands each stage to a copy of itself, which
# STAGE_DB tells apart, and writes the table.
if {![info exists ::env(STAGE_DB)]} {
  set table [open $::env(STAGE_TABLE) w]
  puts $table $header
  foreach database $databases {
    set ::env(STAGE_DB) $database
    set failed [catch {exec [info nameofexecutable] -threads $thread_count -exit [info script] 2>@1} output]
    puts $output
    set line [lsearch -inline -regexp [split $output \n] {^figures }]
    if {$failed || $line eq ""} {
      close $table
      error "no figures for $database"
    }
    puts $table [string range $line 8 end]
    flush $table
  }
  regexp -line {^fixed memory figure.*$} $output fixed_line
  puts $table "\n$fixed_line"
  close $table
  exit
}

# Slow corner alone
set timing_corners slow
source $::env(FLOW_DIR)/corners.tcl

set database $::env(STAGE_DB)
set stage [file rootname [file tail $database]]
set stage_dir [file dirname $database]
read_db $database

set ::clock_tree_built [string match {[6-9]_*} $stage]
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/parasitics.tcl

# Parasitics as the stage's own scripts estimate or read them. Threshold
# recovery swaps cells in place and writes no SPEF, so it reads detailed
# routing's.
switch -glob $stage {
  5_* {
    estimate_parasitics -placement
    set parasitics placement
  }
  6_* {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics placement
  }
  7_* {
    use_extraction_rules $platform_dir/rcx_patterns.rules
    source $global_route_wire_rc
    estimate_parasitics -global_routing
    set parasitics "global routes"
  }
  8_recover {
    set spef $stage_dir/8_detail_route.spef
  }
  8_* - 9_* {
    set spef $stage_dir/$stage.spef
  }
  default {
    error "stage $stage has no parasitics rule"
  }
}
if {[info exists spef]} {
  if {![file exists $spef]} {
    error "no parasitics $spef for $stage"
  }
  read_spef $spef
  set parasitics [file tail $spef]
}

# The dump holds nets alone, so each pin takes its net's activity
read_vcd -scope $vcd_scope -nets $vcd

# Share of the cells' signal pins whose activity the dump gave. Pins on the
# ungated clock nets keep the constraints' clock activity, which the dump's
# count matches to 0.03%, and are not counted as annotated.
set pins 0
set annotated 0
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "vcd"} {
      incr annotated
    }
  }
}
set annotated_pct [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]

# Groups of design_power: total, sequential, combinational, clock, macro,
# each as internal, switching, leakage and total, in W
set corner [sta::find_corner slow]
set power [lmap value [sta::design_power $corner] { expr {1e3 * $value} }]
lassign [lrange $power 0 3] internal switching leakage total
set sequential [lindex $power 7]
set combinational [lindex $power 11]
set clock [lindex $power 15]
set macro [lindex $power 19]

set memories 0.0
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] in $macro_masters} {
    set memories [expr {$memories + 1e3 * [lindex [sta::instance_power $inst $corner] 3]}]
  }
}

# The sign-off adds a fixed figure per memory, from the limits file, to the
# Liberty power.
set fixed_mw {}
set section ""
set limits [open $limits_file]
foreach line [split [read $limits] \n] {
  if {[regexp {^\s*\[(.*)\]\s*$} $line -> section]} {
    continue
  }
  if {$section eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([0-9.eE+-]+)} $line -> master value]} {
    dict set fixed_mw $master $value
  }
}
close $limits
set fixed 0.0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[dict exists $fixed_mw $master]} {
    set fixed [expr {$fixed + [dict get $fixed_mw $master]}]
  }
}

puts "$stage: parasitics from $parasitics, $annotated of $pins pins annotated from [file tail $vcd]"
report_power -corner slow
puts [format "figures %-24s %7.2f %8.2f %9.2f %7.3f | %6.2f %6.2f %6.2f %6.2f | %8.2f | %10.2f | %8.1f%%" \
  $stage $total $internal $switching $leakage $clock $sequential $combinational $macro $memories \
  [expr {$total + $fixed}] $annotated_pct]
puts [format "fixed memory figure %.1f mW (\[power.macro_mw\] of %s), in the column with fixed" $fixed [file tail $limits_file]]

if {$annotated_pct < $min_annotated} {
  error [format "%s: the VCD annotates %.1f%% of %d pins, under %.1f%%" $stage $annotated_pct $pins $min_annotated]
}
