// Scan shift through all eight chains of the stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int Chains = 8;
  localparam int Extra = 96;
  localparam int MaxLength = 4096;

  logic clk = 1'b0;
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
    .clk, .rst_n, .s_axi_aclk(clk), .s_axi_aresetn, .scan_en, .test_mode, .scan_in, .scan_out,
    .llr_valid, .llr_ready, .llr_last, .llr_slot, .llr_data,
    .sym_strobe, .sym_index, .sym_slot,
    .beam_valid, .beam_id, .beam_bh, .beam_gain, .beam_ul, .beam_fwd, .beam_tag,
    .s_axi_awvalid, .s_axi_awready, .s_axi_awaddr, .s_axi_wvalid, .s_axi_wready, .s_axi_wdata,
    .s_axi_wstrb, .s_axi_bvalid, .s_axi_bready, .s_axi_bresp, .s_axi_arvalid, .s_axi_arready,
    .s_axi_araddr, .s_axi_rvalid, .s_axi_rready, .s_axi_rdata, .s_axi_rresp, .irq
  );

  // Shift clock, 100 MHz on both clock ports
  always #5 clk = ~clk;

  bit pattern [Chains][MaxLength + Extra];
  bit seen [Chains][MaxLength + Extra];
  int longest;
  int failures;

  initial begin
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      longest = ChainLength[chain] > longest ? ChainLength[chain] : longest;
    end
    if (longest > MaxLength) begin
      $fatal(1, "a chain of %0d flops is longer than the bench's %0d", longest, MaxLength);
    end

    // Shift mode with the resets released, every functional input still
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    scan_in = '0;
    {llr_valid, llr_last, llr_slot, llr_data, sym_strobe, sym_index, sym_slot} = '0;
    {s_axi_awvalid, s_axi_awaddr, s_axi_wvalid, s_axi_wdata, s_axi_wstrb, s_axi_bready} = '0;
    {s_axi_arvalid, s_axi_araddr, s_axi_rready} = '0;

    // Fill every chain with zeros, then shift a random pattern through
    repeat (longest + 8) @(negedge clk);
    for (int cycle = 0; cycle < longest + Extra; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        pattern[chain][cycle] = 1'($urandom);
        scan_in[chain] = pattern[chain][cycle];
      end
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
    end

    // After L edges the first bit comes out, inverted if the chain inverts
    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      automatic int length = ChainLength[chain];
      automatic int wrong = 0;
      for (int cycle = 0; cycle < length + Extra; cycle++) begin
        automatic bit expected = (cycle < length - 1 ? 1'b0 : pattern[chain][cycle - length + 1]) ^ ChainInverts[chain];
        if (seen[chain][cycle] !== expected) begin
          wrong++;
        end
      end
      if (wrong != 0) begin
        $display("FAIL chain %0d: %0d of %0d bits wrong for %0d flops, %s", chain, wrong, length + Extra,
                 length, ChainInverts[chain] ? "inverting" : "not inverting");
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %s, pattern passed", chain, length,
                 ChainInverts[chain] ? "inverting" : "not inverting");
      end
    end
    if (failures != 0) begin
      $fatal(1, "scan shift failed on %0d chains", failures);
    end
    $display("scan shift passed on all %0d chains", Chains);
    $finish;
  end

endmodule
