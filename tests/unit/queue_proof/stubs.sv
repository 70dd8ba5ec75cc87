// Stand-ins for the clock gate and the macro, which the proved logic does not use
module scr_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);
  assign gclk = clk;
endmodule

module scr_sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);
  assign rdata = '0;
endmodule
