// Mask ready against the decoder's leaf phase, bound into scr_scl_decoder
module mask_ready_probe (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] phase,
  input logic       mask_ready,
  input logic       mask_load
);

  localparam logic [2:0] PhaseLeaf = 3'd3;

  int since_load = 0;
  int longest_wait = 0;
  int shortest_lead = 1 << 30;
  int leaf_cycles = 0;
  int unready = 0;
  int loads = 0;
  bit waiting = 1'b0;
  bit leading = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      leading <= 1'b0;
    end else begin
      since_load <= mask_load ? 0 : since_load + 1;
      if (mask_load) begin
        loads++;
        waiting <= 1'b1;
        leading <= 1'b1;
      end
      if (waiting && mask_ready && !mask_load) begin
        waiting <= 1'b0;
        longest_wait = since_load > longest_wait ? since_load : longest_wait;
      end
      if (phase == PhaseLeaf) begin
        leaf_cycles++;
        if (!mask_ready) begin
          unready++;
        end
        if (leading) begin
          leading <= 1'b0;
          shortest_lead = since_load < shortest_lead ? since_load : shortest_lead;
        end
      end
    end
  end

  final begin
    $display("mask probe: %0d loads, ready at most %0d cycles after a load, first leaf at least %0d cycles after it",
             loads, longest_wait, shortest_lead);
    if (unready != 0) begin
      $display("mask probe FAIL: %0d of %0d leaf-phase cycles with the mask not ready", unready, leaf_cycles);
    end else begin
      $display("mask probe: ready in all %0d leaf-phase cycles", leaf_cycles);
    end
  end

endmodule

bind scr_scl_decoder mask_ready_probe u_mask_ready_probe (
  .clk        (clk),
  .rst_n      (rst_n),
  .phase      (phase),
  .mask_ready (mask_ready),
  .mask_load  (mask_load)
);
