# Timing views for the layout after placement: slow, typical and fast corners

set liberty_dir $platform_dir/lib/NLDM
set corner_suffixes {slow SS fast FF typical TT}
if {![info exists timing_corners]} {
  set timing_corners {slow typical fast}
}

define_corners {*}$timing_corners
foreach corner $timing_corners {
  set suffix [dict get $corner_suffixes $corner]
  foreach flavour {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      set found [lsort [glob -nocomplain $liberty_dir/asap7sc7p5t_${group}_${flavour}_${suffix}_nldm_*.lib*]]
      if {$found eq ""} {
        error "no $group $flavour library at $suffix in $liberty_dir"
      }
      read_liberty -corner $corner [lindex $found 0]
    }
  }
  # The macros have a typical view only, which serves every corner.
  foreach macro $macro_masters {
    read_liberty -corner $corner $liberty_dir/$macro.lib
  }
}

# Worst slack and total negative slack of one corner, in ps
proc corner_slack {corner kind} {
  set worst INF
  foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  foreach path [find_timing_paths -path_delay $kind -corner $corner -slack_max 0 \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
  }
  list $worst $total
}

# One line a corner and check, for the stage logs and reports
proc report_corner_slack {channel label} {
  foreach name $::timing_corners {
    foreach kind {max min} check {setup hold} {
      lassign [corner_slack $name $kind] worst total
      puts $channel [format "%-16s %-5s %-5s worst slack %8.1f ps  WNS %8.1f ps  TNS %10.1f ps" \
        $label $name $check $worst [expr {$worst eq "INF" ? 0.0 : min(0.0, $worst)}] $total]
    }
  }
}

# Electrical repair. Scan enable and test mode are held constant in both
# modes, so the timer gives their trees no slew; the case analysis is lifted
# while the limits are repaired, since the sign-off checks those nets too.
proc repair_limits {args} {
  set held [get_ports {scan_en test_mode}]
  unset_case_analysis $held
  repair_design {*}$args
  set_case_analysis 0 $held
}
