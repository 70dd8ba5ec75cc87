// Traceback of the final paths, CRC check and choice of the path
//
// A job walks the interleaver pattern from its last entry down and reads one
// traceback word for each entry that belongs to K, so all eight paths step back one
// information bit a cycle and fold it into their CRC syndromes. The syndromes are
// compared with the CRC of the 24 leading ones and the RNTI, and two scans over the
// metrics pick the first passing path in (metric, index) order and count its rank.
// A second walk follows that path alone and hands its payload bits to extraction.
module scr_xt_traceback (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Job from the decoder
  input  logic         job_pending,
  output logic         job_take,
  input  logic         dec_bank,
  input  logic [127:0] dec_metric,
  input  logic [7:0]   dec_k,
  input  logic [3:0]   dec_cand,
  input  logic [7:0]   dec_slot,
  input  logic [15:0]  dec_crc_rnti,
  input  logic         dec_last,

  // Traceback memory read
  output logic         rd_en,
  output logic         rd_bank,
  output logic [7:0]   rd_addr,
  input  logic [31:0]  rd_data,
  output logic         release_bank,

  // Hand-off to field extraction
  input  logic         post_idle,
  output logic         hand_start,
  output logic         hand_pass,
  output logic [3:0]   hand_cand,
  output logic [7:0]   hand_slot,
  output logic         hand_last,
  output logic [7:0]   hand_k,
  output logic [15:0]  hand_metric,
  output logic [2:0]   hand_rank,
  output logic         pay_we,
  output logic [7:0]   pay_pos,
  output logic         pay_bit,
  output logic         pay_done,

  output logic         busy
);

  localparam logic [23:0] CRC_POLY = 24'hB2B117;
  localparam logic [23:0] CRC_ONES = 24'h32E241;
  localparam logic [7:0] LAST_INDEX = 8'd163;

  typedef enum logic [2:0] {
    IDLE,
    WALK,
    CHECK,
    SELECT,
    RANK,
    HAND
  } state_t;

  state_t state;
  logic second_walk;
  logic [2:0] scan;
  logic found;
  logic [2:0] winner;

  // Job fields
  logic [127:0] metric;
  logic [7:0] k;
  logic [7:0] threshold;
  logic [3:0] cand;
  logic [15:0] crc_rnti;
  logic [7:0] slot;
  logic last;
  logic bank;
  logic metric_clk;

  assign job_take = (state == IDLE) && job_pending;

  scr_clock_gate u_metric_gate (
    .clk     (clk),
    .en      (job_take),
    .test_en (scan_en),
    .gclk    (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    metric <= dec_metric;
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      k <= dec_k;
      threshold <= 8'd164 - dec_k;
      cand <= dec_cand;
      slot <= dec_slot;
      crc_rnti <= dec_crc_rnti;
      last <= dec_last;
      bank <= dec_bank;
    end
  end

  // Pattern walk
  logic walking;
  logic [7:0] pattern_index;
  logic [7:0] word;
  logic start_walk;
  logic walk_done;
  logic [7:0] rom_position;
  logic [23:0] rom_column;

  assign start_walk = job_take || (state == HAND && post_idle && found);

  scr_xt_pattern_rom u_pattern_rom (
    .index    (pattern_index),
    .position (rom_position),
    .column   (rom_column)
  );

  logic lookup_valid;
  logic [7:0] lookup_position;
  logic [23:0] lookup_column;
  logic issue;

  assign issue = lookup_valid && walking && (lookup_position >= threshold);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      if (start_walk) begin
        walking <= 1'b1;
      end else if (issue && word == 8'd0) begin
        walking <= 1'b0;
      end
      lookup_valid <= walking;
    end
  end

  always_ff @(posedge clk) begin
    if (start_walk) begin
      pattern_index <= LAST_INDEX;
    end else if (walking) begin
      pattern_index <= pattern_index - 8'd1;
    end
    if (job_take) begin
      word <= dec_k - 8'd1;
    end else if (start_walk) begin
      word <= k - 8'd1;
    end else if (issue) begin
      word <= word - 8'd1;
    end
    if (walking) begin
      lookup_position <= rom_position;
      lookup_column <= rom_column;
    end
  end

  assign rd_en = issue;
  assign rd_bank = bank;
  assign rd_addr = word;

  // Word in flight
  logic step_valid;
  logic [23:0] step_column;
  logic [7:0] step_position;
  logic step_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      step_column <= lookup_column;
      step_position <= lookup_position - threshold;
      step_payload <= lookup_position < 8'd140;
    end
  end

  assign walk_done = (state == WALK) && !walking && !step_valid;

  // Path pointers
  logic [2:0] pointer [8];
  logic [7:0] path_bit;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      path_bit[p] = rd_data[4 * pointer[p] + 3];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (job_take) begin
        pointer[p] <= 3'(p);
      end else if (start_walk && p == 0) begin
        pointer[p] <= winner;
      end else if (step_valid) begin
        pointer[p] <= rd_data[4 * pointer[p] +: 3];
      end
    end
  end

  // CRC syndromes
  logic [23:0] syndrome [8];
  logic syndrome_clk;
  logic syndrome_step;
  logic [23:0] ones_crc;

  assign syndrome_step = step_valid && !second_walk;

  scr_clock_gate u_syndrome_gate (
    .clk     (clk),
    .en      (job_take || syndrome_step),
    .test_en (scan_en),
    .gclk    (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (job_take) begin
        syndrome[p] <= 24'h0;
      end else begin
        syndrome[p] <= syndrome[p] ^ (step_column & {24{path_bit[p]}});
      end
    end
  end

  // The leading ones are shifted through the A = K - 24 payload positions, one
  // zero a word, while the words K - 1 down to 24 are read.
  always_ff @(posedge clk) begin
    if (job_take) begin
      ones_crc <= CRC_ONES;
    end else if (issue && !second_walk && word >= 8'd24) begin
      ones_crc <= {ones_crc[22:0], 1'b0} ^ (ones_crc[23] ? CRC_POLY : 24'h0);
    end
  end

  logic [7:0] crc_pass;

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      for (int p = 0; p < 8; p++) begin
        crc_pass[p] <= syndrome[p] == (ones_crc ^ {8'h0, crc_rnti});
      end
    end
  end

  // Path choice and rank
  logic [15:0] scan_metric;
  logic [15:0] best_metric;
  logic [2:0] rank;
  logic scan_less;
  logic scan_equal;

  assign scan_metric = metric[16 * scan +: 16];
  assign scan_less = scan_metric < best_metric;
  assign scan_equal = scan_metric == best_metric;

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      found <= 1'b0;
      rank <= 3'd0;
    end else if (state == SELECT) begin
      if (crc_pass[scan] && scan_metric != 16'hFFFF && (!found || scan_less)) begin
        found <= 1'b1;
        winner <= scan;
        best_metric <= scan_metric;
      end
    end else if (state == RANK) begin
      if (scan_less || (scan_equal && scan < winner)) begin
        rank <= rank + 3'd1;
      end
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      scan <= 3'd0;
    end else if (state == SELECT || state == RANK) begin
      scan <= scan + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      second_walk <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (job_take) begin
            state <= WALK;
            second_walk <= 1'b0;
          end
        end
        WALK: begin
          if (walk_done) begin
            state <= second_walk ? IDLE : CHECK;
          end
        end
        CHECK: begin
          state <= SELECT;
        end
        SELECT: begin
          if (scan == 3'd7) begin
            state <= RANK;
          end
        end
        RANK: begin
          if (scan == 3'd7) begin
            state <= HAND;
          end
        end
        HAND: begin
          if (post_idle) begin
            state <= found ? WALK : IDLE;
            second_walk <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // A failed job frees its bank at the hand-off, a passed one after the second walk.
  assign release_bank = (walk_done && second_walk) || (state == HAND && post_idle && !found);

  assign hand_start = (state == HAND) && post_idle;
  assign hand_pass = found;
  assign hand_cand = cand;
  assign hand_slot = slot;
  assign hand_last = last;
  assign hand_k = k;
  assign hand_metric = best_metric;
  assign hand_rank = rank;

  assign pay_we = step_valid && second_walk && step_payload;
  assign pay_pos = step_position;
  assign pay_bit = path_bit[0];
  assign pay_done = walk_done && second_walk;

  assign busy = state != IDLE;

endmodule
