// Single-port wrapper of fakeram_256x64, revision D0: the memory's clock runs only
// in cycles with an access. The gate's enable is the chip enable itself, so the
// memory sees every edge at which it reads or writes, and an edge that the
// gate takes out is one at which the memory would have done nothing.
module scr_sram_256x64 (
  input  logic           clk,
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [63:0]    wdata,
  output logic [63:0]    rdata
);

  logic mem_clk;

  // No test override: the memory is in no scan chain, and in shift its clock
  // follows its enable as in function.
  scr_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (1'b0),
    .gclk    (mem_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (mem_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
