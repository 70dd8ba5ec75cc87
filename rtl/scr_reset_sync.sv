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

  // Bypass in test mode, built from kit cells so that synthesis cannot fold
  // it into the logic behind it. With test_mode at 0 the AND term that holds
  // rst_pin_n is constant 0, so in function the pin reaches only the two
  // synchronizer flops; a multiplexer written as an expression was merged
  // with its fan-out into a gate with a consensus term (rst_pin_n and the
  // clocked stage), which let the pin through in every mode.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_mode_n (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_port_bypass (
    .A1 (test_mode),
    .A2 (rst_pin_n),
    .B1 (test_mode_n),
    .B2 (sync_rst_n),
    .Y  (port_rst_n)
  );

  AO22x1_ASAP7_75t_R u_logic_bypass (
    .A1 (test_mode),
    .A2 (rst_pin_n),
    .B1 (test_mode_n),
    .B2 (logic_stage1),
    .Y  (logic_rst_n)
  );

endmodule
