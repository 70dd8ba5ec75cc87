// Candidate queue: a commit never lands on a slot whose valid flag is set
module queue_props (
  input logic       clk,
  input logic       rst_n,
  input logic       launch,
  input logic       commit,
  input logic       full,
  input logic       cq_valid,
  input logic [2:0] head_q,
  input logic [2:0] tail_q,
  input logic [2:0] fill_q,
  input logic [3:0] count_q,
  input logic [7:0] valid_q
);

  // Rate recovery's control: one launched candidate at a time, committed once
  logic pending;
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (launch) begin
      pending <= 1'b1;
    end else if (commit) begin
      pending <= 1'b0;
    end
  end

  always_comb begin
    if (!started) assume (!rst_n);
    if (rst_n) begin
      assume (!(launch && (pending || full)));
      assume (!(commit && !pending));
    end
  end

  // The decoder samples cq_last only when it starts on a valid head, so a
  // slot's last flag may change during its commit cycle without being seen.
  logic [2:0] used;

  assign used = tail_q - head_q;

  always_comb begin
    if (started && rst_n) begin
      assert (!(commit && valid_q[fill_q]));
      assert (!(commit && fill_q == head_q && cq_valid));
    end

    // Ring invariants for the induction
    if (started) begin
      assert (count_q <= 4'd8);
      assert (count_q[2:0] == used);
      assert (!pending || (count_q != 4'd0 && fill_q == tail_q - 3'd1 && !valid_q[fill_q]));
      for (int s = 0; s < 8; s++) begin
        if (valid_q[s]) assert (count_q == 4'd8 || 3'(s - head_q) < used);
      end
    end
  end

endmodule

bind scr_rr_queue queue_props u_props (.*);
