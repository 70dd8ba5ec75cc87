# gatesyn script, run by the syn recipe of tools/tools.mk

set top     $::env(SYN_TOP)
set out_dir $::env(SYN_OUT)
file mkdir $out_dir/reports

# A fixed thread count keeps runs repeatable on the shared machine
set_thread_count [expr {min(4, $::env(SYN_THREADS))}]

# Libraries: the first sets the units and the flops' Vt, macros come last
foreach lib $::env(SYN_LIBS) {
  read_liberty $lib
}

# Every inferred flop must have a scan twin (DFFHQN* to SDFH*), which layout
# swaps in. Synchronizer flops and clock gates are placed in the RTL only.
set_dont_use {*/DFFHQx4_* */DFFLQ* */SDF* */DHL* */DLL* */ICG* */DFFASR*}

read_rtl -top $top {*}$::env(SYN_RTL)

# Units stay apart, so their cells can be counted by instance name
set units {scr_scl_decoder scr_rate_recovery scr_dci_extract scr_beam_sched scr_regbank scr_core_bridge}
if {[info exists ::env(SYN_KEEP)]} {
  set units $::env(SYN_KEEP)
}
if {[llength $units]} {
  set_keep_hierarchy $units
}

# Registers keep their names and polarity for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SYN_SDC_DIR) $::env(SYN_SDC)

# Instantiated kit cells stay, including clock gates that look always enabled
set placed [get_cells -hierarchical -filter {ref_name =~ ICGx* || ref_name =~ DFFASRHQN*}]
# and the reset synchronizers' test-mode bypass (inverter and AND-OR cells)
foreach pattern {*u_test_mode_n *u_port_bypass *u_logic_bypass} {
  lappend placed {*}[get_cells -hierarchical $pattern]
}
if {[llength $placed]} {
  set_dont_touch $placed
}

synthesize -effort $::env(SYN_EFFORT) -stages $out_dir/stages

# Reports
report_results > $out_dir/reports/results.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 40 -fields {fanout cap slew} > $out_dir/reports/checks.txt
report_cell_usage > $out_dir/reports/cell_usage.txt
report_self_check > $out_dir/reports/self_check.txt
write_register_record -flat $out_dir/reports/registers.tsv

write_netlist -flat -paths $out_dir/$top.synth.v
