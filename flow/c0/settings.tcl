# Revision C0: settings over flow/settings.tcl, by stage

# Clock trees, hold margins, take-back and spares as in B0
source [file join [file dirname [file normalize [info script]]] .. b0 settings.tcl]

# Floorplan
set outline_shape rectangle

# Channel widths between macro pin sides
set traceback_channel 16.0
set path_channel 16.0
set schedule_channel 16.0

# Power grid: the M9 straps move 0.7 um west, so that both supplies keep a
# strap over the path memories at the east edge. From B0's offset VDD's last
# strap would fall at x 224.0, 2.6 um short of them.
set grid_straps {
  M5 0.120 5.4  0.300
  M6 0.288 5.4  0.513
  M7 0.544 10.8 1.200
  M8 1.600 10.8 1.400
  M9 1.600 10.8 1.900
}

# Clock trees: each macro's clock lead comes from its slacks, at most
# 100 ps, so that a macro's branch stays within reach of the tree's timing
set macro_lead_from_timing 1
set macro_lead_range {0 100}

# Pins, in order along each edge: south to north on the east edge, so that
# the beam command sits below the schedule memory and symbol timing above it
set pin_groups {
  west   {llr_valid llr_ready llr_last llr_slot[*] llr_data[*]}
  east   {beam_valid beam_id[*] beam_bh[*] beam_gain[*] beam_ul beam_fwd beam_tag[*]
          sym_strobe sym_index[*] sym_slot[*]}
  south  {clk rst_n s_axi_aclk s_axi_aresetn scan_en test_mode scan_in[*] scan_out[*]
          s_axi_awvalid s_axi_awready s_axi_awaddr[*] s_axi_wvalid s_axi_wready s_axi_wdata[*]
          s_axi_wstrb[*] s_axi_bvalid s_axi_bready s_axi_bresp[*] s_axi_arvalid s_axi_arready
          s_axi_araddr[*] s_axi_rvalid s_axi_rready s_axi_rdata[*] s_axi_rresp[*] irq}
}
# The band for the 75 LLR pins between the mask memory and the slot buffers
# is 40 um high, so they stand ten M4 tracks apart.
set llr_pin_pitch 0.48
