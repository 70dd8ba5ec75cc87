# Hold buffers of a saved layout, each needed or kept for a reason, one corner and mode a session

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $thread_count
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "fast"}]
if {$corner ni {fast slow}} {
  error "HOLD_CORNER is '$corner'; the takeback margins are given for fast and slow only"
}
set timing_corners [list $corner]
source $::env(FLOW_DIR)/corners.tcl

foreach name {takeback_margin_fast takeback_margin_slow} {
  if {![info exists ::$name]} {
    error "$name is not set, which a revision's settings must give"
  }
}
set margin [expr {$corner eq "fast" ? $takeback_margin_fast : $takeback_margin_slow}]

set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "9_final"}]
set sdc $::env(HOLD_SDC)
set mode [lindex [split [file rootname [file tail $sdc]] .] end]
set session "$mode [dict get {fast FF slow SS} $corner]"
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc
source $::env(FLOW_DIR)/parasitics.tcl
if {![file exists $build_dir/$stage.spef]} {
  error "$build_dir/$stage.spef is missing; the table is made on extracted wires only"
}
read_spef $build_dir/$stage.spef

# Reasons that the takeback gave for the buffers it kept
set decisions_file [expr {[info exists ::env(HOLD_DECISIONS)] ? $::env(HOLD_DECISIONS) : "$build_dir/8_takeback.buffers.tsv"}]
set decisions {}
if {[file exists $decisions_file]} {
  set file [open $decisions_file]
  gets $file header
  set columns [split $header \t]
  while {[gets $file line] >= 0} {
    set row {}
    foreach column $columns value [split $line \t] {
      dict set row $column $value
    }
    dict set decisions [dict get $row buffer] $row
  }
  close $file
  puts "takeback record: [dict size $decisions] buffers in $decisions_file"
} else {
  puts "takeback record: none at $decisions_file"
}

# Class of a hold path, as the hold buffer table gives it
proc cell_kind {cell} {
  if {$cell eq ""} {
    return other
  }
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    return macro
  }
  expr {[get_property $cell is_sequential] ? "flop" : "other"}
}
proc clock_name {clock} {
  expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}
}
proc path_class {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[get_property $start is_port] || [get_property $end is_port]} {
    return port
  }
  if {[clock_name [get_property $path_end startpoint_clock]] ne [clock_name [get_property $path_end endpoint_clock]]} {
    return inter_clock
  }
  set start_kind [cell_kind [get_property $start instance]]
  set end_kind [cell_kind [get_property $end instance]]
  if {$end_kind eq "macro"} {
    return macro
  }
  if {$end_kind eq "flop" && [get_property $end lib_pin_name] eq "SI" && $start_kind eq "flop"} {
    return scan_shift
  }
  expr {$end_kind eq "flop" ? "function" : "other"}
}

# A buffer is needed where its worst hold path, less the buffer's own delay
# on that path, misses the margin. Each edge at the endpoint is taken on its
# own, since a buffer's rise and fall delays differ.
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name]} {
    continue
  }
  set row [dict create class untimed slack "" delay "" without "" verdict kept reason ""]
  set timed 0
  foreach edge {rise fall} {
    set path_end [lindex [find_timing_paths -path_delay min_$edge -through [get_pins $name/Y] -group_path_count 1] 0]
    if {$path_end eq ""} {
      continue
    }
    set input ""
    set delay 0.0
    foreach point [get_property $path_end points] {
      set pin_name [get_full_name [get_property $point pin]]
      if {$pin_name eq "$name/A"} {
        set input [get_property $point arrival]
      } elseif {$pin_name eq "$name/Y" && $input ne ""} {
        set delay [expr {[get_property $point arrival] - $input}]
      }
    }
    set slack [get_property $path_end slack]
    set without [expr {$slack - $delay}]
    if {!$timed || $slack < [dict get $row slack]} {
      dict set row class [path_class $path_end]
      dict set row slack [format %.1f $slack]
    }
    if {!$timed || $without < [dict get $row without]} {
      dict set row delay [format %.1f $delay]
      dict set row without [format %.1f $without]
    }
    set timed 1
  }
  if {$timed && [dict get $row without] < $margin} {
    dict set row verdict needed
  }
  if {[dict get $row verdict] eq "kept"} {
    if {[dict exists $decisions $name]} {
      set decision [dict get $decisions $name]
      set reason [dict get $decision reason]
      if {[string match "room at *" $reason] && [dict exists $decision guard_ps]
          && [dict get $row without] < $margin + [dict get $decision guard_ps]} {
        append reason ", within the estimate's guard"
      }
      dict set row reason $reason
    } elseif {!$timed} {
      dict set row reason "untimed in $session"
    } else {
      dict set row reason [expr {[dict size $decisions] ? "not in the takeback record" : "no takeback record"}]
    }
  }
  dict set rows $name $row
}

set table_file [expr {[info exists ::env(HOLD_NEEDED_TABLE)] ? $::env(HOLD_NEEDED_TABLE) : "hold_needed.$corner.$mode.tsv"}]
set columns {class slack delay without verdict reason}
set table [open $table_file w]
puts $table [join [concat buffer $columns] \t]
foreach name [lsort -dictionary [dict keys $rows]] {
  puts $table [join [concat $name [lmap column $columns { dict get $rows $name $column }]] \t]
}
close $table

# The sessions so far, joined: a buffer is needed if any of them needs it
set sessions {}
foreach file [lsort [glob -nocomplain -directory [file dirname $table_file] hold_needed.*.*.tsv]] {
  if {![regexp {hold_needed\.(fast|slow)\.(\w+)\.tsv$} $file -> file_corner file_mode]} {
    continue
  }
  set label "$file_mode [dict get {fast FF slow SS} $file_corner]"
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] buffer class slack delay without verdict reason
    if {[dict exists $rows $buffer]} {
      dict set sessions $label $buffer [list $verdict $reason]
    }
  }
  close $channel
}
set joined [open [file join [file dirname $table_file] hold_needed.tsv] w]
puts $joined [join {buffer class verdict needed_in reason} \t]
set counts {}
foreach name [lsort -dictionary [dict keys $rows]] {
  set needed_in {}
  set reason ""
  dict for {label entries} $sessions {
    if {![dict exists $entries $name]} {
      continue
    }
    lassign [dict get $entries $name] verdict session_reason
    if {$verdict eq "needed"} {
      lappend needed_in $label
    } elseif {$reason eq ""} {
      set reason $session_reason
    }
  }
  set verdict [expr {[llength $needed_in] ? "needed" : "kept"}]
  dict incr counts "[dict get $rows $name class] $verdict"
  puts $joined [join [list $name [dict get $rows $name class] $verdict [join $needed_in ", "] \
    [expr {$verdict eq "needed" ? "" : $reason}]] \t]
}
close $joined

puts ""
puts "hold buffers in $session, margin $margin ps"
puts [format "%-12s %8s %8s" class needed kept]
foreach class {port inter_clock macro scan_shift function other untimed} {
  set needed 0
  set kept 0
  dict for {name row} $rows {
    if {[dict get $row class] ne $class} {
      continue
    }
    if {[dict get $row verdict] eq "needed"} {
      incr needed
    } else {
      incr kept
    }
  }
  if {$needed || $kept} {
    puts [format "%-12s %8d %8d" $class $needed $kept]
  }
}
puts ""
puts "kept in $session, by reason"
set reasons {}
dict for {name row} $rows {
  if {[dict get $row verdict] eq "kept"} {
    dict incr reasons [dict get $row reason]
  }
}
dict for {reason count} $reasons {
  puts [format "  %6d  %s" $count $reason]
}
puts ""
set hold_worst [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1]
set setup_worst [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1]
puts [format "worst slack in %s: hold %.1f ps, setup %.1f ps" $session \
  [tcl::mathfunc::min {*}[lmap path_end $hold_worst { get_property $path_end slack }]] \
  [tcl::mathfunc::min {*}[lmap path_end $setup_worst { get_property $path_end slack }]]]
puts "sessions joined in hold_needed.tsv: [join [dict keys $sessions] ", "]"
set needed_all 0
dict for {key count} $counts {
  if {[lindex $key end] eq "needed"} {
    incr needed_all $count
  }
}
puts [format "hold_needed mode %s corner %s total %d needed here %d needed in the sessions joined %d" \
  $mode $corner [dict size $rows] \
  [llength [lmap {name row} $rows { if {[dict get $row verdict] ne "needed"} continue; set name }]] $needed_all]
