// Reset bypass of the stitched netlist: in test mode each domain's reset follows its pin
`timescale 1ns / 1ps

module reset_bypass_tb;

  localparam logic [15:0] IrqEnable = 16'h0010;
  localparam logic [15:0] Cycle = 16'h0114;
  localparam int ReadDelay = 60;

  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic rst_n, s_axi_aresetn, scan_en, test_mode;
  logic [7:0] scan_in, scan_out;

  logic llr_valid, llr_last;
  logic [7:0] llr_slot;
  logic [63:0] llr_data;
  logic llr_ready;
  logic sym_strobe;
  logic [3:0] sym_index;
  logic [7:0] sym_slot;
  logic beam_valid, beam_ul, beam_fwd;
  logic [7:0] beam_id, beam_tag;
  logic [3:0] beam_bh;
  logic [5:0] beam_gain;
  logic s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready;
  logic s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready, irq;
  logic [15:0] s_axi_awaddr, s_axi_araddr;
  logic [31:0] s_axi_wdata, s_axi_rdata;
  logic [3:0] s_axi_wstrb;
  logic [1:0] s_axi_bresp, s_axi_rresp;

  amagasaki_scr dut (
    .clk, .rst_n, .s_axi_aclk, .s_axi_aresetn, .scan_en, .test_mode, .scan_in, .scan_out,
    .llr_valid, .llr_ready, .llr_last, .llr_slot, .llr_data,
    .sym_strobe, .sym_index, .sym_slot,
    .beam_valid, .beam_id, .beam_bh, .beam_gain, .beam_ul, .beam_fwd, .beam_tag,
    .s_axi_awvalid, .s_axi_awready, .s_axi_awaddr, .s_axi_wvalid, .s_axi_wready, .s_axi_wdata,
    .s_axi_wstrb, .s_axi_bvalid, .s_axi_bready, .s_axi_bresp, .s_axi_arvalid, .s_axi_arready,
    .s_axi_araddr, .s_axi_rvalid, .s_axi_rready, .s_axi_rdata, .s_axi_rresp, .irq
  );

  // Core clock 100 MHz, register clock at half rate, rising edges shared
  always #5 clk = ~clk;

  initial begin
    #5;
    forever begin
      s_axi_aclk = ~s_axi_aclk;
      #10;
    end
  end

  int failures = 0;

  task automatic check(input bit good, input string what);
    if (!good) begin
      $display("FAIL %s", what);
      failures++;
    end
  endtask

  // AXI4-Lite, one access at a time. Inputs move and outputs are sampled
  // between register edges, where the outputs hold their value for the next edge.
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int wait_cycles;
    logic aw_taken, w_taken;
    @(negedge s_axi_aclk);
    {s_axi_awvalid, s_axi_awaddr, s_axi_wvalid, s_axi_wdata, s_axi_wstrb} = {1'b1, address, 1'b1, data, 4'hF};
    s_axi_bready = 1'b1;
    wait_cycles = 0;
    while ((s_axi_awvalid || s_axi_wvalid) && wait_cycles < 200) begin
      aw_taken = s_axi_awvalid && s_axi_awready;
      w_taken = s_axi_wvalid && s_axi_wready;
      @(negedge s_axi_aclk);
      if (aw_taken) s_axi_awvalid = 1'b0;
      if (w_taken) s_axi_wvalid = 1'b0;
      wait_cycles++;
    end
    while (!s_axi_bvalid && wait_cycles < 200) begin
      @(negedge s_axi_aclk);
      wait_cycles++;
    end
    check(s_axi_bvalid && s_axi_bresp == 2'b00, $sformatf("write of %04h ended with %b after %0d cycles",
                                                          address, s_axi_bresp, wait_cycles));
    @(negedge s_axi_aclk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int wait_cycles;
    logic taken;
    @(negedge s_axi_aclk);
    {s_axi_arvalid, s_axi_araddr, s_axi_rready} = {1'b1, address, 1'b1};
    wait_cycles = 0;
    while (s_axi_arvalid && wait_cycles < 200) begin
      taken = s_axi_arready;
      @(negedge s_axi_aclk);
      if (taken) s_axi_arvalid = 1'b0;
      wait_cycles++;
    end
    while (!s_axi_rvalid && wait_cycles < 200) begin
      @(negedge s_axi_aclk);
      wait_cycles++;
    end
    check(s_axi_rvalid && s_axi_rresp == 2'b00, $sformatf("read of %04h ended with %b after %0d cycles",
                                                          address, s_axi_rresp, wait_cycles));
    data = s_axi_rdata;
    @(negedge s_axi_aclk);
    s_axi_rready = 1'b0;
  endtask

  // Core pin low over `low_edges` core edges, then the edges until llr_ready
  // rises and CYCLE read a fixed time after the pin rose. The pin always rises
  // in the first half of a register cycle, so that each read meets the
  // register clock in the same phase.
  task automatic core_reset(input int low_edges, output int ready_edges, output logic [31:0] cycles);
    do begin
      @(negedge clk);
    end while (s_axi_aclk != (low_edges % 2 == 0));
    rst_n = 1'b0;
    #1;
    check(!llr_ready && !beam_valid, "llr_ready or beam_valid high in the cycle that rst_n falls");
    repeat (low_edges) @(negedge clk);
    rst_n = 1'b1;
    ready_edges = 0;
    #1;
    while (!llr_ready && ready_edges < 16) begin
      @(posedge clk);
      #1;
      ready_edges++;
    end
    repeat (ReadDelay - ready_edges) @(posedge clk);
    axi_read(Cycle, cycles);
  endtask

  // Register pin low over `low_edges` register edges, then the edges until
  // the address channels are ready
  task automatic register_reset(input int low_edges, output int ready_edges);
    @(negedge s_axi_aclk);
    s_axi_aresetn = 1'b0;
    #1;
    check(!s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid && !irq,
          "a handshake or irq high in the cycle that s_axi_aresetn falls");
    repeat (low_edges) @(negedge s_axi_aclk);
    s_axi_aresetn = 1'b1;
    ready_edges = 0;
    #1;
    while (!(s_axi_awready && s_axi_wready && s_axi_arready) && ready_edges < 16) begin
      @(posedge s_axi_aclk);
      #1;
      ready_edges++;
    end
  endtask

  initial begin
    int func_ready, test_ready, pulse_ready;
    logic [31:0] func_cycles, test_cycles, pulse_cycles, value;

    {llr_valid, llr_last, llr_slot, llr_data, sym_strobe, sym_index, sym_slot} = '0;
    {s_axi_awvalid, s_axi_awaddr, s_axi_wvalid, s_axi_wdata, s_axi_wstrb, s_axi_bready} = '0;
    {s_axi_arvalid, s_axi_araddr, s_axi_rready} = '0;
    scan_en = 1'b0;
    scan_in = '0;
    test_mode = 1'b0;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (20) @(negedge s_axi_aclk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (20) @(negedge s_axi_aclk);

    // Core domain: the synchronizer in function, the pin in test mode
    core_reset(10, func_ready, func_cycles);
    $display("function, core: ready %0d edges after rst_n rose, CYCLE %0d", func_ready, func_cycles);
    test_mode = 1'b1;
    repeat (4) @(negedge clk);
    core_reset(10, test_ready, test_cycles);
    $display("test mode, core: ready %0d edges after rst_n rose, CYCLE %0d", test_ready, test_cycles);
    core_reset(1, pulse_ready, pulse_cycles);
    $display("test mode, core, one edge low: ready %0d edges after rst_n rose, CYCLE %0d", pulse_ready,
             pulse_cycles);
    check(func_ready == 4, "function: llr_ready not back on the 4th core edge after rst_n rose");
    check(test_ready == 0 && pulse_ready == 0, "test mode: llr_ready not back as rst_n rose");
    check(test_cycles == func_cycles + 4 && pulse_cycles == test_cycles,
          "test mode: the core logic left reset at another edge than the last one with rst_n low");

    // Register domain
    test_mode = 1'b0;
    repeat (4) @(negedge s_axi_aclk);
    register_reset(10, func_ready);
    $display("function, registers: ready %0d edges after s_axi_aresetn rose", func_ready);
    test_mode = 1'b1;
    repeat (4) @(negedge s_axi_aclk);
    register_reset(10, test_ready);
    $display("test mode, registers: ready %0d edges after s_axi_aresetn rose", test_ready);
    axi_write(IrqEnable, 32'h1F);
    axi_read(IrqEnable, value);
    check(value == 32'h1F, $sformatf("IRQ_ENABLE reads %08h after its write", value));
    register_reset(1, pulse_ready);
    axi_read(IrqEnable, value);
    $display("test mode, registers, one edge low: ready %0d edges after s_axi_aresetn rose, IRQ_ENABLE %08h",
             pulse_ready, value);
    check(func_ready == 4, "function: handshakes not back on the 4th register edge after s_axi_aresetn rose");
    check(test_ready == 0 && pulse_ready == 0, "test mode: handshakes not back as s_axi_aresetn rose");
    check(value == 32'h0, "test mode: IRQ_ENABLE kept through one register edge with s_axi_aresetn low");

    if (failures != 0) begin
      $fatal(1, "reset bypass failed %0d checks", failures);
    end
    $display("reset bypass passed in both domains");
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "watchdog");
  end

endmodule
