// Two-port wrapper of fakeregfile_128x64, revision D0: the read clock runs
// only in cycles with a read and the write clock only in cycles with a write.
// Each gate's enable is its port's own enable, so the memory sees every edge
// at which it reads or writes, and an edge that a gate takes out is one at
// which that port would have done nothing.
module scr_sram_128x64 (
  input  logic           clk,
  input  logic           ren,
  input  logic [6:0]     raddr,
  output logic [63:0]    rdata,
  input  logic           wen,
  input  logic [6:0]     waddr,
  input  logic [63:0]    wdata
);

  logic read_clk;
  logic write_clk;

  // No test override: the memory is in no scan chain, and in shift its clocks
  // follow its enables as in function.
  scr_clock_gate u_read_gate (
    .clk     (clk),
    .en      (ren),
    .test_en (1'b0),
    .gclk    (read_clk)
  );

  scr_clock_gate u_write_gate (
    .clk     (clk),
    .en      (wen),
    .test_en (1'b0),
    .gclk    (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
