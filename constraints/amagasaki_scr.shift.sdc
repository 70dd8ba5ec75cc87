# Amagasaki-SCR, mode shift (ps, fF)

set shift_period 10000

# Clocks
create_clock -name core_clk -period $shift_period [get_ports clk]
create_clock -name reg_clk  -period $shift_period [get_ports s_axi_aclk]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 300 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk reg_clk}]

# The two clock pins may arrive up to 25 ps apart, so paths between the
# clocks carry 25 ps more, as in the functional mode.
set_clock_uncertainty -setup 325 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_clock_uncertainty -setup 325 -from [get_clocks reg_clk]  -to [get_clocks core_clk]
set_clock_uncertainty -hold 33 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_clock_uncertainty -hold 33 -from [get_clocks reg_clk]  -to [get_clocks core_clk]

# Test pins
# Test mode bypasses the reset synchronizers, so the resets act directly.
set_case_analysis 1 [get_ports test_mode]
# The chains shift on every edge, and the clock gates' test pins hold them open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets released while it shifts.
set_case_analysis 1 [get_ports {rst_n s_axi_aresetn}]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
# The macros have a typical view only, so they carry twice the standard derate.
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64 fakeram7_256x32 fakeram7_64x28} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Ports count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set reg_ref  [at_mean_arrival reg_clk]
set budget   [expr {0.30 * $shift_period}]

# core_clk: scan chains
set scan_in  [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay  {*}$core_ref -max $budget $scan_in
set_input_delay  {*}$core_ref -min 0 $scan_in
set_output_delay {*}$core_ref -max $budget $scan_out
set_output_delay {*}$core_ref -min 0 $scan_out

# core_clk: functional ports, held by the tester
set core_in  [get_ports {llr_valid llr_data[*] llr_last llr_slot[*] sym_strobe sym_index[*] sym_slot[*]}]
set core_out [get_ports {llr_ready beam_valid beam_id[*] beam_bh[*] beam_gain[*] beam_ul beam_fwd beam_tag[*]}]
set_input_delay  {*}$core_ref -max $budget $core_in
set_input_delay  {*}$core_ref -min 0 $core_in
set_output_delay {*}$core_ref -max $budget $core_out
set_output_delay {*}$core_ref -min 0 $core_out

# reg_clk: AXI4-Lite and interrupt, held by the tester
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                       s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                        s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay  {*}$reg_ref -max $budget $axi_in
set_input_delay  {*}$reg_ref -min 0 $axi_in
set_output_delay {*}$reg_ref -max $budget $axi_out
set_output_delay {*}$reg_ref -min 0 $axi_out
