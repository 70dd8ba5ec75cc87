// Gather datapath from slot-buffer words to one queue word
//
// The word pair of each read is registered as it leaves the macros and rotated
// to the eight lanes of the operation. Each lane is descrambled by its chip
// from the loaded window and written into one group of eight lanes of the word
// register, as a first value, a fill of 0 or +127, or a saturating add for
// later repetitions. The word register is the queue word, with half h of lane
// i at bits 16i + 8h.
module scr_rr_gather (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         launch,

  // Operation
  input  logic         op_valid,
  input  logic         op_load,
  input  logic         op_end,
  input  logic         op_last,
  input  logic         op_rd_en,
  input  logic [3:0]   op_rotate,
  input  logic [7:0]   op_read_lanes,
  input  logic [7:0]   op_zero_lanes,
  input  logic [7:0]   op_full_lanes,
  input  logic [6:0]   op_chip,
  input  logic         op_first,
  input  logic [1:0]   op_group,
  input  logic [2:0]   chip_mask,

  // Slot-buffer read data
  input  logic [63:0]  rd_even,
  input  logic [63:0]  rd_odd,

  // Queue write
  output logic         word_ready,
  input  logic         word_written,
  output logic [255:0] word,
  output logic         dp_busy
);

  localparam logic [7:0] LLR_MAX = 8'sd127;
  localparam logic [7:0] LLR_MIN = -8'sd127;

  // Stage 2: read data leaving the macros
  logic       s2_valid;
  logic       s2_rd_en;
  logic       s2_load;
  logic       s2_end;
  logic       s2_last;
  logic [3:0] s2_rotate;
  logic [7:0] s2_read;
  logic [7:0] s2_zero;
  logic [7:0] s2_full;
  logic [6:0] s2_chip;
  logic       s2_first;
  logic [1:0] s2_group;
  logic       s2_clk;

  scr_clock_gate u_s2_gate (
    .clk     (clk),
    .en      (op_valid),
    .test_en (scan_en),
    .gclk    (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_load <= op_load;
    s2_end <= op_end;
    s2_last <= op_last;
    s2_rotate <= op_rotate;
    s2_read <= op_read_lanes;
    s2_zero <= op_zero_lanes;
    s2_full <= op_full_lanes;
    s2_chip <= op_chip;
    s2_first <= op_first;
    s2_group <= op_group;
  end

  logic [127:0] raw_q;
  logic         raw_clk;

  scr_clock_gate u_raw_gate (
    .clk     (clk),
    .en      (s2_rd_en),
    .test_en (scan_en),
    .gclk    (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_q <= {rd_odd, rd_even};
  end

  // Stage 3: align and descramble
  logic       s3_valid;
  logic       s3_load;
  logic       s3_end;
  logic       s3_last;
  logic [3:0] s3_rotate;
  logic [7:0] s3_read;
  logic [7:0] s3_zero;
  logic [7:0] s3_full;
  logic [6:0] s3_chip;
  logic       s3_first;
  logic [1:0] s3_group;
  logic       s3_clk;

  scr_clock_gate u_s3_gate (
    .clk     (clk),
    .en      (s2_valid),
    .test_en (scan_en),
    .gclk    (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_load <= s2_load;
    s3_end <= s2_end;
    s3_last <= s2_last;
    s3_rotate <= s2_rotate;
    s3_read <= s2_read;
    s3_zero <= s2_zero;
    s3_full <= s2_full;
    s3_chip <= s2_chip;
    s3_first <= s2_first;
    s3_group <= s2_group;
  end

  // Chip window
  logic [127:0] window_q;
  logic         window_clk;

  scr_clock_gate u_window_gate (
    .clk     (clk),
    .en      (s3_valid && s3_load),
    .test_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_q <= raw_q;
  end

  // Lane i of the pair starting at LLR a sits at physical lane (a + i) mod 16,
  // and chip k at window bit k mod 128, because even words and even chip words
  // share the even macro.
  logic [127:0] raw_swapped;
  logic [63:0]  aligned;
  logic [255:0] window_twice;
  logic [15:0]  window_bytes;
  logic [7:0]   chips;
  logic [7:0]   lane_chip;
  logic [7:0]   lanes [4][8];
  logic [7:0]   prior [8];
  logic         s3_segment;

  assign raw_swapped = s3_rotate[3] ? {raw_q[63:0], raw_q[127:64]} : raw_q;
  assign aligned = raw_swapped[8*s3_rotate[2:0] +: 64];
  assign window_twice = {window_q, window_q};
  assign window_bytes = window_twice[8*s3_chip[6:3] +: 16];
  assign chips = window_bytes[{1'b0, s3_chip[2:0]} +: 8];
  assign s3_segment = !s3_load && !s3_end;

  // The group is read a stage ahead of its update. Two operations on one
  // lane are always at least two apart, because every repetition of a half
  // starts with a window load, so the value read is never stale.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lane_chip[i] = chips[3'(i) & chip_mask];
      prior[i] = s3_first ? '0 : lanes[s3_group][i];
    end
  end

  logic       s4_valid;
  logic       s4_end;
  logic       s4_last;
  logic [7:0] s4_update;
  logic [7:0] s4_zero;
  logic [7:0] s4_full;
  logic [7:0] s4_chip;
  logic [1:0] s4_group;
  logic [7:0] s4_llr [8];
  logic [7:0] s4_prior [8];
  logic       s4_clk;

  scr_clock_gate u_s4_gate (
    .clk     (clk),
    .en      (s3_valid),
    .test_en (scan_en),
    .gclk    (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_end <= s3_end;
    s4_last <= s3_last;
    s4_update <= s3_segment ? s3_read | s3_zero | s3_full : '0;
    s4_zero <= s3_zero;
    s4_full <= s3_full;
    s4_chip <= lane_chip;
    s4_group <= s3_group;
    for (int i = 0; i < 8; i++) begin
      s4_llr[i] <= aligned[8*i +: 8];
      s4_prior[i] <= prior[i];
    end
  end

  // Stage 4: descramble and add into the word register
  // A chip of 1 negates the LLR as its complement plus a carry into the add.
  logic [7:0] next [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [8:0] sum;
      sum = {s4_prior[i][7], s4_prior[i]} + {s4_llr[i][7] ^ s4_chip[i], s4_llr[i] ^ {8{s4_chip[i]}}}
            + {8'd0, s4_chip[i]};
      if ($signed(sum) > $signed(9'(LLR_MAX))) begin
        next[i] = LLR_MAX;
      end else if ($signed(sum) < $signed({1'b1, LLR_MIN})) begin
        next[i] = LLR_MIN;
      end else begin
        next[i] = sum[7:0];
      end
      if (s4_zero[i]) begin
        next[i] = '0;
      end
      if (s4_full[i]) begin
        next[i] = LLR_MAX;
      end
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_group
    for (genvar i = 0; i < 8; i++) begin : g_lane
      logic       lane_clk;
      logic [7:0] lane_q;

      scr_clock_gate u_lane_gate (
        .clk     (clk),
        .en      (s4_valid && s4_group == 2'(g) && s4_update[i]),
        .test_en (scan_en),
        .gclk    (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane_q <= next[i];
      end

      assign lanes[g][i] = lane_q;
      assign word[16*(8*(g%2)+i) + 8*(g/2) +: 8] = lane_q;
    end
  end

  // Word end and candidate end
  logic pending_q;
  logic last_q;
  logic busy_q;

  assign word_ready = (s4_valid && s4_end) || pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_rd_en <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      pending_q <= 1'b0;
      last_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      s2_valid <= op_valid;
      s2_rd_en <= op_rd_en;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      pending_q <= word_ready && !word_written;
      if (s4_valid && s4_end) begin
        last_q <= s4_last;
      end
      if (launch) begin
        busy_q <= 1'b1;
      end else if (word_written && (pending_q ? last_q : s4_last)) begin
        busy_q <= 1'b0;
      end
    end
  end

  assign dp_busy = busy_q;

endmodule
