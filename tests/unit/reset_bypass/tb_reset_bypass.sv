// Reset synchronizer in test mode and in function
module tb_reset_bypass;

  localparam int PERIOD = 1000;
  localparam int ROUNDS = 400;

  logic clk = 1'b0;
  logic clock_on = 1'b1;
  logic rst_pin_n = 1'b0;
  logic test_mode = 1'b0;
  logic port_rst_n;
  logic logic_rst_n;
  int errors = 0;
  int edges = 0;

  always begin
    #(PERIOD / 2);
    if (clock_on) begin
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  scr_reset_sync dut (
    .clk         (clk),
    .rst_pin_n   (rst_pin_n),
    .test_mode   (test_mode),
    .port_rst_n  (port_rst_n),
    .logic_rst_n (logic_rst_n)
  );

  // Test mode: both outputs equal the pin at every sample, clocked or not.
  // Samples fall 5 ps into each 10 ps step, away from every pin change and edge.
  initial begin
    #5;
    forever begin
      #10;
      if (test_mode === 1'b1 && (port_rst_n !== rst_pin_n || logic_rst_n !== rst_pin_n)) begin
        if (errors < 10) begin
          $display("ERROR: at %0t in test mode the pin is %b, port reset %b, logic reset %b",
                   $time, rst_pin_n, port_rst_n, logic_rst_n);
        end
        errors++;
      end
    end
  end

  task automatic expect_outputs(input logic port, input logic logic_reset, input string what);
    if (port_rst_n !== port || logic_rst_n !== logic_reset) begin
      $display("ERROR: %s: port reset %b, logic reset %b, expected %b %b", what, port_rst_n,
               logic_rst_n, port, logic_reset);
      errors++;
    end
  endtask

  // Function: the port reset drops with the pin and rises on the 2nd edge
  // after it; the logic reset drops on the 2nd edge and rises on the 4th.
  task automatic function_cycle(input int offset);
    #(offset);
    rst_pin_n = 1'b0;
    #1;
    expect_outputs(1'b0, 1'b1, "pin low, no edge yet");
    for (int edge_count = 1; edge_count <= 8; edge_count++) begin
      @(posedge clk);
      #1;
      expect_outputs(1'b0, edge_count < 2, $sformatf("pin low, edge %0d", edge_count));
    end
    #(offset);
    rst_pin_n = 1'b1;
    #1;
    expect_outputs(1'b0, 1'b0, "pin high, no edge yet");
    for (int edge_count = 1; edge_count <= 6; edge_count++) begin
      @(posedge clk);
      #1;
      expect_outputs(edge_count >= 2, edge_count >= 4, $sformatf("pin high, edge %0d", edge_count));
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Function from power-up
    repeat (6) @(posedge clk);
    rst_pin_n = 1'b1;
    repeat (6) @(posedge clk);
    #1;
    expect_outputs(1'b1, 1'b1, "after power-up");
    for (int round = 0; round < 20; round++) begin
      function_cycle(10 * int'($urandom_range(PERIOD / 10 - 1, 1)));
    end

    // Test mode entered with the logic out of reset, then pin changes at
    // random times: pulses shorter than a cycle, pins held across edges,
    // and the clock stopped while the pin moves
    #(PERIOD / 4);
    test_mode = 1'b1;
    for (int round = 0; round < ROUNDS; round++) begin
      clock_on = $urandom_range(3) != 0;
      #(10 * $urandom_range(3 * PERIOD / 10, 1));
      rst_pin_n = ~rst_pin_n;
    end
    clock_on = 1'b1;
    rst_pin_n = 1'b1;
    #(4 * PERIOD);

    // Pin low in test mode with no edge at all, then back to function
    clock_on = 1'b0;
    #(PERIOD / 4);
    rst_pin_n = 1'b0;
    #(5 * PERIOD);
    #1;
    expect_outputs(1'b0, 1'b0, "test mode, clock stopped, pin low");
    rst_pin_n = 1'b1;
    #1;
    expect_outputs(1'b1, 1'b1, "test mode, clock stopped, pin high");
    clock_on = 1'b1;
    repeat (6) @(posedge clk);
    #(PERIOD / 4);
    test_mode = 1'b0;
    #1;
    expect_outputs(1'b1, 1'b1, "back to function");
    function_cycle(PERIOD / 4);

    $display("%0d edges, %0d errors", edges, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
