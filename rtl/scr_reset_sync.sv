// Reset synchronizer of one clock domain
module scr_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic port_rst_n,
  output logic logic_rst_n
);

  logic stage0_qn;
  logic stage1_qn;
  logic sync_rst_n;
  logic logic_stage0;
  logic logic_stage1;

  // The kit flops have inverted outputs, so QN is high while in reset and an
  // inverter sits between the stages and after the second one.
  DFFASRHQNx1_ASAP7_75t_R u_sync0 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_pin_n),
    .SETN   (1'b1),
    .QN     (stage0_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_sync1 (
    .CLK    (clk),
    .D      (~stage0_qn),
    .RESETN (rst_pin_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  assign sync_rst_n = ~stage1_qn;

  // Logic reset, asserted and released on clock edges
  always_ff @(posedge clk) begin
    logic_stage0 <= sync_rst_n;
    logic_stage1 <= logic_stage0;
  end

  // Bypass in test mode
  assign port_rst_n  = test_mode ? rst_pin_n : sync_rst_n;
  assign logic_rst_n = test_mode ? rst_pin_n : logic_stage1;

endmodule
