// DCI fields, schedule writes and posting of one candidate
//
// The chosen path's payload bits arrive from traceback in interleaver order and are
// collected here. A side-control DCI that is in time then writes its entries into
// the schedule one at a time, and only after the last write has landed is its record
// pushed into the result queue, waiting there while the queue is full. The late check
// is made again in each cycle that the first entry's write waits, up to its grant,
// and a DCI whose target slot has begun by then withdraws the write and counts as
// late. Later entries land before their own strobes, which are at least 8 cycles apart.
module scr_xt_post (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Hand-off from traceback
  output logic         idle,
  input  logic         hand_start,
  input  logic         hand_pass,
  input  logic [3:0]   hand_cand,
  input  logic [7:0]   hand_slot,
  input  logic         hand_last,
  input  logic [7:0]   hand_k,
  input  logic [15:0]  hand_metric,
  input  logic [2:0]   hand_rank,
  input  logic         pay_we,
  input  logic [7:0]   pay_pos,
  input  logic         pay_bit,
  input  logic         pay_done,

  // Schedule writes
  input  logic [7:0]   cur_slot,
  output logic         sw_req,
  output logic [5:0]   sw_addr,
  output logic [27:0]  sw_data,
  input  logic         sw_ack,

  // Result queue
  input  logic         queue_full,
  output logic         push,
  output logic [3:0]   push_cand,
  output logic [2:0]   push_rank,
  output logic         push_side,
  output logic         push_late,
  output logic [7:0]   push_slot,
  output logic [7:0]   push_tag,
  output logic [15:0]  push_metric,
  output logic [7:0]   push_k,
  output logic [139:0] push_payload,

  // Events
  output logic         ev_done,
  output logic         ev_fail,
  output logic         ev_late,
  output logic         ev_slot_done
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    EVAL,
    DECIDE,
    PREP,
    WAIT,
    POST,
    FAIL
  } state_t;

  state_t state;

  // Side-control DCIs posted since reset
  logic [7:0] tag;

  // Candidate fields
  logic [3:0] cand;
  logic [7:0] slot;
  logic last;
  logic [7:0] k;
  logic [15:0] metric;
  logic [2:0] rank;

  always_ff @(posedge clk) begin
    if (hand_start) begin
      cand <= hand_cand;
      slot <= hand_slot;
      last <= hand_last;
      k <= hand_k;
      metric <= hand_metric;
      rank <= hand_rank;
    end
  end

  // Payload a[i] in bit i, cleared at the hand-off so that bits from A on read 0
  logic [139:0] payload;
  logic payload_clk;

  scr_clock_gate u_payload_gate (
    .clk     (clk),
    .en      (hand_start || pay_we),
    .test_en (scan_en),
    .gclk    (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    for (int i = 0; i < 140; i++) begin
      if (hand_start) begin
        payload[i] <= 1'b0;
      end else if (pay_pos == 8'(i)) begin
        payload[i] <= pay_bit;
      end
    end
  end

  // Side-control fields
  logic side;
  logic late;
  logic [7:0] target;
  logic [2:0] entries;
  logic [2:0] entry;
  logic [3:0] first_symbol;
  logic [4:0] symbol;
  logic [7:0] distance;
  logic [19:0] window;
  logic write_entry;
  logic out_of_window;
  logic withdraw;
  logic write_req;

  assign first_symbol = {payload[4], payload[5], payload[6], payload[7]};
  assign symbol = 5'(first_symbol) + 5'(entry);
  assign distance = target - cur_slot;
  assign out_of_window = distance == 8'd0 || distance > 8'd3;

  // Entry m in a[8 + 20m .. 27 + 20m], its first bit in window[19]
  always_comb begin
    window = 20'h0;
    for (int m = 0; m < 6; m++) begin
      if (entry == 3'(m)) begin
        for (int f = 0; f < 20; f++) begin
          window[19 - f] = payload[8 + 20 * m + f];
        end
      end
    end
  end

  assign write_entry = side && !late && entry < entries && symbol <= 5'd13;

  // The scheduler grants only a request that is still high, so the first entry's
  // write is withdrawn in the same cycle as the check that fails.
  assign withdraw = state == WAIT && entry == 3'd0 && out_of_window;
  assign sw_req = write_req && !withdraw;

  always_ff @(posedge clk) begin
    if (state == EVAL) begin
      side <= k >= 8'd26 && payload[0] && !payload[1];
      target <= slot + 8'd1 + 8'({payload[2], payload[3]});
      if (k >= 8'd152) begin
        entries <= 3'd6;
      end else if (k >= 8'd132) begin
        entries <= 3'd5;
      end else if (k >= 8'd112) begin
        entries <= 3'd4;
      end else if (k >= 8'd92) begin
        entries <= 3'd3;
      end else if (k >= 8'd72) begin
        entries <= 3'd2;
      end else if (k >= 8'd52) begin
        entries <= 3'd1;
      end else begin
        entries <= 3'd0;
      end
    end
    if (state == DECIDE) begin
      late <= side && out_of_window;
      entry <= 3'd0;
    end else if (withdraw) begin
      late <= 1'b1;
    end else if (state == WAIT && sw_ack) begin
      entry <= entry + 3'd1;
    end
    if (state == PREP) begin
      sw_addr <= {target[1:0], symbol[3:0]};
      sw_data <= {tag, window[0], window[1], window[7:2], window[11:8], window[19:12]};
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      write_req <= 1'b0;
      tag <= 8'd0;
    end else begin
      case (state)
        IDLE: begin
          if (hand_start) begin
            state <= hand_pass ? LOAD : FAIL;
          end
        end
        LOAD: begin
          if (pay_done) begin
            state <= EVAL;
          end
        end
        EVAL: begin
          state <= DECIDE;
        end
        DECIDE: begin
          state <= PREP;
        end
        PREP: begin
          if (write_entry) begin
            state <= WAIT;
            write_req <= 1'b1;
          end else begin
            state <= POST;
          end
        end
        WAIT: begin
          if (withdraw || sw_ack) begin
            state <= PREP;
            write_req <= 1'b0;
          end
        end
        POST: begin
          if (!queue_full) begin
            state <= IDLE;
            if (side) begin
              tag <= tag + 8'd1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign idle = state == IDLE;

  assign push = (state == POST) && !queue_full;
  assign push_cand = cand;
  assign push_rank = rank;
  assign push_side = side;
  assign push_late = late;
  assign push_slot = slot;
  assign push_tag = tag;
  assign push_metric = metric;
  assign push_k = k;
  assign push_payload = payload;

  assign ev_done = push || (state == FAIL);
  assign ev_fail = state == FAIL;
  assign ev_late = push && late;
  assign ev_slot_done = ev_done && last;

endmodule
