// Wrappers, macro models and reset synchronizer
module tb_wrappers;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // Reset synchronizer
  logic rst_pin_n = 1'b0;
  logic test_mode = 1'b0;
  logic port_rst_n;
  logic logic_rst_n;

  scr_reset_sync u_sync (
    .clk         (clk),
    .rst_pin_n   (rst_pin_n),
    .test_mode   (test_mode),
    .port_rst_n  (port_rst_n),
    .logic_rst_n (logic_rst_n)
  );

  // Single-port memory
  logic        sp_ce = 1'b0;
  logic        sp_we = 1'b0;
  logic [5:0]  sp_addr = '0;
  logic [27:0] sp_wdata = '0;
  logic [27:0] sp_rdata;

  scr_sram_64x28 u_sp (
    .clk   (clk),
    .ce    (sp_ce),
    .we    (sp_we),
    .addr  (sp_addr),
    .wdata (sp_wdata),
    .rdata (sp_rdata)
  );

  // Two-port memory
  logic        tp_ren = 1'b0;
  logic [6:0]  tp_raddr = '0;
  logic [63:0] tp_rdata;
  logic        tp_wen = 1'b0;
  logic [6:0]  tp_waddr = '0;
  logic [63:0] tp_wdata = '0;

  scr_sram_128x64 u_tp (
    .clk   (clk),
    .ren   (tp_ren),
    .raddr (tp_raddr),
    .rdata (tp_rdata),
    .wen   (tp_wen),
    .waddr (tp_waddr),
    .wdata (tp_wdata)
  );

  // Clock gate
  logic gate_en = 1'b0;
  logic gate_test = 1'b0;
  logic gclk;
  int   gated_edges = 0;

  scr_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (gate_test),
    .gclk    (gclk)
  );

  always @(posedge gclk) gated_edges++;

  // Drive inputs just after an edge
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  initial begin
    // Power-up reset, then release in mid-cycle
    repeat (10) step();
    check(!port_rst_n && !logic_rst_n, "both low in reset");
    #2 rst_pin_n = 1'b1;
    step();
    check(!port_rst_n, "port low after edge 1");
    step();
    check(port_rst_n, "port high after edge 2");
    check(!logic_rst_n, "logic low after edge 2");
    step();
    check(!logic_rst_n, "logic low after edge 3");
    step();
    check(logic_rst_n, "logic high after edge 4");

    // Assertion in mid-cycle
    step();
    #2 rst_pin_n = 1'b0;
    #1 check(!port_rst_n, "port drops with the pin");
    check(logic_rst_n, "logic holds until an edge");
    step();
    check(logic_rst_n, "logic high after edge 1");
    step();
    check(!logic_rst_n, "logic low after edge 2");

    // Short pulse below one period still resets
    rst_pin_n = 1'b1;
    repeat (6) step();
    check(port_rst_n && logic_rst_n, "released");
    #1 rst_pin_n = 1'b0;
    #1 rst_pin_n = 1'b1;
    check(!port_rst_n, "glitch caught");
    repeat (2) step();
    check(port_rst_n, "glitch released");

    // Bypass in test mode
    test_mode = 1'b1;
    rst_pin_n = 1'b0;
    #1 check(!port_rst_n && !logic_rst_n, "test mode follows low");
    rst_pin_n = 1'b1;
    #1 check(port_rst_n && logic_rst_n, "test mode follows high");
    test_mode = 1'b0;

    // Single port: write, read next edge, hold, overwrite
    sp_ce = 1'b1;
    sp_we = 1'b1;
    sp_addr = 6'd5;
    sp_wdata = 28'hfff_0000;
    step();
    sp_wdata = 28'h000_1234;
    step();
    sp_we = 1'b0;
    step();
    check(sp_rdata == 28'h000_1234, "write replaces the word");
    sp_ce = 1'b0;
    sp_addr = 6'd9;
    repeat (3) step();
    check(sp_rdata == 28'h000_1234, "rdata holds without a read");
    sp_ce = 1'b1;
    sp_we = 1'b1;
    sp_addr = 6'd5;
    sp_wdata = 28'h0abc_def;
    step();
    check(sp_rdata == 28'h000_1234, "rdata holds during a write");

    // Two port: read and write of one address return the old word
    tp_wen = 1'b1;
    tp_waddr = 7'd100;
    tp_wdata = 64'h1111_2222_3333_4444;
    step();
    tp_wdata = 64'h5555_6666_7777_8888;
    tp_ren = 1'b1;
    tp_raddr = 7'd100;
    step();
    check(tp_rdata == 64'h1111_2222_3333_4444, "old word on a colliding read");
    tp_wen = 1'b0;
    step();
    check(tp_rdata == 64'h5555_6666_7777_8888, "new word after");
    tp_ren = 1'b0;
    step();
    check(tp_rdata == 64'h5555_6666_7777_8888, "two-port rdata holds");

    // Clock gate passes edges only while enabled
    gated_edges = 0;
    repeat (4) step();
    check(gated_edges == 0, "gate closed");
    gate_en = 1'b1;
    repeat (4) step();
    check(gated_edges == 4, "gate open");
    gate_en = 1'b0;
    gate_test = 1'b1;
    gated_edges = 0;
    repeat (3) step();
    check(gated_edges == 3, "gate test enable");

    if (errors == 0) begin
      $display("PASS tb_wrappers");
    end else begin
      $error("tb_wrappers: %0d failures", errors);
    end
    $finish;
  end

endmodule
