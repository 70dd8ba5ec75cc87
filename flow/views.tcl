# Liberty view of the routed block at one corner (VIEW_CORNER), and its LEF

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $thread_count
set corner $::env(VIEW_CORNER)
set timing_corners [list $corner]
source $::env(FLOW_DIR)/corners.tcl
read_db $build_dir/9_final.odb

# The port driver would count into every arc of the view, so the view is
# written from a copy of the constraints without set_driving_cell.
set view_dir $build_dir/views
file mkdir $view_dir
set source [open $::env(SDC_FUNC)]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "$::env(SDC_FUNC) has no set_driving_cell line to leave out"
}
set sdc_copy $view_dir/[file rootname [file tail $::env(SDC_FUNC)]].views.sdc
set copy [open $sdc_copy w]
puts $copy [join $kept \n]
close $copy

set ::clock_tree_built 1
read_sdc $sdc_copy
source $::env(FLOW_DIR)/parasitics.tcl
read_spef $build_dir/9_final.spef

write_timing_model -corner $corner -library_name ${design_top}_$corner $view_dir/${design_top}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
}
