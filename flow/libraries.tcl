# Slow-corner timing views

set liberty_dir $platform_dir/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set found [lsort [glob -nocomplain $liberty_dir/asap7sc7p5t_${group}_${flavour}_${timing_corner}_nldm_*.lib*]]
    if {$found eq ""} {
      error "no $group $flavour library at $timing_corner in $liberty_dir"
    }
    read_liberty [lindex $found 0]
  }
}

# The macros have a typical view only.
foreach macro $macro_masters {
  read_liberty $liberty_dir/$macro.lib
}
