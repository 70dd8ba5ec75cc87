# Views of a routed block at one corner (VIEW_CORNER): its Liberty model and
# LEF, or with VIEW_SDC set, that mode's constraints written out resolved

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $thread_count
set corner $::env(VIEW_CORNER)
set timing_corners [list $corner]
source $::env(FLOW_DIR)/corners.tcl

proc view_setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set view_db [view_setting VIEW_DB $build_dir/9_final.odb]
set view_spef [view_setting VIEW_SPEF $build_dir/9_final.spef]
set view_dir [view_setting VIEW_DIR $build_dir/views]
set work_dir [view_setting VIEW_WORK $view_dir]
set library [view_setting VIEW_LIBRARY ${design_top}_$corner]
file mkdir $view_dir $work_dir
read_db $view_db
set ::clock_tree_built 1

# Resolved constraints of one mode: the port budgets and the period as the
# timer reads them on this layout, with no helper to source
if {[info exists ::env(VIEW_SDC)]} {
  read_sdc $::env(VIEW_SDC)
  puts "core_clk period: [get_property [get_clocks core_clk] period] ps"
  write_sdc -digits 4 $view_dir/[file tail $::env(VIEW_SDC)]
  exit
}

# The port driver would count into every arc of the view, so the view is
# written from a copy of the constraints without set_driving_cell.
set source [open $::env(SDC_FUNC)]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "$::env(SDC_FUNC) has no set_driving_cell line to leave out"
}
set sdc_copy $work_dir/[file rootname [file tail $::env(SDC_FUNC)]].views.$corner.sdc
set copy [open $sdc_copy w]
puts $copy [join $kept \n]
close $copy

read_sdc $sdc_copy
puts "core_clk period: [get_property [get_clocks core_clk] period] ps"
source $::env(FLOW_DIR)/parasitics.tcl
read_spef $view_spef

write_timing_model -corner $corner -library_name $library $view_dir/$library.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
}
