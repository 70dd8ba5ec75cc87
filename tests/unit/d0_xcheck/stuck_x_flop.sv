// Flop whose output is unknown at all times, for the planted fault
module stuck_x_flop (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  assign QN = 1'bx;

endmodule
