// Reset latencies and port gating of the top, with a few accesses through it
module tb_top_reset;

  localparam int CORE_PERIOD = 1050;
  localparam int DRIVE_DELAY = 100;

  int phase;
  logic clk = 1'b0;
  logic aclk = 1'b0;

  initial begin
    if (!$value$plusargs("phase=%d", phase)) begin
      phase = 0;
    end
  end

  initial begin
    #(CORE_PERIOD / 2);
    forever begin
      clk = 1'b1;
      #(CORE_PERIOD / 2);
      clk = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #(CORE_PERIOD / 2 + CORE_PERIOD * phase);
    forever begin
      aclk = 1'b1;
      #(CORE_PERIOD);
      aclk = 1'b0;
      #(CORE_PERIOD);
    end
  end

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("FAIL %s at %0t", what, $time);
  endtask

  logic          rst_n = 1'b0;
  logic          s_axi_aresetn = 1'b0;
  logic          llr_valid = 1'b0;
  logic          llr_ready;
  logic [63:0]   llr_data = '0;
  logic          llr_last = 1'b0;
  logic [7:0]    llr_slot = '0;
  logic          sym_strobe = 1'b0;
  logic [3:0]    sym_index = '0;
  logic [7:0]    sym_slot = '0;
  logic          beam_valid;
  logic [7:0]    beam_id;
  logic [3:0]    beam_bh;
  logic [5:0]    beam_gain;
  logic          beam_ul;
  logic          beam_fwd;
  logic [7:0]    beam_tag;
  logic          awvalid = 1'b0;
  logic          awready;
  logic [15:0]   awaddr = '0;
  logic          wvalid = 1'b0;
  logic          wready;
  logic [31:0]   wdata = '0;
  logic [3:0]    wstrb = '0;
  logic          bvalid;
  logic          bready = 1'b0;
  logic [1:0]    bresp;
  logic          arvalid = 1'b0;
  logic          arready;
  logic [15:0]   araddr = '0;
  logic          rvalid;
  logic          rready = 1'b0;
  logic [31:0]   rdata;
  logic [1:0]    rresp;
  logic          irq;
  logic [7:0]    scan_out;

  amagasaki_scr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (aclk),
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
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // AXI master
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] resp);
    @(posedge aclk);
    #(DRIVE_DELAY);
    awvalid = 1'b1;
    awaddr = addr;
    wvalid = 1'b1;
    wdata = data;
    wstrb = 4'hf;
    bready = 1'b1;
    fork
      begin
        do @(negedge aclk); while (!awready);
        @(posedge aclk);
        #(DRIVE_DELAY);
        awvalid = 1'b0;
      end
      begin
        do @(negedge aclk); while (!wready);
        @(posedge aclk);
        #(DRIVE_DELAY);
        wvalid = 1'b0;
      end
    join
    do @(negedge aclk); while (!bvalid);
    resp = bresp;
    @(posedge aclk);
    #(DRIVE_DELAY);
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(posedge aclk);
    #(DRIVE_DELAY);
    arvalid = 1'b1;
    araddr = addr;
    rready = 1'b1;
    do @(negedge aclk); while (!arready);
    @(posedge aclk);
    #(DRIVE_DELAY);
    arvalid = 1'b0;
    do @(negedge aclk); while (!rvalid);
    data = rdata;
    resp = rresp;
    @(posedge aclk);
    #(DRIVE_DELAY);
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== 2'b00 || data !== expected) begin
      fail($sformatf("%s: read 0x%04h gave %08h/%b, expected %08h", what, addr, data, resp, expected));
    end
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] data, input string what);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp !== 2'b00) begin
      fail($sformatf("%s: write 0x%04h gave %b", what, addr, resp));
    end
  endtask

  // Handshake outputs must be 0 while either the pin or the logic is in reset
  function automatic bit core_handshakes_low();
    return llr_ready === 1'b0 && beam_valid === 1'b0;
  endfunction

  function automatic bit reg_handshakes_low();
    return awready === 1'b0 && wready === 1'b0 && bvalid === 1'b0 && arready === 1'b0
           && rvalid === 1'b0 && irq === 1'b0;
  endfunction

  // Release in mid-cycle, then find the edge of the first possible transfer
  task automatic check_release(input bit core_domain);
    int edges;
    #(DRIVE_DELAY + 200);
    if (core_domain) begin
      rst_n = 1'b1;
    end else begin
      s_axi_aresetn = 1'b1;
    end
    edges = 0;
    forever begin
      if (!(core_domain ? core_handshakes_low() : reg_handshakes_low())) begin
        fail("handshake output not low while in reset");
      end
      if (core_domain) begin
        @(posedge clk);
        #(CORE_PERIOD / 4);
      end else begin
        @(posedge aclk);
        #(CORE_PERIOD / 2);
      end
      edges++;
      if (core_domain ? llr_ready === 1'b1 : (awready === 1'b1 && wready === 1'b1 && arready === 1'b1)) begin
        break;
      end
      if (edges > 10) begin
        break;
      end
    end
    if (edges + 1 != 5) begin
      fail($sformatf("%s: first transfer at edge %0d after the pin rises, expected 5",
                     core_domain ? "core" : "register", edges + 1));
    end
  endtask

  // Assertion in mid-cycle drops the handshakes at once
  task automatic check_assertion(input bit core_domain);
    @(posedge clk);
    #(DRIVE_DELAY + 300);
    if (core_domain) begin
      rst_n = 1'b0;
    end else begin
      s_axi_aresetn = 1'b0;
    end
    #1;
    if (core_domain ? !core_handshakes_low() : !reg_handshakes_low()) begin
      fail("handshake output not low in the cycle of the pin");
    end
    repeat (16) @(posedge clk);
    if (core_domain ? !core_handshakes_low() : !reg_handshakes_low()) begin
      fail("handshake output not low during reset");
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] resp;
    #(CORE_PERIOD * 20);
    check_release(1'b1);
    @(posedge aclk);
    check_release(1'b0);
    repeat (8) @(posedge clk);

    expect_read(16'h0000, 32'h5343_0001, "ID through the top");
    expect_read(16'h0008, 32'h0000_0000, "STATUS through the top");
    expect_read(16'h0100, 32'h0000_0000, "DONE_COUNT through the top");
    expect_write(16'h081c, 32'h0abc_d5a7, "SCHED write");
    expect_read(16'h081c, 32'h8abc_d5a7, "SCHED read with its valid flag");
    expect_write(16'h1040, 32'h1234_5678, "MASK write");
    expect_read(16'h1040, 32'h1234_5678, "MASK read");

    // Strobe on slot 4, symbol 7 applies entry 7 four edges later
    @(posedge clk);
    #(DRIVE_DELAY);
    sym_strobe = 1'b1;
    sym_slot = 8'd4;
    sym_index = 4'd7;
    @(posedge clk);
    #(DRIVE_DELAY);
    sym_strobe = 1'b0;
    for (int edge_number = 1; edge_number <= 6; edge_number++) begin
      @(negedge clk);
      if (beam_valid !== (edge_number == 4)) begin
        fail($sformatf("beam_valid %b in the cycle ending on edge %0d after the strobe", beam_valid,
                       edge_number));
      end
      if (edge_number == 4 && {beam_tag, beam_fwd, beam_ul, beam_gain, beam_bh, beam_id} !== 28'habc_d5a7) begin
        fail("beam command fields");
      end
      @(posedge clk);
    end
    expect_read(16'h081c, 32'h0abc_d5a7, "SCHED entry cleared by the strobe");

    check_assertion(1'b0);
    check_release(1'b0);
    expect_read(16'h0000, 32'h5343_0001, "ID after register reset");
    check_assertion(1'b1);
    check_release(1'b1);
    axi_read(16'h0100, data, resp);
    if (resp !== 2'b00) begin
      fail("core access after core reset");
    end

    if (scan_out !== 8'h00) begin
      fail("scan_out not tied low");
    end
    if (errors == 0) begin
      $display("PASS tb_top_reset phase %0d", phase);
    end else begin
      $error("tb_top_reset: %0d failures", errors);
    end
    $finish;
  end

  initial begin
    #(longint'(CORE_PERIOD) * 20000);
    $error("watchdog expired");
    $finish;
  end

endmodule
