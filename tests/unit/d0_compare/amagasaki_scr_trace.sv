// Shadow of amagasaki_scr that records the outputs of one form at every clock edge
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

  // Both forms sit at this one path, so a random start draws the same value
  // for every register and memory word that they share.
  copy_amagasaki_scr #(
    .PE_PER_PATH (PE_PER_PATH)
  ) u_copy (
    .*
  );

  // One line an edge, in TRACE.clk and TRACE.reg (+trace=TRACE)
  integer core_file = 0;
  integer reg_file = 0;
  longint core_edges = 0;
  longint reg_edges = 0;
  string  trace;

  initial begin
    if (!$value$plusargs("trace=%s", trace)) $fatal(1, "no +trace=FILE given");
    core_file = $fopen({trace, ".clk"}, "w");
    reg_file = $fopen({trace, ".reg"}, "w");
    if (core_file == 0 || reg_file == 0) $fatal(1, "trace %s not opened", trace);
  end

  function automatic string ports();
    return $sformatf("%b %b %h %h %h %b %b %h %b %b %b %h %b %b %h %h %b %h",
                     llr_ready, beam_valid, beam_id, beam_bh, beam_gain, beam_ul, beam_fwd,
                     beam_tag, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                     s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp, irq, scan_out);
  endfunction

  always @(posedge clk) begin
    core_edges++;
    $fdisplay(core_file, "%0d %s", core_edges, ports());
  end

  always @(posedge s_axi_aclk) begin
    reg_edges++;
    $fdisplay(reg_file, "%0d %s", reg_edges, ports());
  end

  final begin
    $fclose(core_file);
    $fclose(reg_file);
    $display("TRACE %0d clk and %0d s_axi_aclk edges", core_edges, reg_edges);
  end

endmodule
