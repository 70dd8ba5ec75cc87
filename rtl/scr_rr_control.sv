// Candidate list walk over the closed slot buffers
//
// Buffers are taken in turn. For each we first write the scrambling sequence,
// then walk CAND0 to CANDn-1 in order, skipping ill-formed candidates and
// launching the others one at a time into the gather datapath. A queued
// candidate is committed to the queue once its words are written and the walk
// has found either the next well-formed candidate or the end of the list,
// which tells whether it is the CORESET's last. The buffer is freed when the
// list is done and the datapath is idle.
module scr_rr_control (
  input  logic         clk,
  input  logic         rst_n,

  // Configuration
  input  logic         cfg_enable,
  input  logic         reg_rst_n,
  input  logic [5:0]   cfg_num_cce,
  input  logic [4:0]   cfg_num_cand,
  input  logic [511:0] cfg_cand,

  // Buffers
  input  logic [1:0]   closed,
  input  logic [7:0]   slot_num0,
  input  logic [7:0]   slot_num1,
  output logic         rr_buf,
  output logic         release_en,

  // Sequence generator
  output logic         gold_start,
  input  logic         gold_busy,

  // Datapath and queue
  input  logic         dp_busy,
  input  logic         queue_full,
  output logic         launch,
  output logic [2:0]   cand_agg,
  output logic [4:0]   cand_cce,
  output logic [4:0]   cand_mask,
  output logic [3:0]   cand_logn,
  output logic [7:0]   cand_k,
  output logic [3:0]   cand_index,
  output logic [7:0]   cand_slot,
  output logic         commit,
  output logic         commit_last,

  // Events
  output logic         ev_skip,
  output logic         ev_slot_empty
);

  typedef enum logic [1:0] {
    IDLE,
    GOLD,
    WALK
  } state_t;

  state_t     state_q;
  logic       rr_buf_q;
  logic [4:0] index_q;
  logic       pending_q;
  logic       queued_q;

  // Candidate at the walk index, registered a cycle after the index moves
  // CANDj bits 15:13 and 23:20 hold no field
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] cand_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  agg;
  logic [4:0]  cce;
  logic [3:0]  logn;
  logic [7:0]  k;
  logic [5:0]  level;
  logic        well_formed;
  logic [2:0]  agg_q;
  logic [4:0]  cce_q;
  logic [4:0]  mask_q;
  logic [3:0]  logn_q;
  logic [7:0]  k_q;
  logic        well_formed_q;
  logic        fresh_q;
  logic        at_end;
  logic        run;

  assign cand_word = cfg_cand[32*index_q[3:0] +: 32];
  assign agg = cand_word[2:0];
  assign cce = cand_word[7:3];
  assign logn = cand_word[19:16];
  assign k = cand_word[31:24];
  assign level = 6'd1 << agg;

  always_comb begin
    well_formed = 1'b1;
    if (agg > 3'd4) begin
      well_formed = 1'b0;
    end
    if (logn < 4'd5 || logn > 4'd9) begin
      well_formed = 1'b0;
    end
    if ({1'b0, cce} + level > cfg_num_cce) begin
      well_formed = 1'b0;
    end
    if (k < 8'd25 || k > 8'd164) begin
      well_formed = 1'b0;
    end
    if (logn < 4'd8 && {1'b0, k} > 9'd1 << logn) begin
      well_formed = 1'b0;
    end
    if (agg == 3'd0 && k > 8'd108) begin
      well_formed = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    agg_q <= agg;
    cce_q <= cce;
    mask_q <= cand_word[12:8];
    logn_q <= logn;
    k_q <= k;
    well_formed_q <= well_formed;
  end

  assign at_end = index_q >= cfg_num_cand || index_q[4];
  assign run = cfg_enable && reg_rst_n;

  // Walk
  logic walking;

  assign walking = state_q == WALK;
  assign commit = walking && pending_q && !dp_busy && (at_end || (fresh_q && well_formed_q));
  assign commit_last = at_end;
  assign launch = walking && fresh_q && !at_end && well_formed_q && !pending_q && run && !queue_full;
  assign ev_skip = walking && fresh_q && !at_end && !well_formed_q && run;
  assign release_en = walking && at_end && !pending_q && !dp_busy;
  assign ev_slot_empty = release_en && !queued_q;
  assign gold_start = state_q == IDLE && closed[rr_buf_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      rr_buf_q <= 1'b0;
      index_q <= '0;
      pending_q <= 1'b0;
      queued_q <= 1'b0;
      fresh_q <= 1'b0;
    end else begin
      fresh_q <= state_q != IDLE && !launch && !ev_skip;
      case (state_q)
        IDLE: begin
          index_q <= '0;
          pending_q <= 1'b0;
          queued_q <= 1'b0;
          if (gold_start) begin
            state_q <= GOLD;
          end
        end
        GOLD: begin
          if (!gold_busy) begin
            state_q <= WALK;
          end
        end
        default: begin
          if (commit) begin
            pending_q <= 1'b0;
          end
          if (launch) begin
            pending_q <= 1'b1;
            queued_q <= 1'b1;
          end
          if (launch || ev_skip) begin
            index_q <= index_q + 5'd1;
          end
          if (release_en) begin
            rr_buf_q <= !rr_buf_q;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  assign rr_buf = rr_buf_q;
  assign cand_agg = agg_q;
  assign cand_cce = cce_q;
  assign cand_mask = mask_q;
  assign cand_logn = logn_q;
  assign cand_k = k_q;
  assign cand_index = index_q[3:0];
  assign cand_slot = rr_buf_q ? slot_num1 : slot_num0;

endmodule
