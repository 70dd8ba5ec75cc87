// Sequential ASAP7 cells for the scan bench, one model for every drive strength
//
// The kit's sequential models are built on UDP tables, and the simulator
// turns their X outputs into random values, which flipped a few bits in each
// chain. Their outputs also change in the same time step as the clock, which
// races behind a buffered clock tree. These models follow the cells' Liberty
// functions and give QN a delay of 1 ps.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off MULTITOP */

`timescale 1ns / 1ps

// Scan flop, inverted output: QN = !(SE ? SI : D) after the edge
`define SCAN_FLOP(name) \
module name (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
  always @(posedge CLK) QN <= #0.001 ~(SE ? SI : D); \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)

// Clock gate, enable latched while the clock is low
`define CLOCK_GATE(name) \
module name (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
  logic enable; \
  always_latch if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

// Reset synchronizer flop, set and reset active low
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= #0.001 1'b0;
    end else if (!RESETN) begin
      QN <= #0.001 1'b1;
    end else begin
      QN <= #0.001 ~D;
    end
  end

endmodule
