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

# Crossbar hub: with hub_max_density set, the cells west of the south-east
# path memories and south of the others are held to that density while the
# cells are spread, which leaves tracks for the wires between the memories
# and the processing elements. The cap comes out again after, because
# legalization takes the fixed taps under it for a fault.
set block [ord::get_db_block]
if {[info exists hub_max_density]} {
  set units [$block getDbUnitsPerMicron]
  set hub_east INF
  set hub_north 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] == 0} {
      set hub_east [expr {min($hub_east, double([$box xMin]) / $units)}]
    }
    set hub_north [expr {max($hub_north, double([$box yMax]) / $units)}]
  }
  if {$hub_east == INF} {
    error "no path memory stands on the south edge"
  }
  create_blockage -region [list [expr {$hub_east - $hub_width}] 0 $hub_east $hub_north] -max_density $hub_max_density
}

global_placement -timing_driven -density $place_density

foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Chains follow the placement
source $::env(FLOW_DIR)/scan_stitch.tcl

# Port buffers and electrical repair. Scan enable and test mode are held
# constant in this mode, so the timer gives their nets no slew, but they switch
# in shift. Their case analysis is lifted while the limits are repaired.
estimate_parasitics -placement
buffer_ports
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
