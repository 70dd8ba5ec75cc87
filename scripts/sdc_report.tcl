# One mode's constraints on a netlist, as OpenSTA reads them

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(REPORT_NETLIST)
link_design $::env(REPORT_TOP)
read_sdc $::env(REPORT_SDC)

puts "== check_setup"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
puts "== clocks"
report_clock_properties
puts "== worst setup"
report_checks -path_delay max -group_path_count 5 -format end
puts "== worst hold"
report_checks -path_delay min -group_path_count 5 -format end
puts "== reset paths"
report_checks -from [get_ports {rst_n s_axi_aresetn}] -path_delay min_max -format end
report_wns
report_tns
