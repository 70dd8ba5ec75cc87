# Wire estimates against the extraction on one routed layout, at the slow corner

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $thread_count
set timing_corners {slow}
source $::env(FLOW_DIR)/corners.tcl

set stage [expr {[info exists ::env(WIRE_STAGE)] ? $::env(WIRE_STAGE) : "9_final"}]
set out_dir $::env(WIRE_OUT)
file mkdir $out_dir
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/parasitics.tcl

# Worst slack of every setup endpoint, one file a kind of wire
proc write_endpoints {kind} {
  set listing [open $::out_dir/endpoints.$kind.tsv w]
  foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1] {
    puts $listing "[get_full_name [get_property $path endpoint]]\t[format %.2f [get_property $path slack]]"
  }
  close $listing
  puts [format "%-22s worst setup slack %8.1f ps" $kind [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# Extracted, with the nets of the worst paths
read_spef $build_dir/$stage.spef
write_endpoints extracted
set worst_count [expr {[info exists ::env(WIRE_WORST)] ? $::env(WIRE_WORST) : 1000}]
set critical {}
set paths [find_timing_paths -path_delay max -group_path_count $worst_count -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 [expr {$worst_count - 1}]] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set critical [get_full_name $net] 1
      }
    }
  }
}
set listing [open $out_dir/critical_nets.txt w]
puts $listing [join [dict keys $critical] \n]
close $listing
puts "nets on the worst $worst_count paths: [dict size $critical]"

# Placement estimate, as at placement and the tree
estimate_parasitics -placement -spef_file $out_dir/placement.spef
write_endpoints placement

# Global routes with the router's adjustments, as at global routing
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_signal_layer 0.15
global_route -congestion_iterations 100
use_extraction_rules $platform_dir/rcx_patterns.rules
estimate_parasitics -global_routing -spef_file $out_dir/global_route.spef
write_endpoints global_route

# Candidate values, read after the rules so that they replace them
if {[info exists ::env(WIRE_CANDIDATE)]} {
  source $::env(WIRE_CANDIDATE)
  estimate_parasitics -global_routing -spef_file $out_dir/candidate_global_route.spef
  write_endpoints candidate_global_route
  estimate_parasitics -placement -spef_file $out_dir/candidate_placement.spef
  write_endpoints candidate_placement
}
