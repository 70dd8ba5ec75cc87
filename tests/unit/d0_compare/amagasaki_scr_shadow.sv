// Shadow of amagasaki_scr: A1 drives the ports, and D0 runs beside it on the same inputs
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
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  a1_amagasaki_scr #(
    .PE_PER_PATH (PE_PER_PATH)
  ) u_a1 (
    .*
  );

  // D0's outputs
  logic          d0_llr_ready;
  logic          d0_beam_valid;
  logic [7:0]    d0_beam_id;
  logic [3:0]    d0_beam_bh;
  logic [5:0]    d0_beam_gain;
  logic          d0_beam_ul;
  logic          d0_beam_fwd;
  logic [7:0]    d0_beam_tag;
  logic          d0_s_axi_awready;
  logic          d0_s_axi_wready;
  logic          d0_s_axi_bvalid;
  logic [1:0]    d0_s_axi_bresp;
  logic          d0_s_axi_arready;
  logic          d0_s_axi_rvalid;
  logic [31:0]   d0_s_axi_rdata;
  logic [1:0]    d0_s_axi_rresp;
  logic          d0_irq;
  logic [7:0]    d0_scan_out;

  d0_amagasaki_scr #(
    .PE_PER_PATH (PE_PER_PATH)
  ) u_d0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .llr_valid     (llr_valid),
    .llr_ready     (d0_llr_ready),
    .llr_data      (llr_data),
    .llr_last      (llr_last),
    .llr_slot      (llr_slot),
    .sym_strobe    (sym_strobe),
    .sym_index     (sym_index),
    .sym_slot      (sym_slot),
    .beam_valid    (d0_beam_valid),
    .beam_id       (d0_beam_id),
    .beam_bh       (d0_beam_bh),
    .beam_gain     (d0_beam_gain),
    .beam_ul       (d0_beam_ul),
    .beam_fwd      (d0_beam_fwd),
    .beam_tag      (d0_beam_tag),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (d0_s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (d0_s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (d0_s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (d0_s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (d0_s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (d0_s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (d0_s_axi_rdata),
    .s_axi_rresp   (d0_s_axi_rresp),
    .irq           (d0_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (d0_scan_out)
  );

  // Every output of D0 must equal A1's in four states at each rising edge of either clock
  longint core_edges = 0;
  longint reg_edges = 0;
  longint mismatches = 0;

`define SHADOW_PORT(name) \
  if (d0_``name !== name) text = {text, $sformatf(`" name A1 %h D0 %h`", name, d0_``name)};

  function automatic string differences();
    string text = "";
    `SHADOW_PORT(llr_ready)
    `SHADOW_PORT(beam_valid)
    `SHADOW_PORT(beam_id)
    `SHADOW_PORT(beam_bh)
    `SHADOW_PORT(beam_gain)
    `SHADOW_PORT(beam_ul)
    `SHADOW_PORT(beam_fwd)
    `SHADOW_PORT(beam_tag)
    `SHADOW_PORT(s_axi_awready)
    `SHADOW_PORT(s_axi_wready)
    `SHADOW_PORT(s_axi_bvalid)
    `SHADOW_PORT(s_axi_bresp)
    `SHADOW_PORT(s_axi_arready)
    `SHADOW_PORT(s_axi_rvalid)
    `SHADOW_PORT(s_axi_rdata)
    `SHADOW_PORT(s_axi_rresp)
    `SHADOW_PORT(irq)
    `SHADOW_PORT(scan_out)
    return text;
  endfunction

`undef SHADOW_PORT

  // Ten mismatches are enough to locate a fault, so the run ends there.
  function automatic void compare(string clock, longint edge_number);
    string text;
    text = differences();
    if (text != "") begin
      mismatches++;
      if (mismatches <= 10)
        $display("COMPARE FAIL %s edge %0d:%s", clock, edge_number, text);
      if (mismatches == 10) $finish;
    end
  endfunction

  always @(posedge clk) begin
    core_edges++;
    compare("clk", core_edges);
  end

  always @(posedge s_axi_aclk) begin
    reg_edges++;
    compare("s_axi_aclk", reg_edges);
  end

  final begin
    if (mismatches == 0 && core_edges > 0 && reg_edges > 0)
      $display("COMPARE PASS %0d clk and %0d s_axi_aclk edges", core_edges, reg_edges);
    else
      $display("COMPARE FAIL %0d mismatching edges of %0d clk and %0d s_axi_aclk edges",
               mismatches, core_edges, reg_edges);
  end

endmodule
