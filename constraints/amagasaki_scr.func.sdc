# Amagasaki-SCR, mode func (ps, fF)

# Core period; the timing ECO times the same constraints at 983.04 MHz
set base_period 1050.067
set core_period $base_period
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}
set reg_period [expr {2 * $core_period}]

# Clocks
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports clk]
create_clock -name reg_clk  -period $reg_period  -waveform [list 0 $core_period] [get_ports s_axi_aclk]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty
# Setup uncertainty is 3% of the base period at either clock rate. At the
# ECO's 1017.253 ps that is 31.5 ps against 30.5 ps, so both revisions are
# held to the one figure that the limits give for core_clk.
set core_uncertainty [expr {0.03 * $base_period}]
set reg_uncertainty [expr {0.03 * 2 * $base_period}]
set_clock_uncertainty -setup $core_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup $reg_uncertainty  [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk reg_clk}]

# The two clock pins may arrive up to 25 ps apart, so every path between the
# clocks carries 25 ps more than the capturing clock's own uncertainty.
set_clock_uncertainty -setup [expr {$reg_uncertainty + 25}]  -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_clock_uncertainty -setup [expr {$core_uncertainty + 25}] -from [get_clocks reg_clk]  -to [get_clocks core_clk]
set_clock_uncertainty -hold 33 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_clock_uncertainty -hold 33 -from [get_clocks reg_clk]  -to [get_clocks core_clk]

# Test pins
# Functional mode holds the test bypass of the reset synchronizers off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode never shifts, so the scan muxes and clock gate test pins stay off.
set_case_analysis 0 [get_ports scan_en]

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

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set reg_ref  [at_mean_arrival reg_clk]

# core_clk: LLR input
set llr_in  [get_ports {llr_valid llr_data[*] llr_last llr_slot[*]}]
set llr_out [get_ports llr_ready]
set_input_delay  {*}$core_ref -max [expr {0.35 * $core_period}] $llr_in
set_input_delay  {*}$core_ref -min 0 $llr_in
set_output_delay {*}$core_ref -max [expr {0.35 * $core_period}] $llr_out
set_output_delay {*}$core_ref -min 0 $llr_out

# core_clk: symbol timing
set sym_in [get_ports {sym_strobe sym_index[*] sym_slot[*]}]
set_input_delay {*}$core_ref -max [expr {0.45 * $core_period}] $sym_in
set_input_delay {*}$core_ref -min 0 $sym_in

# core_clk: beam command
set beam_out [get_ports {beam_valid beam_id[*] beam_bh[*] beam_gain[*] beam_ul beam_fwd beam_tag[*]}]
set_output_delay {*}$core_ref -max [expr {0.40 * $core_period}] $beam_out
set_output_delay {*}$core_ref -min 0 $beam_out

# core_clk: scan ports, idle in this mode
set scan_in  [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay  {*}$core_ref -max [expr {0.30 * $core_period}] $scan_in
set_input_delay  {*}$core_ref -min 0 $scan_in
set_output_delay {*}$core_ref -max [expr {0.30 * $core_period}] $scan_out
set_output_delay {*}$core_ref -min 0 $scan_out

# reg_clk: AXI4-Lite and interrupt
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                       s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                        s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay  {*}$reg_ref -max [expr {0.55 * $reg_period}] $axi_in
set_input_delay  {*}$reg_ref -min 0 $axi_in
set_output_delay {*}$reg_ref -max [expr {0.55 * $reg_period}] $axi_out
set_output_delay {*}$reg_ref -min 0 $axi_out

# Asynchronous resets
set resets [get_ports {rst_n s_axi_aresetn}]
set clears [all_registers -async_pins]
# Both resets assert at any time and clear the synchronizer flops directly.
# Their paths to the clear pins are bounded to one core period, whatever the
# clock latency.
set_max_delay $core_period -ignore_clock_latency -from $resets -to $clears
# Release is asynchronous to both clocks and the two-flop synchronizers take
# it up, so removal at the clear pins is not checked.
set_false_path -hold -from $resets -to $clears

# Core handshake outputs at the core reset pin
# The pin clears the core synchronizer at once, and its output gates llr_ready
# and beam_valid, so both fall with the pin. The timer follows the clear arcs,
# and the path is bounded to one core period less each output's own budget,
# which the timer takes off a bound at a port. The register domain's six
# outputs would need two core periods, above the longest bound allowed, so
# their path is measured on the layout instead.
set ::sta_preset_clear_arcs_enabled 1
set core_handshake [get_ports {llr_ready beam_valid}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to $core_handshake
# The path starts at an asynchronous pin, so it has no hold check.
set_false_path -hold -from [get_ports rst_n] -to $core_handshake
