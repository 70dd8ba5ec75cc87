// Four-record result queue, head always in entry 0
module scr_xt_result_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [3:0]   push_cand,
  input  logic [2:0]   push_rank,
  input  logic         push_side,
  input  logic         push_late,
  input  logic [7:0]   push_slot,
  input  logic [7:0]   push_tag,
  input  logic [15:0]  push_metric,
  input  logic [7:0]   push_k,
  input  logic [139:0] push_payload,
  input  logic [31:0]  cycle,
  output logic         full,

  output logic [2:0]   rq_count,
  output logic [31:0]  rq_info,
  output logic [31:0]  rq_metric,
  output logic [31:0]  rq_time,
  output logic [159:0] rq_pay,
  input  logic         rq_pop
);

  localparam int WIDTH = 221;

  logic [WIDTH-1:0] record;
  logic [WIDTH-1:0] entry [4];
  logic [2:0] count;
  logic pop;
  logic [2:0] push_slot_index;

  assign record = {push_tag, push_slot, push_late, push_side, push_rank, push_cand,
                   push_k, push_metric, cycle, push_payload};

  assign pop = rq_pop && count != 3'd0;
  assign full = count == 3'd4;
  assign push_slot_index = pop ? count - 3'd1 : count;

  // Entries shift down on a pop, and the pushed record lands above the last one kept.
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic entry_clk;
    logic load;
    logic [WIDTH-1:0] data;

    assign load = (i < 3 && pop) || (push && push_slot_index == 3'(i));

    scr_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (load),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    if (i < 3) begin : g_shift
      always_ff @(posedge entry_clk) begin
        if (push && push_slot_index == 3'(i)) begin
          data <= record;
        end else begin
          data <= entry[i + 1];
        end
      end
    end else begin : g_top
      always_ff @(posedge entry_clk) begin
        data <= record;
      end
    end

    assign entry[i] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else begin
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // Head fields. They are stale while the queue is empty, and the register read
  // masks them with rq_count.
  logic [WIDTH-1:0] head;

  assign head = entry[0];

  assign rq_count = count;
  assign rq_info = {head[220:213], head[212:205], 7'h0, head[204], head[203], head[202:200], head[199:196]};
  assign rq_metric = {8'h0, head[195:188], head[187:172]};
  assign rq_time = head[171:140];

  // a[32j + b] in bit 31 - b of word j
  always_comb begin
    rq_pay = 160'h0;
    for (int i = 0; i < 140; i++) begin
      rq_pay[32 * (i / 32) + 31 - i % 32] = head[i];
    end
  end

endmodule
