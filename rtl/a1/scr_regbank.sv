// Register bank on the register clock, an AXI4-Lite slave that holds the
// configuration and interrupt state. It takes one write and one read at a time
// and performs them in turn, the write first when both are ready. A core-domain
// address becomes a toggle request to the core bridge, and the response waits
// for its answer. Revision A1 adds CTRL bit 1, sched_hold.
module scr_regbank (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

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

  output logic          cfg_enable,
  output logic          cfg_sched_hold,
  output logic [5:0]    cfg_num_cce,
  output logic [4:0]    cfg_num_cand,
  output logic [159:0]  cfg_cce_map,
  output logic [511:0]  cfg_cand,
  output logic [15:0]   cfg_scr_id,
  output logic [15:0]   cfg_scr_rnti,
  output logic [15:0]   cfg_crc_rnti,

  output logic          reg_phase,
  output logic          req_tgl,
  output logic          req_we,
  output logic [15:0]   req_addr,
  output logic [31:0]   req_wdata,
  input  logic          ack_tgl,
  input  logic          ack_err,
  input  logic [31:0]   ack_rdata,
  input  logic [4:1]    evt_irq,

  input  logic          core_rst_n,
  input  logic          busy,
  input  logic [2:0]    rq_count
);

  localparam logic [31:0] ID_VALUE = 32'h5343_0001;

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        waiting_q;
  logic        wait_write_q;
  logic        bresp_error;
  logic        rresp_error;
  logic        write_done;
  logic        read_done;

  assign write_done = bvalid_q & s_axi_bready;
  assign read_done = rvalid_q & s_axi_rready;

  // Address and data capture
  // The port inputs go straight into flops whose clock runs only while the
  // channel is open, so the captured values stay put until the response.
  logic        aw_clk;
  logic        w_clk;
  logic        ar_clk;
  logic [15:0] aw_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic [15:0] ar_addr;

  scr_clock_gate u_aw_gate (
    .clk     (clk),
    .en      (awready_q),
    .test_en (scan_en),
    .gclk    (aw_clk)
  );

  scr_clock_gate u_w_gate (
    .clk     (clk),
    .en      (wready_q),
    .test_en (scan_en),
    .gclk    (w_clk)
  );

  scr_clock_gate u_ar_gate (
    .clk     (clk),
    .en      (arready_q),
    .test_en (scan_en),
    .gclk    (ar_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_addr <= s_axi_awaddr;
  end

  always_ff @(posedge w_clk) begin
    w_data <= s_axi_wdata;
    w_strb <= s_axi_wstrb;
  end

  always_ff @(posedge ar_clk) begin
    ar_addr <= s_axi_araddr;
  end

  // Channel readiness
  // Each ready falls at the transfer and rises again once the response of
  // its access has been taken, so at most one write and one read are held.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awready_q <= 1'b1;
      wready_q <= 1'b1;
      arready_q <= 1'b1;
    end else begin
      awready_q <= write_done | (awready_q & ~s_axi_awvalid);
      wready_q <= write_done | (wready_q & ~s_axi_wvalid);
      arready_q <= read_done | (arready_q & ~s_axi_arvalid);
    end
  end

  // Write decode
  logic       wr_aligned;
  logic       wr_low;
  logic [5:0] wr_index;
  logic       wr_ctrl;
  logic       wr_irq_status;
  logic       wr_irq_enable;
  logic       wr_num_cce;
  logic       wr_num_cand;
  logic       wr_scr_id;
  logic       wr_scr_rnti;
  logic       wr_crc_rnti;
  logic       wr_cce_map;
  logic       wr_cand;
  logic       wr_local;
  logic       wr_window;
  logic       wr_core;

  assign wr_aligned = aw_addr[1:0] == 2'b00;
  assign wr_low = aw_addr[15:8] == 8'h00;
  assign wr_index = aw_addr[7:2];
  assign wr_ctrl = wr_index == 6'd1;
  assign wr_irq_status = wr_index == 6'd3;
  assign wr_irq_enable = wr_index == 6'd4;
  assign wr_num_cce = wr_index == 6'd5;
  assign wr_num_cand = wr_index == 6'd6;
  assign wr_scr_id = wr_index == 6'd7;
  assign wr_scr_rnti = wr_index == 6'd8;
  assign wr_crc_rnti = wr_index == 6'd9;
  assign wr_cce_map = wr_index[5:3] == 3'b010;
  assign wr_cand = wr_index[5:4] == 2'b10;

  assign wr_local = wr_aligned & wr_low & (wr_ctrl | wr_irq_status | wr_irq_enable | wr_num_cce
                    | wr_num_cand | wr_scr_id | wr_scr_rnti | wr_crc_rnti | wr_cce_map | wr_cand);
  assign wr_window = (aw_addr[15:8] == 8'h08) | (aw_addr[15:11] == 5'b00010);
  assign wr_core = wr_aligned & ((aw_addr == 16'h0140) | (wr_window & (w_strb == 4'hf)));

  // Read decode
  logic       rd_aligned;
  logic       rd_low;
  logic [5:0] rd_index;
  logic       rd_local;
  logic       rd_core;

  assign rd_aligned = ar_addr[1:0] == 2'b00;
  assign rd_low = ar_addr[15:8] == 8'h00;
  assign rd_index = ar_addr[7:2];
  assign rd_local = rd_aligned & rd_low & ((rd_index <= 6'd9) | (rd_index[5:3] == 3'b010)
                    | (rd_index[5:4] == 2'b10));
  assign rd_core = rd_aligned & (((ar_addr[15:5] == 11'h008) & (ar_addr[4:2] <= 3'd5))
                   | (ar_addr[15:5] == 11'h009) | (ar_addr[15:8] == 8'h08)
                   | (ar_addr[15:11] == 5'b00010));

  // Access selection
  logic do_write;
  logic do_read;
  logic issue;
  logic answered;
  logic cfg_write;

  assign do_write = ~awready_q & ~wready_q & ~bvalid_q & ~waiting_q;
  assign do_read = ~arready_q & ~rvalid_q & ~waiting_q & ~do_write;
  assign issue = core_rst_n & ((do_write & wr_core) | (do_read & rd_core));
  assign answered = waiting_q & (ack_tgl == req_tgl);
  assign cfg_write = do_write & wr_local;

  // Configuration registers
  logic        cfg_clk;
  logic [4:0]  irq_enable;
  logic [2:0]  cand_agg [16];
  logic [4:0]  cand_first_cce [16];
  logic [4:0]  cand_mask [16];
  logic [3:0]  cand_logn [16];
  logic [7:0]  cand_k [16];
  logic [4:0]  cce_map [32];

  scr_clock_gate u_cfg_gate (
    .clk     (clk),
    .en      (cfg_write | ~rst_n),
    .test_en (scan_en),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_sched_hold <= 1'b0;
      irq_enable <= '0;
      cfg_num_cce <= '0;
      cfg_num_cand <= '0;
      cfg_scr_id <= '0;
      cfg_scr_rnti <= '0;
      cfg_crc_rnti <= '0;
      for (int j = 0; j < 32; j++) begin
        cce_map[j] <= '0;
      end
      for (int j = 0; j < 16; j++) begin
        cand_agg[j] <= '0;
        cand_first_cce[j] <= '0;
        cand_mask[j] <= '0;
        cand_logn[j] <= '0;
        cand_k[j] <= '0;
      end
    end else begin
      if (wr_ctrl && w_strb[0]) begin
        cfg_enable <= w_data[0];
        cfg_sched_hold <= w_data[1];
      end
      if (wr_irq_enable && w_strb[0]) begin
        irq_enable <= w_data[4:0];
      end
      if (wr_num_cce && w_strb[0]) begin
        cfg_num_cce <= w_data[5:0];
      end
      if (wr_num_cand && w_strb[0]) begin
        cfg_num_cand <= w_data[4:0];
      end
      for (int b = 0; b < 2; b++) begin
        if (wr_scr_id && w_strb[b]) begin
          cfg_scr_id[8*b +: 8] <= w_data[8*b +: 8];
        end
        if (wr_scr_rnti && w_strb[b]) begin
          cfg_scr_rnti[8*b +: 8] <= w_data[8*b +: 8];
        end
        if (wr_crc_rnti && w_strb[b]) begin
          cfg_crc_rnti[8*b +: 8] <= w_data[8*b +: 8];
        end
      end
      for (int j = 0; j < 8; j++) begin
        for (int q = 0; q < 4; q++) begin
          if (wr_cce_map && (wr_index[2:0] == 3'(j)) && w_strb[q]) begin
            cce_map[4*j + q] <= w_data[8*q +: 5];
          end
        end
      end
      for (int j = 0; j < 16; j++) begin
        if (wr_cand && (wr_index[3:0] == 4'(j))) begin
          if (w_strb[0]) begin
            cand_agg[j] <= w_data[2:0];
            cand_first_cce[j] <= w_data[7:3];
          end
          if (w_strb[1]) begin
            cand_mask[j] <= w_data[12:8];
          end
          if (w_strb[2]) begin
            cand_logn[j] <= w_data[19:16];
          end
          if (w_strb[3]) begin
            cand_k[j] <= w_data[31:24];
          end
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      cfg_cce_map[5*j +: 5] = cce_map[j];
    end
    for (int j = 0; j < 16; j++) begin
      cfg_cand[32*j +: 32] = {cand_k[j], 4'b0000, cand_logn[j], 3'b000, cand_mask[j],
                              cand_first_cce[j], cand_agg[j]};
    end
  end

  // Interrupt state
  // An event that meets its clear in one cycle wins, so the bit stays set.
  logic [4:1] irq_pending;
  logic [4:1] irq_pending_next;
  logic [4:0] irq_enable_next;
  logic       result_level;

  assign result_level = rq_count != 3'd0;
  assign irq_pending_next = (irq_pending & ~({4{cfg_write & wr_irq_status & w_strb[0]}} & w_data[4:1]))
                            | evt_irq;
  assign irq_enable_next = (cfg_write && wr_irq_enable && w_strb[0]) ? w_data[4:0] : irq_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_pending <= '0;
      irq <= 1'b0;
    end else begin
      irq_pending <= irq_pending_next;
      irq <= |({irq_pending_next, result_level} & irq_enable_next);
    end
  end

  // Local read data
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    if (rd_index[5:4] == 2'b10) begin
      local_rdata = cfg_cand[32*rd_index[3:0] +: 32];
    end else if (rd_index[5:3] == 3'b010) begin
      for (int q = 0; q < 4; q++) begin
        local_rdata[8*q +: 5] = cce_map[{rd_index[2:0], 2'(q)}];
      end
    end else begin
      case (rd_index[3:0])
        4'd0: local_rdata = ID_VALUE;
        4'd1: local_rdata[1:0] = {cfg_sched_hold, cfg_enable};
        4'd2: local_rdata[6:0] = {rq_count, 2'b00, ~core_rst_n, busy};
        4'd3: local_rdata[4:0] = {irq_pending, result_level};
        4'd4: local_rdata[4:0] = irq_enable;
        4'd5: local_rdata[5:0] = cfg_num_cce;
        4'd6: local_rdata[4:0] = cfg_num_cand;
        4'd7: local_rdata[15:0] = cfg_scr_id;
        4'd8: local_rdata[15:0] = cfg_scr_rnti;
        4'd9: local_rdata[15:0] = cfg_crc_rnti;
        default: local_rdata = '0;
      endcase
    end
  end

  // Responses and core requests
  // An access to the core while its logic is in reset ends at once with
  // SLVERR. One that is in flight when the reset comes is answered with
  // SLVERR by the bridge, which follows the request toggle while in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      bresp_error <= 1'b0;
      rresp_error <= 1'b0;
      waiting_q <= 1'b0;
      wait_write_q <= 1'b0;
      req_tgl <= 1'b0;
      reg_phase <= 1'b0;
    end else begin
      reg_phase <= ~reg_phase;
      if (write_done) begin
        bvalid_q <= 1'b0;
      end
      if (read_done) begin
        rvalid_q <= 1'b0;
      end

      if (issue) begin
        req_tgl <= ~req_tgl;
        waiting_q <= 1'b1;
        wait_write_q <= do_write;
      end else if (do_write) begin
        bvalid_q <= 1'b1;
        bresp_error <= ~wr_local;
      end else if (do_read) begin
        rvalid_q <= 1'b1;
        rresp_error <= ~rd_local;
      end

      if (answered) begin
        waiting_q <= 1'b0;
        if (wait_write_q) begin
          bvalid_q <= 1'b1;
          bresp_error <= ack_err;
        end else begin
          rvalid_q <= 1'b1;
          rresp_error <= ack_err;
        end
      end
    end
  end

  // Read data, 0 with SLVERR
  // A core read loads a 0 here when it is issued, which its answer replaces
  // before rvalid rises. This keeps the core reset out of the data enables.
  always_ff @(posedge clk) begin
    if (answered && !wait_write_q) begin
      s_axi_rdata <= ack_err ? '0 : ack_rdata;
    end else if (do_read) begin
      s_axi_rdata <= rd_local ? local_rdata : '0;
    end
  end

  // Only OKAY and SLVERR are given, so bit 0 of each response is 0
  assign s_axi_bresp = {bresp_error, 1'b0};
  assign s_axi_rresp = {rresp_error, 1'b0};

  assign s_axi_awready = awready_q;
  assign s_axi_wready = wready_q;
  assign s_axi_arready = arready_q;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_rvalid = rvalid_q;

  // Request fields stay valid until the answer, because the captured address
  // and data are held until the response has been taken.
  assign req_we = wait_write_q;
  assign req_addr = wait_write_q ? aw_addr : ar_addr;
  assign req_wdata = w_data;

endmodule
