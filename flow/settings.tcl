# Layout settings, by stage

# Run
set thread_count 4
set platform_dir $::env(FLOW_PLATFORM)
set build_dir $::env(FLOW_BUILD)
set design_top $::env(TOP_MODULE)

# Libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour {R L SL} { file join $platform_dir lef asap7sc7p5t_28_${flavour}_1x_220121a.lef }]
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64 fakeram7_256x32 fakeram7_64x28}
set timing_corner SS

# Floorplan
set outline_shape L
set site asap7sc7p5t
set macro_halo 2.0
set min_macro_gap 14.0
set target_utilization 46.0
set utilization_tolerance 3.0

# Macro roles: master, instance name pattern, count. An empty pattern takes the
# instances of the master that no earlier role took.
set macro_roles {
  slot_buffer     fakeram_256x64     {}                        4
  candidate_queue fakeram7_64x256    {rate_recovery|queue|cq}  2
  frozen_mask     fakeram7_64x256    {}                        1
  path_memory     fakeregfile_128x64 {}                        8
  traceback       fakeram7_256x32    {}                        2
  schedule        fakeram7_64x28     {}                        1
}

# Channel widths between macro pin sides
set slot_channel 20.0
set mask_channel 18.0
set queue_channel 20.0
set upper_path_channel 18.0
set lower_path_channel 16.0
# The traceback pair stands end to end, and abutted it puts one memory's VSS
# pin row 48 nm from the other's VDD row on M4. The gap keeps the rows apart.
set traceback_gap 0.96
set regbank_strip 14.0

# Pins, in order along each edge
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_pitch 0.576
set pin_groups {
  west        {llr_valid llr_ready llr_last llr_slot[*] llr_data[*]}
  notch_west  {sym_strobe sym_index[*] sym_slot[*]}
  notch_south {beam_valid beam_id[*] beam_bh[*] beam_gain[*] beam_ul beam_fwd beam_tag[*]}
  south       {clk rst_n s_axi_aclk s_axi_aresetn scan_en test_mode scan_in[*] scan_out[*]
               s_axi_awvalid s_axi_awready s_axi_awaddr[*] s_axi_wvalid s_axi_wready s_axi_wdata[*]
               s_axi_wstrb[*] s_axi_bvalid s_axi_bready s_axi_bresp[*] s_axi_arvalid s_axi_arready
               s_axi_araddr[*] s_axi_rvalid s_axi_rready s_axi_rdata[*] s_axi_rresp[*] irq}
}

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# Scan
set scan_pairs {
  DFFHQNx1_ASAP7_75t_ SDFHx1_ASAP7_75t_
  DFFHQNx2_ASAP7_75t_ SDFHx2_ASAP7_75t_
  DFFHQNx3_ASAP7_75t_ SDFHx3_ASAP7_75t_
}
set scan_exempt DFFASRHQNx1_ASAP7_75t_
set tie_low_master TIELOx1_ASAP7_75t_R
set core_chains 7
set reg_chains 1

# Power grid
set supply_pin_layer M9
set rail_width 0.018
set grid_straps {
  M5 0.120 5.4  0.300
  M6 0.288 5.4  0.513
  M7 0.544 10.8 1.200
  M8 1.600 10.8 1.400
  M9 1.600 10.8 2.600
}
# Via arrays between upper straps must keep the cut spacing of the deck.
set grid_cut_pitch {
  M6 M7 0.078
  M7 M8 0.078
  M8 M9 0.114
}
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set max_signal_layer M7

# Placement
set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_R

# Clock trees: how often the tree may be built, each time with repeaters
# for the clock gates that the build before left beyond reach
set gate_tree_builds 1

# Macro clock lead from timing, with its two trial leads, its range, the
# input setup slack that it keeps, in ps at SS, and the passes that correct
# it; off, every macro takes 40 ps
set macro_lead_from_timing 0
set macro_lead_trials {40 80}
set macro_lead_range {0 150}
set macro_lead_setup_guard 50
set macro_lead_passes 3

# Hold margin of the repair after the tree, on placement estimates, in ps
set tree_hold_margin 10

# Routing: wire values of the estimates at global routing, and the hold
# margins of the repairs on global routes and on extracted wires, in ps
set global_route_wire_rc [file join [file dirname [file normalize [info script]]] wire_rc.tcl]
set global_route_hold_margin 10
set routed_hold_margin 15

# Threshold recovery after routing: setup guard at SS, headroom of each
# pass over it, and the hold floor at FF, in ps
set recovery_guard 30.0
set recovery_headroom {60 40 25 15 8 4 2}
set recovery_hold_floor 15.0
# The timer carries a swap's slew and load a little beyond the cells that
# the stage can trace back, so a path may lose this much.
set recovery_tolerance 0.5

# Spare cells
# The kit has no 2:1 mux, so AO22x1 with one of the inverters stands in.
set spare_pitch 30.0
set spare_reach 25.0
set spare_flavour R
set spare_masters {
  INVx1 INVx1 BUFx2 NAND2xp5 NAND2xp5 NOR2xp33 NOR2xp33 AO21x1 OA21x2
  AOI22xp5 OAI22xp5 AO22x1 XOR2xp5 SDFHx1 SDFHx1 DFFASRHQNx1
}

# A revision's own settings, over those above
if {[info exists ::env(FLOW_OVERLAY)] && $::env(FLOW_OVERLAY) ne ""} {
  source $::env(FLOW_OVERLAY)
}
