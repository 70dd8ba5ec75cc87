// Four-state check of the control outputs after reset from an unknown start
module amagasaki_scr_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_axi_aclk = 1'b0;
  logic        s_axi_aresetn = 1'b0;
  logic        llr_valid = 1'b0;
  logic        llr_ready;
  logic [63:0] llr_data = '0;
  logic        llr_last = 1'b0;
  logic [7:0]  llr_slot = '0;
  logic        sym_strobe = 1'b0;
  logic [3:0]  sym_index = '0;
  logic [7:0]  sym_slot = '0;
  logic        beam_valid;
  logic [7:0]  beam_id;
  logic [3:0]  beam_bh;
  logic [5:0]  beam_gain;
  logic        beam_ul;
  logic        beam_fwd;
  logic [7:0]  beam_tag;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  amagasaki_scr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .llr_data      (llr_data),
    .llr_last      (llr_last),
    .llr_slot      (llr_slot),
    .sym_strobe    (sym_strobe),
    .sym_index     (sym_index),
    .sym_slot      (sym_slot),
    .beam_valid    (beam_valid),
    .beam_id       (beam_id),
    .beam_bh       (beam_bh),
    .beam_gain     (beam_gain),
    .beam_ul       (beam_ul),
    .beam_fwd      (beam_fwd),
    .beam_tag      (beam_tag),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks, the register clock rising with every other core edge
  real    period_ns = 1.05007;
  longint core_edge = 0;
  bit     next_shared = 1'b1;
  event   core_sample;
  event   reg_sample;

  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.05007;
    forever begin
      #(period_ns * 0.48);
      ->core_sample;
      if (next_shared) ->reg_sample;
      #(period_ns * 0.02);
      clk = 1'b1;
      s_axi_aclk = next_shared;
      core_edge++;
      next_shared = !next_shared;
      #(period_ns * 0.5);
      clk = 1'b0;
    end
  end

  task automatic core_step();
    @(posedge clk);
    #(period_ns * 0.1);
  endtask

  task automatic reg_step();
    @(posedge s_axi_aclk);
    #(period_ns * 0.1);
  endtask

  // Checks from the 5th register edge after both pins rise
  int     errors = 0;
  bit     checking = 1'b0;
  int     checked = 0;
  bit     read_done = 1'b0;
  bit     beam_seen = 1'b0;

  always @(core_sample) begin : unknown_monitor
    if (checking) begin
      checked++;
      if ($isunknown({llr_ready, beam_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
                      s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, irq})) begin
        errors++;
        if (errors <= 10)
          $display("BENCH FAIL core cycle %0d: unknown control output (llr_ready %b beam_valid %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b irq %b)",
                   core_edge, llr_ready, beam_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
                   s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, irq);
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready && s_axi_rdata === 32'h5343_0001) read_done = 1'b1;
      if (beam_valid === 1'b1) beam_seen = 1'b1;
    end
  end

  initial begin : watchdog
    wait (core_edge >= 2000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin : main
    longint start;
    bit aw_taken;
    bit w_taken;
    bit b_taken;

    // Both pins low from the start, then released on a register edge
    repeat (20) core_step();
    reg_step();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (5) reg_step();
    checking = 1'b1;
    start = core_edge;

    // One schedule write, its strobe and one read
    s_axi_awaddr = 16'h0800 + 16'h4 * 16'd18;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h0123_4567;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid || s_axi_bready) begin
      @(reg_sample);
      aw_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      w_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      b_taken = !s_axi_awvalid && !s_axi_wvalid && s_axi_bvalid === 1'b1;
      reg_step();
      if (aw_taken) s_axi_awvalid = 1'b0;
      if (w_taken) s_axi_wvalid = 1'b0;
      if (b_taken) s_axi_bready = 1'b0;
      if (core_edge > start + 100) break;
    end
    repeat (4) core_step();
    sym_slot = 8'd5;
    sym_index = 4'd2;
    sym_strobe = 1'b1;
    core_step();
    sym_strobe = 1'b0;
    repeat (8) core_step();
    s_axi_araddr = 16'h0000;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    while (s_axi_arvalid || s_axi_rready) begin
      @(reg_sample);
      aw_taken = s_axi_arvalid && s_axi_arready === 1'b1;
      b_taken = !s_axi_arvalid && s_axi_rvalid === 1'b1;
      reg_step();
      if (aw_taken) s_axi_arvalid = 1'b0;
      if (b_taken) s_axi_rready = 1'b0;
      if (core_edge > start + 150) break;
    end
    while (core_edge < start + 200) core_step();

    if (!read_done) begin
      errors++;
      $display("BENCH FAIL the read after reset got no response");
    end
    if (!beam_seen) begin
      errors++;
      $display("BENCH FAIL the strobe after reset gave no beam command");
    end
    $display("%0d core cycles checked", checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
