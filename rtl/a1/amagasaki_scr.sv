// Side-control receiver and beam scheduler, top level, revision A1: CTRL bit 1,
// sched_hold, lets a symbol strobe leave the entry that it applies valid
module amagasaki_scr #(
  parameter int PE_PER_PATH = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          s_axi_aclk,
  input  logic          s_axi_aresetn,

  input  logic          llr_valid,
  output logic          llr_ready,
  input  logic [63:0]   llr_data,
  input  logic          llr_last,
  input  logic [7:0]    llr_slot,

  input  logic          sym_strobe,
  input  logic [3:0]    sym_index,
  input  logic [7:0]    sym_slot,
  output logic          beam_valid,
  output logic [7:0]    beam_id,
  output logic [3:0]    beam_bh,
  output logic [5:0]    beam_gain,
  output logic          beam_ul,
  output logic          beam_fwd,
  output logic [7:0]    beam_tag,

  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [15:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [15:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          irq,

  input  logic          scan_en,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out
);

  // Scan chains are stitched in the layout, which connects scan_in and
  // replaces this tie.
  assign scan_out = '0;

  // Resets
  logic core_port_rst_n;
  logic core_rst_n;
  logic reg_port_rst_n;
  logic reg_rst_n;

  scr_reset_sync u_core_reset (
    .clk         (clk),
    .rst_pin_n   (rst_n),
    .test_mode   (test_mode),
    .port_rst_n  (core_port_rst_n),
    .logic_rst_n (core_rst_n)
  );

  scr_reset_sync u_reg_reset (
    .clk         (s_axi_aclk),
    .rst_pin_n   (s_axi_aresetn),
    .test_mode   (test_mode),
    .port_rst_n  (reg_port_rst_n),
    .logic_rst_n (reg_rst_n)
  );

  // Handshake gates
  // The port reset drops the handshakes in the cycle of the pin, and the
  // logic reset keeps them low until the logic behind them has left reset.
  logic core_open;
  logic reg_open;

  assign core_open = core_port_rst_n & core_rst_n;
  assign reg_open = reg_port_rst_n & reg_rst_n;

  // Configuration
  logic          cfg_enable;
  logic          cfg_sched_hold;
  logic [5:0]    cfg_num_cce;
  logic [4:0]    cfg_num_cand;
  logic [159:0]  cfg_cce_map;
  logic [511:0]  cfg_cand;
  logic [15:0]   cfg_scr_id;
  logic [15:0]   cfg_scr_rnti;
  logic [15:0]   cfg_crc_rnti;

  // Candidate queue
  logic          cq_valid;
  logic [3:0]    cq_logn;
  logic [7:0]    cq_k;
  logic [4:0]    cq_mask;
  logic [3:0]    cq_cand;
  logic [7:0]    cq_slot;
  logic [15:0]   cq_crc_rnti;
  logic          cq_last;
  logic          cq_rd_en;
  logic [3:0]    cq_rd_addr;
  logic [255:0]  cq_rd_data;
  logic          cq_pop;

  // Mask port
  logic          mk_req;
  logic          mk_we;
  logic [8:0]    mk_addr;
  logic [31:0]   mk_wdata;
  logic          mk_ack;
  logic [31:0]   mk_rdata;

  // Traceback and hand-off
  logic          tb_we;
  logic          tb_bank;
  logic [7:0]    tb_addr;
  logic [31:0]   tb_wdata;
  logic [1:0]    tb_bank_busy;
  logic          dec_done;
  logic          dec_bank;
  logic [127:0]  dec_metric;
  logic [7:0]    dec_k;
  logic [3:0]    dec_cand;
  logic [7:0]    dec_slot;
  logic [15:0]   dec_crc_rnti;
  logic          dec_last;
  logic          dec_busy;

  // Schedule ports
  logic          sw_req;
  logic [5:0]    sw_addr;
  logic [27:0]   sw_data;
  logic          sw_ack;
  logic [7:0]    cur_slot;
  logic          sf_req;
  logic          sf_we;
  logic [5:0]    sf_addr;
  logic [27:0]   sf_wdata;
  logic          sf_ack;
  logic [31:0]   sf_rdata;

  // Result queue
  logic [2:0]    rq_count;
  logic [31:0]   rq_info;
  logic [31:0]   rq_metric;
  logic [31:0]   rq_time;
  logic [159:0]  rq_pay;
  logic          rq_pop;
  logic [31:0]   cycle;

  // Events and status
  logic          ev_drop;
  logic          ev_skip;
  logic          ev_slot_empty;
  logic          ev_done;
  logic          ev_fail;
  logic          ev_late;
  logic          ev_slot_done;
  logic          rr_busy;
  logic          xt_busy;
  logic          busy;

  // Register crossing
  logic          reg_phase;
  logic          req_tgl;
  logic          req_we;
  logic [15:0]   req_addr;
  logic [31:0]   req_wdata;
  logic          ack_tgl;
  logic          ack_err;
  logic [31:0]   ack_rdata;
  logic [4:1]    evt_irq;

  // Ungated handshakes of the units
  logic          llr_ready_ungated;
  logic          beam_valid_ungated;
  logic          awready_ungated;
  logic          wready_ungated;
  logic          bvalid_ungated;
  logic          arready_ungated;
  logic          rvalid_ungated;
  logic          irq_ungated;

  assign llr_ready = llr_ready_ungated & core_open;
  assign beam_valid = beam_valid_ungated & core_open;
  assign s_axi_awready = awready_ungated & reg_open;
  assign s_axi_wready = wready_ungated & reg_open;
  assign s_axi_bvalid = bvalid_ungated & reg_open;
  assign s_axi_arready = arready_ungated & reg_open;
  assign s_axi_rvalid = rvalid_ungated & reg_open;
  assign irq = irq_ungated & reg_open;

  scr_rate_recovery u_rate_recovery (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready_ungated),
    .llr_data      (llr_data),
    .llr_last      (llr_last),
    .llr_slot      (llr_slot),
    .cfg_enable    (cfg_enable),
    .cfg_num_cce   (cfg_num_cce),
    .cfg_num_cand  (cfg_num_cand),
    .cfg_cce_map   (cfg_cce_map),
    .cfg_cand      (cfg_cand),
    .cfg_scr_id    (cfg_scr_id),
    .cfg_scr_rnti  (cfg_scr_rnti),
    .cfg_crc_rnti  (cfg_crc_rnti),
    .reg_rst_n     (reg_rst_n),
    .cq_valid      (cq_valid),
    .cq_logn       (cq_logn),
    .cq_k          (cq_k),
    .cq_mask       (cq_mask),
    .cq_cand       (cq_cand),
    .cq_slot       (cq_slot),
    .cq_crc_rnti   (cq_crc_rnti),
    .cq_last       (cq_last),
    .cq_rd_en      (cq_rd_en),
    .cq_rd_addr    (cq_rd_addr),
    .cq_rd_data    (cq_rd_data),
    .cq_pop        (cq_pop),
    .ev_drop       (ev_drop),
    .ev_skip       (ev_skip),
    .ev_slot_empty (ev_slot_empty),
    .rr_busy       (rr_busy)
  );

  scr_scl_decoder #(
    .PE_PER_PATH (PE_PER_PATH)
  ) u_scl_decoder (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cq_valid     (cq_valid),
    .cq_logn      (cq_logn),
    .cq_k         (cq_k),
    .cq_mask      (cq_mask),
    .cq_cand      (cq_cand),
    .cq_slot      (cq_slot),
    .cq_crc_rnti  (cq_crc_rnti),
    .cq_last      (cq_last),
    .cq_rd_en     (cq_rd_en),
    .cq_rd_addr   (cq_rd_addr),
    .cq_rd_data   (cq_rd_data),
    .cq_pop       (cq_pop),
    .mk_req       (mk_req),
    .mk_we        (mk_we),
    .mk_addr      (mk_addr),
    .mk_wdata     (mk_wdata),
    .mk_ack       (mk_ack),
    .mk_rdata     (mk_rdata),
    .tb_we        (tb_we),
    .tb_bank      (tb_bank),
    .tb_addr      (tb_addr),
    .tb_wdata     (tb_wdata),
    .tb_bank_busy (tb_bank_busy),
    .dec_done     (dec_done),
    .dec_bank     (dec_bank),
    .dec_metric   (dec_metric),
    .dec_k        (dec_k),
    .dec_cand     (dec_cand),
    .dec_slot     (dec_slot),
    .dec_crc_rnti (dec_crc_rnti),
    .dec_last     (dec_last),
    .dec_busy     (dec_busy)
  );

  scr_dci_extract u_dci_extract (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .tb_we        (tb_we),
    .tb_bank      (tb_bank),
    .tb_addr      (tb_addr),
    .tb_wdata     (tb_wdata),
    .tb_bank_busy (tb_bank_busy),
    .dec_done     (dec_done),
    .dec_bank     (dec_bank),
    .dec_metric   (dec_metric),
    .dec_k        (dec_k),
    .dec_cand     (dec_cand),
    .dec_slot     (dec_slot),
    .dec_crc_rnti (dec_crc_rnti),
    .dec_last     (dec_last),
    .cur_slot     (cur_slot),
    .sw_req       (sw_req),
    .sw_addr      (sw_addr),
    .sw_data      (sw_data),
    .sw_ack       (sw_ack),
    .rq_count     (rq_count),
    .rq_info      (rq_info),
    .rq_metric    (rq_metric),
    .rq_time      (rq_time),
    .rq_pay       (rq_pay),
    .rq_pop       (rq_pop),
    .cycle        (cycle),
    .ev_done      (ev_done),
    .ev_fail      (ev_fail),
    .ev_late      (ev_late),
    .ev_slot_done (ev_slot_done),
    .xt_busy      (xt_busy)
  );

  scr_beam_sched u_beam_sched (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .sym_strobe (sym_strobe),
    .sym_index  (sym_index),
    .sym_slot   (sym_slot),
    .beam_valid (beam_valid_ungated),
    .beam_id    (beam_id),
    .beam_bh    (beam_bh),
    .beam_gain  (beam_gain),
    .beam_ul    (beam_ul),
    .beam_fwd   (beam_fwd),
    .beam_tag   (beam_tag),
    .sw_req     (sw_req),
    .sw_addr    (sw_addr),
    .sw_data    (sw_data),
    .sw_ack     (sw_ack),
    .cur_slot   (cur_slot),
    .sf_req     (sf_req),
    .sf_we      (sf_we),
    .sf_addr    (sf_addr),
    .sf_wdata   (sf_wdata),
    .sf_ack     (sf_ack),
    .sf_rdata   (sf_rdata),
    .sched_hold (cfg_sched_hold)
  );

  scr_regbank u_regbank (
    .clk           (s_axi_aclk),
    .rst_n         (reg_rst_n),
    .scan_en       (scan_en),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (awready_ungated),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (wready_ungated),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (bvalid_ungated),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (arready_ungated),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (rvalid_ungated),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq_ungated),
    .cfg_enable    (cfg_enable),
    .cfg_sched_hold(cfg_sched_hold),
    .cfg_num_cce   (cfg_num_cce),
    .cfg_num_cand  (cfg_num_cand),
    .cfg_cce_map   (cfg_cce_map),
    .cfg_cand      (cfg_cand),
    .cfg_scr_id    (cfg_scr_id),
    .cfg_scr_rnti  (cfg_scr_rnti),
    .cfg_crc_rnti  (cfg_crc_rnti),
    .reg_phase     (reg_phase),
    .req_tgl       (req_tgl),
    .req_we        (req_we),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack_tgl       (ack_tgl),
    .ack_err       (ack_err),
    .ack_rdata     (ack_rdata),
    .evt_irq       (evt_irq),
    .core_rst_n    (core_rst_n),
    .busy          (busy),
    .rq_count      (rq_count)
  );

  scr_core_bridge u_core_bridge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .reg_phase     (reg_phase),
    .req_tgl       (req_tgl),
    .req_we        (req_we),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack_tgl       (ack_tgl),
    .ack_err       (ack_err),
    .ack_rdata     (ack_rdata),
    .evt_irq       (evt_irq),
    .ev_drop       (ev_drop),
    .ev_skip       (ev_skip),
    .ev_slot_empty (ev_slot_empty),
    .ev_done       (ev_done),
    .ev_fail       (ev_fail),
    .ev_late       (ev_late),
    .ev_slot_done  (ev_slot_done),
    .rr_busy       (rr_busy),
    .dec_busy      (dec_busy),
    .xt_busy       (xt_busy),
    .busy          (busy),
    .cycle         (cycle),
    .rq_count      (rq_count),
    .rq_info       (rq_info),
    .rq_metric     (rq_metric),
    .rq_time       (rq_time),
    .rq_pay        (rq_pay),
    .rq_pop        (rq_pop),
    .mk_req        (mk_req),
    .mk_we         (mk_we),
    .mk_addr       (mk_addr),
    .mk_wdata      (mk_wdata),
    .mk_ack        (mk_ack),
    .mk_rdata      (mk_rdata),
    .sf_req        (sf_req),
    .sf_we         (sf_we),
    .sf_addr       (sf_addr),
    .sf_wdata      (sf_wdata),
    .sf_ack        (sf_ack),
    .sf_rdata      (sf_rdata)
  );

endmodule
