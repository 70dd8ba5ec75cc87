# Global placement

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
set_thread_count $thread_count
source $::env(FLOW_DIR)/libraries.tcl
read_db $build_dir/3_pdn.odb

# Constraints and wire estimates
read_constraints $::env(SDC_FUNC)
source $::env(FLOW_DIR)/parasitics.tcl

# A bad netlist, constraint or floorplan stops the run here
check_macros
check_supplies

global_placement -timing_driven -density $place_density

# Chains follow the placement
source $::env(FLOW_DIR)/scan_stitch.tcl

# Port buffers and electrical repair. Scan enable and test mode are held
# constant in this mode, so the timer gives their nets no slew, but they switch
# in shift. Their case analysis is lifted while the limits are repaired.
estimate_parasitics -placement
buffer_ports
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
  insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell $port_buffer \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}
set held [get_ports {scan_en test_mode}]
unset_case_analysis $held
repair_design
set_case_analysis 0 $held
global_connect

write_db $build_dir/4_global_place.odb
write_def $build_dir/4_global_place.def
