# Power grid

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $thread_count
source $::env(FLOW_DIR)/libraries.tcl
read_db $build_dir/2_scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps up to M7, a mesh on M8 and M9 whose
# M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer width pitch offset} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
foreach {lower upper cut_pitch} $grid_cut_pitch {
  add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
}

# Dense straps over the memories that draw the most current for their size.
# Each path memory takes 9.2 mA through M4 pin rows 8.4 um long, which one
# M5 strap a net at 5.4 um left to carry up to 8 um sideways (6 mV). The
# schedule memory takes 4.4 mA in the corner under the notch, where one M6
# strap a net crosses its 6 um height.
define_pdn_grid -name path_memories -voltage_domains CORE -macro \
  -cells fakeregfile_128x64 -halo $macro_halo
add_pdn_stripe -grid path_memories -layer M5 -width 0.120 -pitch 1.08 -offset 0.27
add_pdn_connect -grid path_memories -layers {M4 M5}
add_pdn_connect -grid path_memories -layers {M5 M6}

define_pdn_grid -name schedule -voltage_domains CORE -macro \
  -cells fakeram7_64x28 -halo $macro_halo
add_pdn_stripe -grid schedule -layer M5 -width 0.120 -pitch 1.08 -offset 0.27
add_pdn_stripe -grid schedule -layer M6 -width 0.288 -pitch 1.08 -offset 0.27
add_pdn_connect -grid schedule -layers {M4 M5}
add_pdn_connect -grid schedule -layers {M5 M6}
add_pdn_connect -grid schedule -layers {M6 M7} -cut_pitch [lindex $grid_cut_pitch 2]

# Macros: their supply pins run across them on M4 under an obstruction of
# M1 to M4, so the core's M5 straps reach them from above.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Every supply pin on its net, every net in one piece
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/3_pdn.$net.rpt
}

write_db $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
