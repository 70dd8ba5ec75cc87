// Successive-cancellation list decoder with 8 paths, one candidate at a time.
// A sequencer walks the code tree and issues beats. Beats on flop stages take
// one cycle, and beats that read the path memories or the candidate queue pass
// a three-cycle pipeline. Stages 8 to 6 live in each path's memory and stages
// 5 to 1 in flops, both read through per-path pointers, while partial sums,
// metrics and pointers are copied from the parent at each survivor selection.
module scr_scl_decoder #(
  parameter int PE_PER_PATH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cq_valid,
  input  logic [3:0]   cq_logn,
  input  logic [7:0]   cq_k,
  input  logic [4:0]   cq_mask,
  input  logic [3:0]   cq_cand,
  input  logic [7:0]   cq_slot,
  input  logic [15:0]  cq_crc_rnti,
  input  logic         cq_last,
  output logic         cq_rd_en,
  output logic [3:0]   cq_rd_addr,
  input  logic [255:0] cq_rd_data,
  output logic         cq_pop,
  input  logic         mk_req,
  input  logic         mk_we,
  input  logic [8:0]   mk_addr,
  input  logic [31:0]  mk_wdata,
  output logic         mk_ack,
  output logic [31:0]  mk_rdata,
  output logic         tb_we,
  output logic         tb_bank,
  output logic [7:0]   tb_addr,
  output logic [31:0]  tb_wdata,
  input  logic [1:0]   tb_bank_busy,
  output logic         dec_done,
  output logic         dec_bank,
  output logic [127:0] dec_metric,
  output logic [7:0]   dec_k,
  output logic [3:0]   dec_cand,
  output logic [7:0]   dec_slot,
  output logic [15:0]  dec_crc_rnti,
  output logic         dec_last,
  output logic         dec_busy
);

  localparam int P = PE_PER_PATH;
  localparam int NC4 = (16 + P - 1) / P;
  localparam int NC3 = (8 + P - 1) / P;

  // Path memory map: stages 8, 7 and 6 in pair order, stage 7 partial sums
  localparam logic [6:0] ADDR_L8 = 7'd0;
  localparam logic [6:0] ADDR_L7 = 7'd32;
  localparam logic [6:0] ADDR_PS7 = 7'd48;
  localparam logic [6:0] ADDR_L6 = 7'd56;

  localparam logic [1:0] SRC_CHANNEL = 2'd1;

  // Beat fields used by the processing elements, then by the read side
  typedef struct packed {
    logic       on;
    logic       g;
    logic       raw;
    logic [1:0] src;
    logic       wr_lam;
    logic       wr_lo;
    logic       wr_hi;
    logic       mwr;
    logic [6:0] waddr;
  } control_t;

  typedef struct packed {
    control_t   control;
    logic [3:0] stage;
    logic [5:0] chunk;
  } pe_t;

  typedef struct packed {
    pe_t        pe;
    logic       mrd;
    logic       cqrd;
    logic [3:0] cqaddr;
    logic [7:0] base;
    logic       quad;
    logic       cqlast;
    logic       cp_load;
    logic       cp_leaf;
    logic [2:0] cp_field;
  } data_t;

  typedef struct packed {
    data_t      data;
    logic [6:0] raddr;
  } beat_t;

  typedef enum logic [2:0] {
    PH_IDLE,
    PH_OP,
    PH_DRAIN,
    PH_LEAF,
    PH_LEAF_WAIT,
    PH_PSUM,
    PH_FINISH
  } phase_e;

  function automatic logic [5:0] chunks(input logic [3:0] stage_in);
    case (stage_in)
      4'd4: chunks = 6'(NC4);
      4'd3: chunks = 6'(NC3);
      default: chunks = 6'd1;
    endcase
  endfunction

  function automatic logic [3:0] lowest_one(input logic [8:0] value);
    lowest_one = 4'd9;
    for (int i = 8; i >= 0; i--) begin
      if (value[i]) begin
        lowest_one = 4'(i);
      end
    end
  endfunction

  function automatic logic [7:0] to_sign_mag(input logic [7:0] value);
    logic [6:0] negated;
    negated = 7'd0 - value[6:0];
    to_sign_mag = value[7] ? {1'b1, negated} : value;
  endfunction

  // Sequencer

  phase_e     phase;
  phase_e     resume;
  logic [3:0] logn;
  logic [7:0] kinfo;
  logic [4:0] mask_index;
  logic [3:0] cand;
  logic [15:0] crc_rnti;
  logic [7:0] slot;
  logic       last;
  logic       bank;
  logic [8:0] leaf;
  logic [3:0] stage;
  logic       op_g;
  logic [5:0] beat;
  logic [1:0] count;
  logic       from_leaf;
  logic [7:0] info_count;
  logic [1:0] mask_pair;
  logic       start;

  logic         mask_load;
  logic [5:0]   mask_word;
  logic [255:0] mask_bits;
  logic         mask_ready;

  logic op_channel;
  logic op_mac7;
  logic op_mac6;
  logic op_mac5;
  logic op_flop;
  logic last_leaf;
  logic leaf_frozen;
  logic leaf_go;

  assign op_channel = stage == logn - 4'd1;
  assign op_mac7 = !op_channel && stage == 4'd7;
  assign op_mac6 = !op_channel && stage == 4'd6;
  assign op_mac5 = !op_channel && stage == 4'd5;
  assign op_flop = !op_channel && !op_mac7 && !op_mac6 && !op_mac5;
  assign last_leaf = leaf == 9'((10'd1 << logn) - 10'd1);
  assign leaf_frozen = mask_pair[leaf[0]];
  assign leaf_go = phase == PH_LEAF && mask_ready;
  assign start = phase == PH_IDLE && cq_valid && !tb_bank_busy[bank];

  // Beat of this cycle
  beat_t      beat_now;
  logic       beat_flop;
  logic       beat_long;
  logic       op_end;
  logic [5:0] quad;
  logic [5:0] half;
  logic [6:0] channel_addr;
  logic [7:0] chunk_base;
  logic       first_beat;

  assign first_beat = phase == PH_OP && beat == 6'd0;

  always_comb begin
    beat_now = '0;
    beat_flop = 1'b0;
    beat_long = 1'b0;
    op_end = 1'b0;
    quad = '0;
    half = '0;
    channel_addr = '0;
    chunk_base = 8'(beat) * 8'(P);
    if (phase == PH_OP) begin
      beat_now.data.pe.control.g = op_g;
      beat_now.data.pe.stage = stage;
      beat_now.data.cp_load = first_beat;
      beat_now.data.cp_leaf = from_leaf;
      beat_now.data.cp_field = 3'(stage - 4'd1);
      if (op_flop) begin
        // Flop stage, P outputs
        beat_flop = 1'b1;
        beat_now.data.pe.control.on = 1'b1;
        beat_now.data.pe.chunk = beat;
        beat_now.data.pe.control.wr_lam = 1'b1;
        op_end = beat == chunks(stage) - 6'd1;
      end else if (op_mac7) begin
        // Stage 7 from stage 8, quads v and v + 16 form one word
        beat_long = 1'b1;
        quad = beat[0] ? {1'b0, beat[5:1]} + 6'd16 : {1'b0, beat[5:1]};
        beat_now.data.pe.control.on = 1'b1;
        beat_now.data.pe.chunk = quad;
        beat_now.data.pe.control.raw = 1'b1;
        beat_now.data.mrd = 1'b1;
        beat_now.raddr = ADDR_L8 + {1'b0, quad};
        beat_now.data.pe.control.wr_lo = !beat[0];
        beat_now.data.pe.control.wr_hi = beat[0];
        beat_now.data.pe.control.mwr = beat[0];
        beat_now.data.pe.control.waddr = ADDR_L7 + {2'b00, beat[5:1]};
        op_end = beat == 6'd31;
      end else if (op_mac6) begin
        // Stage 6 from stage 7, quads v and v + 8 form one word
        beat_long = 1'b1;
        quad = beat[0] ? {2'b00, beat[4:1]} + 6'd8 : {2'b00, beat[4:1]};
        beat_now.data.pe.control.on = 1'b1;
        beat_now.data.pe.chunk = quad;
        beat_now.data.pe.control.raw = 1'b1;
        beat_now.data.mrd = 1'b1;
        beat_now.raddr = ADDR_L7 + {1'b0, quad};
        beat_now.data.pe.control.wr_lo = !beat[0];
        beat_now.data.pe.control.wr_hi = beat[0];
        beat_now.data.pe.control.mwr = beat[0];
        beat_now.data.pe.control.waddr = ADDR_L6 + {2'b00, beat[5:1]};
        op_end = beat == 6'd15;
      end else if (op_mac5) begin
        // Stage 5 from stage 6, one quad a beat
        beat_long = 1'b1;
        beat_now.data.pe.control.on = 1'b1;
        beat_now.data.pe.chunk = beat;
        beat_now.data.pe.control.raw = 1'b1;
        beat_now.data.mrd = 1'b1;
        beat_now.raddr = ADDR_L6 + {1'b0, beat};
        beat_now.data.pe.control.wr_lam = 1'b1;
        op_end = beat == 6'd7;
      end else if (logn >= 4'd7) begin
        // Channel into the path memory, quads v and v + N / 16 form one word
        beat_long = 1'b1;
        case (logn)
          4'd9: begin
            half = 6'd32;
            channel_addr = ADDR_L8;
          end
          4'd8: begin
            half = 6'd16;
            channel_addr = ADDR_L7;
          end
          default: begin
            half = 6'd8;
            channel_addr = ADDR_L6;
          end
        endcase
        quad = {1'b0, beat[5:1]} + (beat[0] ? half : 6'd0);
        beat_now.data.pe.control.on = 1'b1;
        beat_now.data.pe.chunk = quad;
        beat_now.data.pe.control.src = SRC_CHANNEL;
        beat_now.data.cqrd = 1'b1;
        beat_now.data.cqaddr = quad[5:2];
        beat_now.data.base = {quad, 2'b00};
        beat_now.data.quad = 1'b1;
        beat_now.data.pe.control.wr_lo = !beat[0];
        beat_now.data.pe.control.wr_hi = beat[0];
        beat_now.data.pe.control.mwr = beat[0];
        beat_now.data.pe.control.waddr = channel_addr + {2'b00, beat[5:1]};
        // Stage 8 partial sums need the stored stage 7 sums, a word per 16 quads
        beat_now.data.pe.control.raw = logn == 4'd9 && op_g;
        beat_now.data.mrd = logn == 4'd9 && op_g && beat[4:0] == 5'd0;
        beat_now.raddr = ADDR_PS7 + {6'd0, beat[5]};
        op_end = beat == 6'({half, 1'b0} - 7'd1);
        beat_now.data.cqlast = op_end && op_g;
      end else if (logn == 4'd6) begin
        // Channel into stage 5 flops, one quad a beat
        beat_long = 1'b1;
        beat_now.data.pe.control.on = 1'b1;
        beat_now.data.pe.chunk = beat;
        beat_now.data.pe.control.src = SRC_CHANNEL;
        beat_now.data.cqrd = 1'b1;
        beat_now.data.cqaddr = beat[5:2];
        beat_now.data.base = {beat, 2'b00};
        beat_now.data.quad = 1'b1;
        beat_now.data.pe.control.wr_lam = 1'b1;
        op_end = beat == 6'd7;
        beat_now.data.cqlast = op_end && op_g;
      end else begin
        // Channel into stage 4 flops, all from queue word 0
        beat_long = 1'b1;
        beat_now.data.pe.control.on = 1'b1;
        beat_now.data.pe.chunk = beat;
        beat_now.data.pe.control.src = SRC_CHANNEL;
        beat_now.data.cqrd = 1'b1;
        beat_now.data.base = chunk_base;
        beat_now.data.pe.control.wr_lam = 1'b1;
        op_end = beat == chunks(stage) - 6'd1;
        beat_now.data.cqlast = op_end && op_g;
      end
    end
  end

  // Phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PH_IDLE;
      resume <= PH_IDLE;
      bank <= 1'b0;
      count <= '0;
      beat <= '0;
      from_leaf <= 1'b0;
      op_g <= 1'b0;
    end else begin
      case (phase)
        PH_IDLE: begin
          if (start) begin
            stage <= cq_logn - 4'd1;
            leaf <= '0;
            op_g <= 1'b0;
            beat <= '0;
            from_leaf <= 1'b0;
            phase <= PH_OP;
          end
        end
        PH_OP: begin
          from_leaf <= 1'b0;
          if (op_end) begin
            beat <= '0;
            op_g <= 1'b0;
            if (stage == 4'd1) begin
              phase <= PH_LEAF;
            end else begin
              stage <= stage - 4'd1;
              if (beat_long && stage <= 4'd5) begin
                // Flop stages read the last long results only after they land
                phase <= PH_DRAIN;
                count <= 2'd1;
              end
            end
          end else begin
            beat <= beat + 6'd1;
          end
        end
        PH_DRAIN: begin
          if (count == 2'd0) begin
            phase <= PH_OP;
          end else begin
            count <= count - 2'd1;
          end
        end
        PH_LEAF: begin
          if (mask_ready) begin
            phase_e next;
            leaf <= leaf + 9'd1;
            if (!leaf[0]) begin
              next = PH_LEAF;
            end else if (last_leaf) begin
              next = PH_FINISH;
              count <= 2'd2;
            end else begin
              stage <= lowest_one(leaf + 9'd1);
              op_g <= 1'b1;
              from_leaf <= 1'b1;
              next = (logn == 4'd9 && leaf == 9'd127) ? PH_PSUM : PH_OP;
            end
            if (leaf_frozen) begin
              phase <= next;
            end else begin
              phase <= PH_LEAF_WAIT;
              resume <= next;
            end
          end
        end
        PH_LEAF_WAIT: begin
          phase <= resume;
        end
        PH_PSUM: begin
          beat <= beat + 6'd1;
          if (beat[1]) begin
            beat <= '0;
            phase <= PH_OP;
          end
        end
        default: begin
          if (count == 2'd0) begin
            bank <= !bank;
            phase <= PH_IDLE;
          end else begin
            count <= count - 2'd1;
          end
        end
      endcase
    end
  end

  // Candidate fields
  always_ff @(posedge clk) begin
    if (start) begin
      logn <= cq_logn;
      kinfo <= cq_k;
      mask_index <= cq_mask;
      cand <= cq_cand;
      slot <= cq_slot;
      crc_rnti <= cq_crc_rnti;
      last <= cq_last;
    end
  end

  // Mask memory
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_load <= 1'b0;
    end else begin
      mask_load <= start || (leaf_go && logn == 4'd9 && leaf == 9'd255);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      mask_word <= {cq_mask, 1'b0};
    end else if (leaf_go && logn == 4'd9 && leaf == 9'd255) begin
      mask_word <= {mask_index, 1'b1};
    end
    mask_pair <= mask_bits[{leaf[7:1], 1'b0} +: 2];
  end

  scr_scl_mask u_mask (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .load      (mask_load),
    .load_word (mask_word),
    .mask      (mask_bits),
    .ready     (mask_ready),
    .mk_req    (mk_req),
    .mk_we     (mk_we),
    .mk_addr   (mk_addr),
    .mk_wdata  (mk_wdata),
    .mk_ack    (mk_ack),
    .mk_rdata  (mk_rdata)
  );

  // Beat pipeline and leaf control

  beat_t      read_beat;
  data_t      data_beat;
  control_t   pe;
  pe_t        pe_next;
  logic       leaf_on;
  logic       leaf_info;
  logic       leaf_left;
  logic [3:0] leaf_t;
  logic       select_on;
  logic [3:0] select_t;
  logic [3:0] t_now;
  logic       frozen_on;
  logic       psum_on;
  logic       psum_word;
  logic       mem_wen;
  logic [6:0] mem_waddr;

  // Leaves have their own g units, so the processing elements idle then
  assign pe_next = beat_flop ? beat_now.data.pe : data_beat.pe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_beat <= '0;
      data_beat <= '0;
      pe <= '0;
      leaf_on <= 1'b0;
      select_on <= 1'b0;
      psum_on <= 1'b0;
      mem_wen <= 1'b0;
      cq_pop <= 1'b0;
    end else begin
      read_beat <= beat_long ? beat_now : '0;
      data_beat <= read_beat.data;
      pe <= pe_next.control;
      leaf_on <= leaf_go;
      select_on <= leaf_on && leaf_info;
      psum_on <= phase == PH_PSUM && beat[1:0] != 2'd0;
      mem_wen <= (pe.on && pe.mwr) || psum_on;
      cq_pop <= data_beat.cqlast;
    end
  end

  always_ff @(posedge clk) begin
    if (leaf_go) begin
      leaf_info <= !leaf_frozen;
      leaf_left <= !leaf[0];
      leaf_t <= leaf[0] ? lowest_one(leaf + 9'd1) : 4'd0;
    end
    select_t <= leaf_t;
    psum_word <= beat[1];
    mem_waddr <= psum_on ? ADDR_PS7 + {6'd0, psum_word} : pe.waddr;
  end

  assign frozen_on = leaf_on && !leaf_info;
  assign t_now = select_on ? select_t : leaf_t;
  assign cq_rd_en = read_beat.data.cqrd;
  assign cq_rd_addr = read_beat.data.cqaddr;

  // Stage and chunk decodes of the next beat in the processing elements. The
  // clock gates take one registered copy, and every lane of every path takes
  // its own copy further down, because one copy cannot drive all read ports
  // and lanes within the cycle.
  logic [7:0]     dec5_next;
  logic [NC4-1:0] dec4_next;
  logic [NC3-1:0] dec3_next;
  logic           dec2_next;
  logic           dec1_next;
  logic [7:0]     dec5;
  logic [NC4-1:0] dec4;
  logic [NC3-1:0] dec3;
  logic           dec2;
  logic           dec1;
  logic [15:0]    dec_low;
  logic           stored_sums;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      dec5_next[w] = pe_next.stage == 4'd5 && pe_next.chunk == 6'(w);
    end
    for (int c = 0; c < NC4; c++) begin
      dec4_next[c] = pe_next.stage == 4'd4 && pe_next.chunk == 6'(c);
    end
    for (int c = 0; c < NC3; c++) begin
      dec3_next[c] = pe_next.stage == 4'd3 && pe_next.chunk == 6'(c);
    end
    dec2_next = pe_next.stage == 4'd2;
    dec1_next = pe_next.stage == 4'd1;
  end

  // Selects of the stage 2 to 6 partial sums for the beat in the read stage.
  // A stage 7 or 8 beat takes the stage 7 sum of quad e, which is the XOR of
  // stage s sums wherever bit s - 2 of e is clear, so those beats share the
  // stage 5 and 6 selects and add selects for stages 2 to 4.
  logic        read_s7;
  logic [15:0] pick6;
  logic [7:0]  pick5;
  logic [3:0]  pick4;
  logic [1:0]  pick3;
  logic        pick2;

  always_comb begin
    read_s7 = read_beat.data.pe.stage >= 4'd7;
    for (int e = 0; e < 16; e++) begin
      pick6[e] = (read_beat.data.pe.stage == 4'd6 && read_beat.data.pe.chunk == 6'(e)) ||
                 (read_s7 && read_beat.data.pe.chunk[4:0] == 5'(e));
    end
    for (int w = 0; w < 8; w++) begin
      pick5[w] = (read_beat.data.pe.stage == 4'd5 && read_beat.data.pe.chunk == 6'(w)) ||
                 (read_s7 && read_beat.data.pe.chunk[3:0] == 4'(w));
    end
    for (int v = 0; v < 4; v++) begin
      pick4[v] = read_s7 && read_beat.data.pe.chunk[2:0] == 3'(v);
    end
    for (int v = 0; v < 2; v++) begin
      pick3[v] = read_s7 && read_beat.data.pe.chunk[1:0] == 2'(v);
    end
    pick2 = read_s7 && !read_beat.data.pe.chunk[0];
  end

  always_ff @(posedge clk) begin
    dec5 <= dec5_next;
    dec4 <= dec4_next;
    dec3 <= dec3_next;
    dec2 <= dec2_next;
    dec1 <= dec1_next;
    for (int e = 0; e < 16; e++) begin
      dec_low[e] <= pe_next.chunk[3:0] == 4'(e);
    end
    stored_sums <= pe_next.stage == 4'd8 && !pe_next.chunk[5];
  end

  // Channel lanes, shared by all paths

  logic [15:0] channel [P];

  for (genvar k = 0; k < P; k++) begin : g_channel
    logic [7:0]  index;
    logic [15:0] pair;

    assign index = data_beat.base + 8'(k);
    assign pair = cq_rd_data[16 * index[3:0] +: 16];

    always_ff @(posedge clk) begin
      if (data_beat.cqrd && index[7:4] == data_beat.cqaddr && (k < 4 || !data_beat.quad)) begin
        channel[k] <= {to_sign_mag(pair[15:8]), to_sign_mag(pair[7:0])};
      end
    end
  end

  // Path storage

  logic [7:0]   lam5 [8][32];
  logic [7:0]   lam4 [8][16];
  logic [7:0]   lam3 [8][8];
  logic [7:0]   lam2 [8][4];
  logic [7:0]   lam1 [8][2];
  logic [126:0] psum [8];
  logic [126:0] chain [8];
  logic [126:0] psum_next [8];
  logic [63:0]  raw [8];
  logic [63:0]  wdata [8];
  logic [31:0]  wdata_lo [8];
  logic [31:0]  wdata_hi [8];
  logic [7:0]   y [8][P];
  logic [15:0]  rport [8][P];
  logic [7:0]   curptr [8][P];
  logic [7:0]   flop_pointer [8];
  logic [7:0]   field_onehot [8];
  logic [2:0]   pointer [8][8];
  logic [15:0]  metric [8];
  logic [15:0]  penalized [8];
  logic [7:0]   hard;
  logic [7:0]   ubit;
  logic [7:0]   llr [8];
  logic [15:0]  right_options [8];

  logic [7:0][15:0] sort_metric;
  logic [7:0][15:0] sort_penalized;
  logic [7:0][15:0] new_metric;
  logic [7:0]       new_bit;
  logic [7:0][7:0]  new_parent;
  logic [7:0][15:0] new_child;
  logic [31:0]      trace;

  // Stage 5 flops, one clock gate per quad
  for (genvar w = 0; w < 8; w++) begin : g_lam5
    logic gclk;

    scr_clock_gate u_gate (
      .clk     (clk),
      .en      (pe.on && pe.wr_lam && dec5[w]),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    for (genvar p = 0; p < 8; p++) begin : g_path
      for (genvar k = 0; k < 4; k++) begin : g_lane
        logic [7:0] q;

        always_ff @(posedge gclk) begin
          q <= y[p][k];
        end

        assign lam5[p][4 * w + k] = q;
      end
    end
  end

  // Stages 4 to 1, one clock gate per chunk of P
  for (genvar c = 0; c < NC4; c++) begin : g_lam4
    logic gclk;

    scr_clock_gate u_gate (
      .clk     (clk),
      .en      (pe.on && pe.wr_lam && dec4[c]),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    for (genvar p = 0; p < 8; p++) begin : g_path
      for (genvar k = 0; k < P && c * P + k < 16; k++) begin : g_lane
        logic [7:0] q;

        always_ff @(posedge gclk) begin
          q <= y[p][k];
        end

        assign lam4[p][c * P + k] = q;
      end
    end
  end

  for (genvar c = 0; c < NC3; c++) begin : g_lam3
    logic gclk;

    scr_clock_gate u_gate (
      .clk     (clk),
      .en      (pe.on && pe.wr_lam && dec3[c]),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    for (genvar p = 0; p < 8; p++) begin : g_path
      for (genvar k = 0; k < P && c * P + k < 8; k++) begin : g_lane
        logic [7:0] q;

        always_ff @(posedge gclk) begin
          q <= y[p][k];
        end

        assign lam3[p][c * P + k] = q;
      end
    end
  end

  logic lam2_gclk;
  logic lam1_gclk;

  scr_clock_gate u_lam2_gate (
    .clk     (clk),
    .en      (pe.on && pe.wr_lam && dec2),
    .test_en (scan_en),
    .gclk    (lam2_gclk)
  );

  scr_clock_gate u_lam1_gate (
    .clk     (clk),
    .en      (pe.on && pe.wr_lam && dec1),
    .test_en (scan_en),
    .gclk    (lam1_gclk)
  );

  for (genvar p = 0; p < 8; p++) begin : g_lam21
    for (genvar k = 0; k < 4; k++) begin : g_lane2
      logic [7:0] q;

      always_ff @(posedge lam2_gclk) begin
        q <= y[p][k];
      end

      assign lam2[p][k] = q;
    end

    for (genvar k = 0; k < 2; k++) begin : g_lane1
      logic [7:0] q;

      always_ff @(posedge lam1_gclk) begin
        q <= y[p][k];
      end

      assign lam1[p][k] = q;
    end
  end

  // Partial sums, one clock gate per stage. A frozen leaf writes stage t of
  // every path, an information leaf copies every stage from the parent.
  for (genvar s = 0; s < 7; s++) begin : g_psum
    localparam int WIDTH = 1 << s;
    localparam int OFFSET = WIDTH - 1;
    logic gclk;

    scr_clock_gate u_gate (
      .clk     (clk),
      .en      ((frozen_on && leaf_t == 4'(s)) || select_on),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    for (genvar p = 0; p < 8; p++) begin : g_path
      logic [WIDTH-1:0] q;
      logic [WIDTH-1:0] inherited;

      always_comb begin
        inherited = '0;
        for (int r = 0; r < 8; r++) begin
          inherited = inherited | ({WIDTH{new_parent[p][r]}} & psum_next[r][OFFSET +: WIDTH]);
        end
      end

      always_ff @(posedge gclk) begin
        if (select_on) begin
          q <= inherited ^ {WIDTH{new_bit[p] && t_now == 4'(s)}};
        end else begin
          q <= psum_next[p][OFFSET +: WIDTH];
        end
      end

      assign psum[p][OFFSET +: WIDTH] = q;
    end
  end

  // Memory read register and write data, gates shared by all paths
  logic raw_gclk;
  logic lo_gclk;
  logic hi_gclk;

  scr_clock_gate u_raw_gate (
    .clk     (clk),
    .en      (data_beat.mrd),
    .test_en (scan_en),
    .gclk    (raw_gclk)
  );

  scr_clock_gate u_lo_gate (
    .clk     (clk),
    .en      ((pe.on && pe.wr_lo) || psum_on),
    .test_en (scan_en),
    .gclk    (lo_gclk)
  );

  scr_clock_gate u_hi_gate (
    .clk     (clk),
    .en      ((pe.on && pe.wr_hi) || psum_on),
    .test_en (scan_en),
    .gclk    (hi_gclk)
  );

  // Paths

  for (genvar p = 0; p < 8; p++) begin : g_path
    logic [63:0]  mem_rdata;
    logic [15:0]  operand [P];
    logic [63:0]  stored;
    logic [7:0]   low_sums;
    logic [7:0]   low_sums_q;
    logic [63:0]  psum_data;
    logic         left_hard;
    logic [7:0]   sum_a;
    logic [7:0]   sum_b;
    logic [7:0]   sum_right;
    logic [8:0]   metric_top;
    logic [7:0]   right_llr;
    logic [2:0]   parent_pointer [8];
    logic [7:0]   next_pointer;
    logic [7:0]   field_pointer;
    logic [7:0]   leaf_llr [2];
    logic [7:0]   child_llr [16];
    logic         lane_raw [P];
    logic [NC4-1:0] lane_dec4 [P];
    logic [NC3-1:0] lane_dec3 [P];
    logic         lane_dec2 [P];
    logic         lane_dec1 [P];
    logic         lane_channel [P];
    logic         lane_g [P];
    logic         far_high [P];
    logic         far_low [P];
    logic         far_high_q [P];
    logic         far_low_q [P];
    logic         far_partial [P];
    logic [7:0]   long_pointer;
    logic         long_load;

    // Path memory
    scr_sram_128x64 u_mem (
      .clk   (clk),
      .ren   (read_beat.data.mrd),
      .raddr (read_beat.raddr),
      .rdata (mem_rdata),
      .wen   (mem_wen),
      .waddr (mem_waddr),
      .wdata (wdata[p])
    );

    always_ff @(posedge raw_gclk) begin
      raw[p] <= mem_rdata;
    end

    // A long beat's partial sum from stages 5 to 7 is formed while the beat
    // is in the read stage and passed along with it, in two halves that are
    // joined in the data stage. The partial sums hold still from the leaf to
    // the end of the op, and the read stage is empty whenever a flop beat is
    // issued, after a drain or a leaf.
    always_comb begin
      logic stage6;
      logic stage5;
      logic stage4;
      logic stage3;
      logic tail;
      for (int k = 0; k < P; k++) begin
        stage6 = 1'b0;
        stage5 = 1'b0;
        stage4 = 1'b0;
        stage3 = 1'b0;
        tail = 1'b0;
        if (k < 4) begin
          for (int e = 0; e < 16; e++) begin
            stage6 = stage6 | (pick6[e] & psum[p][63 + 4 * e + k % 4]);
          end
          for (int w = 0; w < 8; w++) begin
            stage5 = stage5 | (pick5[w] & psum[p][31 + 4 * w + k % 4]);
          end
          for (int v = 0; v < 4; v++) begin
            stage4 = stage4 | (pick4[v] & psum[p][15 + 4 * v + k % 4]);
          end
          for (int v = 0; v < 2; v++) begin
            stage3 = stage3 | (pick3[v] & psum[p][7 + 4 * v + k % 4]);
          end
          // Stages 1 and 0 depend on the lane only
          tail = ubit[p];
          if (k % 2 == 0) begin
            tail = tail ^ psum[p][0];
          end
          if (k / 2 % 2 == 0) begin
            tail = tail ^ psum[p][1 + k % 2];
          end
          tail = (read_s7 & tail) ^ (pick2 & psum[p][3 + k % 4]);
        end
        far_high[k] = stage6 ^ stage5;
        far_low[k] = (stage4 ^ stage3) ^ tail;
      end
    end

    // Selects of every lane, copies of the beat's decodes and of the pointer
    always_ff @(posedge clk) begin
      for (int k = 0; k < P; k++) begin
        lane_raw[k] <= pe_next.control.raw;
        lane_dec4[k] <= dec4_next;
        lane_dec3[k] <= dec3_next;
        lane_dec2[k] <= dec2_next;
        lane_dec1[k] <= dec1_next;
        lane_channel[k] <= pe_next.control.src == SRC_CHANNEL;
        lane_g[k] <= pe_next.control.g;
        far_high_q[k] <= far_high[k];
        far_low_q[k] <= far_low[k];
        far_partial[k] <= far_high_q[k] ^ far_low_q[k];
        if (first_beat && beat_flop) begin
          curptr[p][k] <= flop_pointer[p];
        end else if (long_load) begin
          curptr[p][k] <= long_pointer;
        end
      end
    end

    // Read port offered to every path: the memory word or a flop chunk. Memory
    // beats are of stages 5 to 8, which leave the stage 1 to 4 selects low, so
    // the terms are ORed without a select level.
    for (genvar k = 0; k < P; k++) begin : g_port
      logic [7:0] port_a;
      logic [7:0] port_b;

      always_comb begin
        port_a = '0;
        port_b = '0;
        if (k < 4) begin
          port_a = {8{lane_raw[k]}} & raw[p][(16 * k) % 64 +: 8];
          port_b = {8{lane_raw[k]}} & raw[p][(16 * k + 8) % 64 +: 8];
        end
        for (int c = 0; c < NC4; c++) begin
          if (c * P + k < 16) begin
            port_a = port_a | ({8{lane_dec4[k][c]}} & lam5[p][(c * P + k) % 16]);
            port_b = port_b | ({8{lane_dec4[k][c]}} & lam5[p][16 + (c * P + k) % 16]);
          end
        end
        for (int c = 0; c < NC3; c++) begin
          if (c * P + k < 8) begin
            port_a = port_a | ({8{lane_dec3[k][c]}} & lam4[p][(c * P + k) % 8]);
            port_b = port_b | ({8{lane_dec3[k][c]}} & lam4[p][8 + (c * P + k) % 8]);
          end
        end
        if (k < 4) begin
          port_a = port_a | ({8{lane_dec2[k]}} & lam3[p][k % 4]);
          port_b = port_b | ({8{lane_dec2[k]}} & lam3[p][4 + k % 4]);
        end
        if (k < 2) begin
          port_a = port_a | ({8{lane_dec1[k]}} & lam2[p][k % 2]);
          port_b = port_b | ({8{lane_dec1[k]}} & lam2[p][2 + k % 2]);
        end
      end

      assign rport[p][k] = {port_b, port_a};
    end

    // Crossbar: every lane takes the port of the path its pointer names
    for (genvar k = 0; k < P; k++) begin : g_lane
      logic [15:0] pointed;
      logic [7:0]  a;
      logic [7:0]  b;
      logic        partial;
      logic        stored_bit;

      always_comb begin
        pointed = '0;
        for (int q = 0; q < 8; q++) begin
          pointed = pointed | ({16{curptr[p][k][q]}} & rport[q][k]);
        end
      end

      assign operand[k] = pointed;
      assign {b, a} = lane_channel[k] ? channel[k] : pointed;

      // Partial sum of this lane
      always_comb begin
        partial = far_partial[k];
        for (int c = 0; c < NC4; c++) begin
          if (c * P + k < 16) begin
            partial = partial | (lane_dec4[k][c] & psum[p][15 + (c * P + k) % 16]);
          end
        end
        for (int c = 0; c < NC3; c++) begin
          if (c * P + k < 8) begin
            partial = partial | (lane_dec3[k][c] & psum[p][7 + (c * P + k) % 8]);
          end
        end
        if (k < 4) begin
          partial = partial | (lane_dec2[k] & psum[p][3 + k % 4]);
        end
        if (k < 2) begin
          partial = partial | (lane_dec1[k] & psum[p][1 + k % 2]);
        end

        // Stage 8 beats never select stage 1, so the stored sum goes last
        stored_bit = 1'b0;
        if (k < 4) begin
          for (int e = 0; e < 16; e++) begin
            stored_bit = stored_bit | (dec_low[e] & stored[4 * e + k % 4]);
          end
        end
        partial = partial ^ (stored_sums & stored_bit);
      end

      scr_scl_pe u_pe (
        .a           (a),
        .b           (b),
        .partial_sum (partial),
        .g_op        (lane_g[k]),
        .y           (y[p][k])
      );
    end

    // Stored stage 7 sums arrive through the crossbar with the channel beats
    always_comb begin
      stored = '0;
      for (int k = 0; k < 4 && k < P; k++) begin
        stored[16 * k +: 16] = operand[k];
      end
    end

    // Partial sums of the block that just ended, for u = 0
    assign chain[p][0] = 1'b0;
    for (genvar s = 0; s < 7; s++) begin : g_chain
      localparam int WIDTH = 1 << s;
      localparam int OFFSET = WIDTH - 1;

      if (s < 6) begin : g_next
        assign chain[p][2 * WIDTH - 1 +: WIDTH] = psum[p][OFFSET +: WIDTH] ^ chain[p][OFFSET +: WIDTH];
        assign chain[p][3 * WIDTH - 1 +: WIDTH] = chain[p][OFFSET +: WIDTH];
      end

      assign psum_next[p][OFFSET +: WIDTH] = (t_now == 4'(s)) ? chain[p][OFFSET +: WIDTH] :
                                                                  psum[p][OFFSET +: WIDTH];
    end

    // Stage 7 sums into the path memory, half a block a word. Bit j is the
    // XOR of stage s sums wherever bit s of j is clear. The first of the three
    // psum beats only registers the terms of stages 0 to 2 with the leaf bit,
    // because the partial sums of an information leaf settle in it.
    always_comb begin
      logic middle;
      for (int i = 0; i < 8; i++) begin
        low_sums[i] = 1'b0;
        for (int s = 0; s < 3; s++) begin
          if (!i[s]) begin
            low_sums[i] = low_sums[i] ^ psum[p][(1 << s) - 1 + i % (1 << s)];
          end
        end
      end
      for (int j = 0; j < 64; j++) begin
        middle = 1'b0;
        for (int s = 3; s < 6; s++) begin
          if (!j[s]) begin
            middle = middle ^ psum[p][(1 << s) - 1 + j % (1 << s)];
          end
        end
        psum_data[j] = low_sums_q[j % 8] ^ (middle ^ (!psum_word & psum[p][63 + j]));
      end
    end

    always_ff @(posedge clk) begin
      low_sums_q <= low_sums ^ {8{ubit[p]}};
    end

    always_ff @(posedge lo_gclk) begin
      for (int q = 0; q < 4; q++) begin
        wdata_lo[p][8 * q +: 8] <= psum_on ? psum_data[16 * q +: 8] : y[p][q % P];
      end
    end

    always_ff @(posedge hi_gclk) begin
      for (int q = 0; q < 4; q++) begin
        wdata_hi[p][8 * q +: 8] <= psum_on ? psum_data[16 * q + 8 +: 8] : y[p][q % P];
      end
    end

    for (genvar q = 0; q < 4; q++) begin : g_word
      assign wdata[p][16 * q +: 16] = {wdata_hi[p][8 * q +: 8], wdata_lo[p][8 * q +: 8]};
    end

    // Leaf LLR: f of stage 1 on the left leaf, the registered g on the right.
    // The left leaf adds the smaller magnitude, so both sums are formed
    // alongside the compare to keep it off the sorter's path.
    assign left_hard = (lam1[p][0][7] ^ lam1[p][1][7]) && lam1[p][0][6:0] != 7'd0 && lam1[p][1][6:0] != 7'd0;
    assign hard[p] = leaf_left ? left_hard : llr[p][7];
    assign sum_a = {1'b0, metric[p][6:0]} + {1'b0, lam1[p][0][6:0]};
    assign sum_b = {1'b0, metric[p][6:0]} + {1'b0, lam1[p][1][6:0]};
    assign sum_right = {1'b0, metric[p][6:0]} + {1'b0, llr[p][6:0]};
    assign metric_top = metric[p][15:7] + 9'd1;

    // Only the low seven bits wait for the LLR, the carry picks the top
    always_comb begin
      logic [7:0] sum;
      if (!leaf_left) begin
        sum = sum_right;
      end else if (lam1[p][0][6:0] < lam1[p][1][6:0]) begin
        sum = sum_a;
      end else begin
        sum = sum_b;
      end
      if (!sum[7]) begin
        penalized[p] = {metric[p][15:7], sum[6:0]};
      end else if (&metric[p][15:7]) begin
        penalized[p] = 16'hffff;
      end else begin
        penalized[p] = {metric_top, sum[6:0]};
      end
    end
    assign sort_metric[p] = metric[p];
    assign sort_penalized[p] = penalized[p];

    // Right-leaf LLRs for u = 0 and 1, g of stage 1
    for (genvar u = 0; u < 2; u++) begin : g_leaf
      scr_scl_pe u_pe (
        .a           (lam1[p][0]),
        .b           (lam1[p][1]),
        .partial_sum (1'(u)),
        .g_op        (1'b1),
        .y           (leaf_llr[u])
      );
    end

    // Both right-leaf LLRs, registered in the first cycle of an information leaf
    always_ff @(posedge clk) begin
      if (leaf_on && leaf_info) begin
        right_options[p] <= {leaf_llr[1], leaf_llr[0]};
      end
    end

    // The survivor takes the LLR of its child c = 2q + u
    for (genvar c = 0; c < 16; c++) begin : g_child
      assign child_llr[c] = right_options[c / 2][8 * (c % 2) +: 8];
    end

    always_comb begin
      right_llr = '0;
      for (int c = 0; c < 16; c++) begin
        right_llr = right_llr | ({8{new_child[p][c]}} & child_llr[c]);
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        metric[p] <= (p == 0) ? 16'd0 : 16'hffff;
      end else if (select_on) begin
        metric[p] <= new_metric[p];
      end else if (frozen_on && hard[p]) begin
        metric[p] <= penalized[p];
      end
      if (select_on) begin
        ubit[p] <= new_bit[p];
        llr[p] <= right_llr;
      end else if (frozen_on) begin
        ubit[p] <= 1'b0;
        if (leaf_left) begin
          llr[p] <= leaf_llr[0];
        end
      end
    end

    // Pointers: fields for stages 2 to 8 and the stage 7 sums (field 7)
    always_comb begin
      for (int f = 0; f < 8; f++) begin
        parent_pointer[f] = '0;
        for (int q = 0; q < 8; q++) begin
          parent_pointer[f] = parent_pointer[f] | ({3{new_parent[p][q]}} & pointer[q][f]);
        end
      end
      field_pointer = '0;
      for (int q = 0; q < 8; q++) begin
        field_pointer = field_pointer | ({8{new_parent[p][q]}} & field_onehot[q]);
      end
      next_pointer = select_on ? field_pointer : field_onehot[p];
    end

    // Pointer of the next op, one-hot, ready before the survivor selection ends
    assign field_onehot[p] = 8'(1) << pointer[p][3'(stage - 4'd1)];

    always_ff @(posedge clk) begin
      for (int f = 0; f < 8; f++) begin
        if (start) begin
          pointer[p][f] <= 3'(p);
        end else if ((first_beat && stage >= 4'd2 && 3'(stage - 4'd2) == 3'(f)) ||
                     (phase == PH_PSUM && f == 7)) begin
          pointer[p][f] <= 3'(p);
        end else if (select_on) begin
          pointer[p][f] <= parent_pointer[f];
        end
      end
    end

    // A long op takes its pointer when its first beat reaches the data stage,
    // so that the beats of the op before it still see theirs. The pointer is
    // decoded in the read stage, and its field cannot change between the two.
    assign flop_pointer[p] = from_leaf ? next_pointer : 8'(1) << p;

    always_ff @(posedge clk) begin
      long_load <= read_beat.data.cp_load;
      long_pointer <= read_beat.data.cp_leaf ? 8'(1) << pointer[p][read_beat.data.cp_field] : 8'(1) << p;
    end
  end

  // Survivor selection and traceback

  scr_scl_sorter u_sorter (
    .clk        (clk),
    .scan_en    (scan_en),
    .load       (leaf_on && leaf_info),
    .metric     (sort_metric),
    .penalized  (sort_penalized),
    .hard       (hard),
    .new_metric (new_metric),
    .new_bit    (new_bit),
    .new_parent (new_parent),
    .new_child  (new_child),
    .trace      (trace)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tb_we <= 1'b0;
      dec_done <= 1'b0;
    end else begin
      tb_we <= select_on;
      dec_done <= phase == PH_FINISH && count == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      info_count <= '0;
    end else if (select_on) begin
      info_count <= info_count + 8'd1;
    end
    if (select_on) begin
      tb_addr <= info_count;
      tb_bank <= bank;
      tb_wdata <= trace;
    end
    if (phase == PH_FINISH && count == 2'd0) begin
      dec_bank <= bank;
      dec_k <= kinfo;
      dec_cand <= cand;
      dec_slot <= slot;
      dec_crc_rnti <= crc_rnti;
      dec_last <= last;
      for (int p = 0; p < 8; p++) begin
        dec_metric[16 * p +: 16] <= metric[p];
      end
    end
  end

  assign dec_busy = phase != PH_IDLE;

endmodule
