# Routed parasitics by OpenROAD's extractor, as the sign-off reads them

set platform_dir $::env(FLOW_PLATFORM)
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64 fakeram7_256x32 fakeram7_64x28}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance. They take the platform's
# via values (kohm in setRC.tcl, ohm in the database).
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
  }
}
close $rc_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
