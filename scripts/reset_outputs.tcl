# Delay from each reset pin through its synchronizer's clear to the handshake
# outputs of its domain, at SS on a routed layout, against one period of the
# domain's clock less the output's budget. RESET_DB and RESET_SPEF name the layout.

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $thread_count
set timing_corners {slow}
source $::env(FLOW_DIR)/corners.tcl

foreach name {RESET_DB RESET_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "reset outputs: $name is not set or names no file"
  }
}
read_db $::env(RESET_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
if {![info exists ::sta_preset_clear_arcs_enabled] || !$::sta_preset_clear_arcs_enabled} {
  error "reset outputs: the constraints leave the clear arcs untimed"
}
source $::env(FLOW_DIR)/parasitics.tcl
read_spef $::env(RESET_SPEF)

# Output, its reset pin, its clock and the share of the period left once the
# output's budget is taken off
set outputs {
  llr_ready     rst_n         core_clk 0.65
  beam_valid    rst_n         core_clk 0.60
  s_axi_awready s_axi_aresetn reg_clk  0.45
  s_axi_wready  s_axi_aresetn reg_clk  0.45
  s_axi_bvalid  s_axi_aresetn reg_clk  0.45
  s_axi_arready s_axi_aresetn reg_clk  0.45
  s_axi_rvalid  s_axi_aresetn reg_clk  0.45
  irq           s_axi_aresetn reg_clk  0.45
}
if {[info exists ::env(RESET_SHARE_SCALE)]} {
  set scale $::env(RESET_SHARE_SCALE)
} else {
  set scale 1.0
}

set failures 0
set worst_margin INF
foreach {output pin clock share} $outputs {
  set paths [find_timing_paths -from [get_ports $pin] -to [get_ports $output] -path_delay max \
    -corner slow -unconstrained -group_path_count 1]
  if {$paths eq ""} {
    error "reset outputs: no path from $pin to $output"
  }
  set arrival [get_property [lindex $paths 0] arrival]
  set bound [expr {$scale * $share * [get_property [get_clocks $clock] period]}]
  set margin [expr {$bound - $arrival}]
  set worst_margin [expr {min($worst_margin, $margin)}]
  set verdict pass
  if {$margin < 0} {
    set verdict FAIL
    incr failures
  }
  puts [format "reset %-14s from %-13s %7.1f ps, bound %7.1f ps, margin %7.1f ps  %s" \
    $output $pin $arrival $bound $margin $verdict]
}
puts [format "reset outputs: worst margin %.1f ps, %d over the bound" $worst_margin $failures]
if {$failures > 0} {
  exit 1
}
