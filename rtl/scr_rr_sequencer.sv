// Gather sequencer, the slot-buffer reads that build one candidate
//
// Queue words are built in order. For each half of a word we walk its d lanes
// in segments of min(N/32, 8) lanes, which come from one contiguous run of y,
// find the E positions that feed that run (once, or once per repetition), and
// turn each into one or two word-pair reads of the slot buffer, two when the
// run crosses a CCE. Each half and repetition first loads the 128 chips that
// cover it. A word ends with a marker, and the next word waits until the
// marker's word has been written to the queue.
module scr_rr_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [2:0]   cand_agg,
  input  logic [4:0]   cand_cce,
  input  logic [3:0]   cand_logn,
  input  logic [7:0]   cand_k,
  input  logic [5:0]   cfg_num_cce,
  input  logic [159:0] cfg_cce_map,
  input  logic         word_written,

  // Operation to the slot buffers and gather
  output logic         op_valid,
  output logic         op_load,
  output logic         op_end,
  output logic         op_last,
  output logic         op_rd_en,
  output logic [7:0]   op_addr_even,
  output logic [7:0]   op_addr_odd,
  output logic [3:0]   op_rotate,
  output logic [7:0]   op_read_lanes,
  output logic [7:0]   op_zero_lanes,
  output logic [7:0]   op_full_lanes,
  output logic [6:0]   op_chip,
  output logic         op_first,
  output logic [1:0]   op_group,
  output logic [2:0]   chip_mask
);

  // d block q of the deinterleaver comes from y block SOURCE[q]
  localparam logic [4:0] SOURCE [32] = '{
    5'd0, 5'd1, 5'd2, 5'd4, 5'd3, 5'd5, 5'd6, 5'd7,
    5'd8, 5'd10, 5'd12, 5'd14, 5'd16, 5'd18, 5'd20, 5'd22,
    5'd9, 5'd11, 5'd13, 5'd15, 5'd17, 5'd19, 5'd21, 5'd23,
    5'd24, 5'd25, 5'd26, 5'd28, 5'd27, 5'd29, 5'd30, 5'd31
  };
  localparam logic [8:0] STORE_WORD = 9'd432;
  localparam logic [7:0] CCE_LLRS = 8'd108;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    SEG,
    WEND
  } phase_t;

  function automatic logic [7:0] span(input logic [3:0] low, input logic [3:0] high);
    logic [7:0] below_high;
    logic [7:0] below_low;
    below_high = 8'((9'd1 << high) - 9'd1);
    below_low = 8'((9'd1 << low) - 9'd1);
    span = below_high & ~below_low;
  endfunction

  phase_t phase_q;
  logic   word_busy_q;
  logic   piece_q;
  logic   take;
  logic   hold;
  logic   advance;

  // Candidate sizes and selection mode, latched at the start
  logic [4:0]  cce_q;
  logic [5:0]  num_cce_q;
  logic [159:0] cce_map_q;
  logic [2:0]  shift_q;
  logic [1:0]  lane_shift_q;
  logic        repeat_q;
  logic        puncture_q;
  logic [10:0] e_len_q;
  logic [9:0]  n_len_q;
  logic [8:0]  n_minus_e_q;
  logic [3:0]  last_word_q;
  logic [3:0]  last_lane_q;
  logic [2:0]  shift;
  logic [10:0] e_len;
  logic [9:0]  n_len;
  logic        cand_clk;

  assign shift = 3'(cand_logn - 4'd5);
  assign e_len = 11'd108 << cand_agg;
  assign n_len = 10'd1 << cand_logn;

  scr_clock_gate u_cand_gate (
    .clk     (clk),
    .en      (start),
    .test_en (scan_en),
    .gclk    (cand_clk)
  );

  // The map and NUM_CCE are copied so that a register reset during the
  // gather leaves the candidate's reads as they started.
  always_ff @(posedge cand_clk) begin
    cce_q <= cand_cce;
    num_cce_q <= cfg_num_cce;
    cce_map_q <= cfg_cce_map;
    shift_q <= shift;
    lane_shift_q <= shift > 3'd3 ? 2'd3 : shift[1:0];
    repeat_q <= e_len >= {1'b0, n_len};
    puncture_q <= e_len < {1'b0, n_len} && {2'd0, cand_k, 4'd0} <= ({3'd0, e_len} << 3) - {3'd0, e_len};
    e_len_q <= e_len;
    n_len_q <= n_len;
    n_minus_e_q <= 9'(n_len - e_len[9:0]);
    last_word_q <= 4'((5'd1 << shift) - 5'd1);
    last_lane_q <= shift > 3'd3 ? 4'd8 : 4'(5'd16 - (5'd1 << shift));
  end

  logic [3:0] lane_step;

  assign lane_step = 4'd1 << lane_shift_q;
  assign chip_mask = 3'(lane_step - 4'd1);

  // Walk: word, half, repetition, lane segment
  logic [3:0]  word_q;
  logic        half_q;
  logic [10:0] rep_q;
  logic [3:0]  lane_q;
  logic        more_q;
  logic        walk_valid;
  logic        lane_last;
  logic        walk_clk;

  assign walk_valid = phase_q == LOAD || phase_q == SEG || phase_q == WEND;
  assign lane_last = lane_q == last_lane_q;

  // Segment position in y and E
  logic [7:0]  pos;
  logic [3:0]  pos_shift;
  logic [4:0]  block;
  logic [3:0]  low;
  logic [8:0]  m0;
  logic [11:0] offset;
  logic [11:0] k0;

  assign pos = {word_q, lane_q};
  assign pos_shift = 4'(pos >> shift_q);
  assign block = SOURCE[{half_q, pos_shift}];
  assign low = lane_q & 4'((5'd1 << shift_q) - 5'd1);
  assign m0 = (9'(block) << shift_q) | 9'(low);

  always_comb begin
    offset = '0;
    if (repeat_q) begin
      offset = {1'b0, rep_q};
    end else if (puncture_q) begin
      offset = -{3'd0, n_minus_e_q};
    end
  end

  assign k0 = {3'd0, m0} + offset;

  scr_clock_gate u_walk_gate (
    .clk     (clk),
    .en      (start || (advance && (phase_q == SEG || phase_q == WEND))),
    .test_en (scan_en),
    .gclk    (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (start) begin
      word_q <= '0;
      half_q <= 1'b0;
      rep_q <= '0;
      lane_q <= '0;
    end else if (phase_q == SEG) begin
      if (!lane_last) begin
        lane_q <= lane_q + lane_step;
      end else begin
        lane_q <= '0;
        if (more_q) begin
          rep_q <= rep_q + {1'b0, n_len_q};
        end else begin
          half_q <= 1'b1;
          rep_q <= '0;
        end
      end
    end else begin
      word_q <= word_q + 4'd1;
      half_q <= 1'b0;
      rep_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= IDLE;
    end else begin
      case (phase_q)
        IDLE: begin
          if (start) begin
            phase_q <= LOAD;
          end
        end
        LOAD: begin
          if (advance) begin
            phase_q <= SEG;
          end
        end
        SEG: begin
          if (advance && lane_last) begin
            phase_q <= more_q || !half_q ? LOAD : WEND;
          end
        end
        default: begin
          if (advance) begin
            phase_q <= word_q == last_word_q ? IDLE : LOAD;
          end
        end
      endcase
    end
  end

  // Stage B: E position
  logic        b_valid;
  logic        b_load;
  logic        b_end;
  logic [11:0] b_k0;
  logic [3:0]  b_lane;
  logic        b_half;
  logic        b_first;
  logic        b_last;
  logic        b_clk;

  scr_clock_gate u_b_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_load <= phase_q == LOAD;
    b_end <= phase_q == WEND;
    b_k0 <= k0;
    b_lane <= lane_q;
    b_half <= half_q;
    b_first <= rep_q == '0;
    b_last <= word_q == last_word_q;
  end

  // Another repetition of this half follows if the load's first E position
  // plus N is still inside E. The walk needs it two segments later.
  always_ff @(posedge clk) begin
    if (b_valid && b_load) begin
      more_q <= repeat_q && {1'b0, b_k0} + {3'd0, n_len_q} < {2'd0, e_len_q};
    end
  end

  // Stage C: lanes read and filled, CCE of the first lane read
  logic        b_neg;
  logic [11:0] b_minus;
  logic [12:0] b_room;
  logic [10:0] b_read_k;
  logic [3:0]  b_ra;
  logic [3:0]  b_rb;
  logic [8:0]  b_quarter;
  logic [3:0]  b_cce;
  logic        b_skip;

  assign b_neg = b_k0[11];
  assign b_minus = -b_k0;
  assign b_room = {2'd0, e_len_q} - {b_k0[11], b_k0};
  assign b_read_k = b_neg ? '0 : b_k0[10:0];
  assign b_ra = !b_neg ? 4'd0 : (b_minus >= 12'(lane_step) ? lane_step : b_minus[3:0]);
  assign b_rb = b_room[12] || b_room == '0 ? 4'd0 : (b_room >= 13'(lane_step) ? lane_step : b_room[3:0]);
  // 38 / 1024 divides by 27 exactly for every quarter position up to 431
  assign b_quarter = b_read_k[10:2];
  assign b_cce = 4'((({6'd0, b_quarter} << 5) + ({6'd0, b_quarter} << 2)
                     + ({6'd0, b_quarter} << 1)) >> 10);
  assign b_skip = repeat_q && !b_load && !b_end && b_rb == '0;

  logic        c_valid;
  logic        c_load;
  logic        c_end;
  logic [10:0] c_read_k;
  logic [6:0]  c_chip;
  logic [3:0]  c_cce;
  logic [3:0]  c_ra;
  logic [3:0]  c_rb;
  logic [3:0]  c_lane;
  logic        c_half;
  logic        c_first;
  logic        c_last;
  logic        c_clk;

  scr_clock_gate u_c_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_load <= b_load;
    c_end <= b_end;
    c_read_k <= b_read_k;
    c_chip <= b_k0[6:0];
    c_cce <= b_cce;
    c_ra <= b_ra;
    c_rb <= b_rb;
    c_lane <= b_lane;
    c_half <= b_half;
    c_first <= b_first;
    c_last <= b_last;
  end

  // Stage D: offset in the CCE and the crossing into the next
  logic [10:0] c_base;
  logic [6:0]  c_offset;
  logic [3:0]  c_len;
  logic        c_split;

  assign c_base = ({7'd0, c_cce} << 6) + ({7'd0, c_cce} << 5) + ({7'd0, c_cce} << 3)
                  + ({7'd0, c_cce} << 2);
  assign c_offset = 7'(c_read_k - c_base);
  assign c_len = c_rb - c_ra;
  assign c_split = !c_load && !c_end && c_len != '0 && {1'b0, c_offset} + {4'd0, c_len} > CCE_LLRS;

  logic        d_valid;
  logic        d_load;
  logic        d_end;
  logic [6:0]  d_offset;
  logic [3:0]  d_len;
  logic        d_split;
  logic [3:0]  d_ra;
  logic [3:0]  d_rb;
  logic [3:0]  d_cce;
  logic [4:0]  d_store;
  logic [6:0]  d_chip;
  logic [3:0]  d_lane;
  logic        d_half;
  logic        d_first;
  logic        d_last;
  logic        d_clk;

  scr_clock_gate u_d_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_load <= c_load;
    d_end <= c_end;
    d_offset <= c_offset;
    d_len <= c_len;
    d_split <= c_split;
    d_ra <= c_ra;
    d_rb <= c_rb;
    d_cce <= c_cce;
    d_store <= c_read_k[10:6];
    d_chip <= c_chip;
    d_lane <= c_lane;
    d_half <= c_half;
    d_first <= c_first;
    d_last <= c_last;
  end

  // Stage E: one read per CCE piece
  logic [3:0]  d_seg_lane;
  logic [3:0]  d_start;
  logic [3:0]  d_len1;
  logic [3:0]  d_piece_start;
  logic [3:0]  d_piece_len;
  logic [4:0]  d_cce_index;
  logic [4:0]  d_phys;

  assign d_seg_lane = {1'b0, d_lane[2:0]};
  assign d_start = d_seg_lane + d_ra;
  assign d_len1 = d_split ? 4'(CCE_LLRS - {1'b0, d_offset}) : d_len;
  assign d_piece_start = piece_q ? d_start + d_len1 : d_start;
  assign d_piece_len = piece_q ? d_len - d_len1 : d_len1;
  assign d_cce_index = cce_q + {1'b0, d_cce} + {4'd0, piece_q};
  assign d_phys = cce_map_q[5*d_cce_index +: 5];

  logic        e_valid;
  logic        e_load;
  logic        e_end;
  logic [4:0]  e_phys;
  logic        e_beyond;
  logic        e_edge;
  logic [6:0]  e_offset;
  logic [3:0]  e_start;
  logic [7:0]  e_read;
  logic [7:0]  e_zero;
  logic [7:0]  e_full;
  logic [4:0]  e_store;
  logic [6:0]  e_chip;
  logic        e_first;
  logic [1:0]  e_group;
  logic        e_last;
  logic        e_clk;

  scr_clock_gate u_e_gate (
    .clk     (clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (e_clk)
  );

  always_ff @(posedge e_clk) begin
    e_load <= d_load;
    e_end <= d_end;
    e_phys <= d_phys;
    e_beyond <= {1'b0, d_phys} > num_cce_q;
    e_edge <= {1'b0, d_phys} == num_cce_q;
    e_offset <= piece_q ? '0 : d_offset;
    e_start <= d_piece_start;
    e_read <= span(d_piece_start, d_piece_start + d_piece_len);
    e_zero <= piece_q ? '0 : span(d_seg_lane, d_start);
    e_full <= piece_q ? '0 : span(d_seg_lane + d_rb, d_seg_lane + lane_step);
    e_store <= d_store;
    e_chip <= d_chip;
    e_first <= d_first;
    e_group <= {d_half, d_lane[3]};
    e_last <= d_last;
  end

  // Operation register: slot-buffer address
  logic [11:0] e_addr;
  logic [8:0]  e_word;
  logic [3:0]  e_edge_lane;
  logic [7:0]  e_void;
  logic [7:0]  e_read_kept;
  logic [7:0]  e_zero_all;

  assign e_addr = ({7'd0, e_phys} << 6) + ({7'd0, e_phys} << 5) + ({7'd0, e_phys} << 3)
                  + ({7'd0, e_phys} << 2) + {5'd0, e_offset} - {8'd0, e_start};
  assign e_word = e_load ? STORE_WORD + {4'd0, e_store} : e_addr[11:3];

  // LLRs past the last beat of the CORESET count as 0, as if the buffer had
  // been cleared. Only a CCE map entry at or above NUM_CCE reaches them, and
  // an odd NUM_CCE leaves the first 4 LLRs of CCE NUM_CCE in the last beat.
  assign e_edge_lane = e_offset >= 7'd4 ? e_start : e_start + 4'd4 - e_offset[3:0];

  always_comb begin
    e_void = '0;
    if (e_beyond) begin
      e_void = e_read;
    end else if (e_edge) begin
      e_void = num_cce_q[0] ? e_read & span(e_edge_lane, 4'd8) : e_read;
    end
  end

  assign e_read_kept = e_read & ~e_void;
  assign e_zero_all = e_first ? e_zero | e_void : e_zero;

  logic s1_clk;

  scr_clock_gate u_s1_gate (
    .clk     (clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    op_load <= e_load;
    op_end <= e_end;
    op_last <= e_last;
    op_addr_even <= e_word[8:1] + {7'd0, e_word[0]};
    op_addr_odd <= e_word[8:1];
    op_rotate <= e_addr[3:0];
    op_read_lanes <= e_read_kept;
    op_zero_lanes <= e_zero_all;
    op_full_lanes <= e_full;
    op_chip <= e_chip;
    op_first <= e_first;
    op_group <= e_group;
  end

  // Flow
  // The marker holds the stages until the queue has its word, because the
  // word register is the accumulator of the next word.
  assign take = !word_busy_q;
  assign hold = d_valid && d_split && !piece_q;
  assign advance = take && !hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      e_valid <= 1'b0;
      op_valid <= 1'b0;
      op_rd_en <= 1'b0;
      piece_q <= 1'b0;
      word_busy_q <= 1'b0;
    end else begin
      if (advance) begin
        b_valid <= walk_valid;
        c_valid <= b_valid && !b_skip;
        d_valid <= c_valid;
      end
      if (take) begin
        e_valid <= d_valid;
        piece_q <= hold;
      end
      op_valid <= take && e_valid;
      op_rd_en <= take && e_valid && (e_load || (!e_end && e_read_kept != '0));
      if (take && e_valid && e_end) begin
        word_busy_q <= 1'b1;
      end else if (word_written) begin
        word_busy_q <= 1'b0;
      end
    end
  end

endmodule
