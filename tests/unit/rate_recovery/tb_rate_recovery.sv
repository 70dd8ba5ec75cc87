// Rate recovery against the model vectors, with list walk, drops and flow cases
module tb_rate_recovery;

  localparam int CORE_PERIOD = 1050;
  localparam int DRIVE_DELAY = 100;
  localparam int IN_LINES = 32768;
  localparam int OUT_LINES = 4096;
  localparam int MAX_CASES = 64;
  localparam int IDLE_LIMIT = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;
  int errors = 0;
  int checked_words = 0;
  int checked_entries = 0;

  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Unit under test
  logic         llr_valid = 1'b0;
  logic         llr_ready;
  logic [63:0]  llr_data = '0;
  logic         llr_last = 1'b0;
  logic [7:0]   llr_slot = '0;
  logic         cfg_enable = 1'b0;
  logic [5:0]   cfg_num_cce = '0;
  logic [4:0]   cfg_num_cand = '0;
  logic [159:0] cfg_cce_map = '0;
  logic [511:0] cfg_cand = '0;
  logic [15:0]  cfg_scr_id = '0;
  logic [15:0]  cfg_scr_rnti = '0;
  logic [15:0]  cfg_crc_rnti = '0;
  logic         reg_rst_n = 1'b1;
  logic         cq_valid;
  logic [3:0]   cq_logn;
  logic [7:0]   cq_k;
  logic [4:0]   cq_mask;
  logic [3:0]   cq_cand;
  logic [7:0]   cq_slot;
  logic [15:0]  cq_crc_rnti;
  logic         cq_last;
  logic         cq_rd_en = 1'b0;
  logic [3:0]   cq_rd_addr = '0;
  logic [255:0] cq_rd_data;
  logic         cq_pop = 1'b0;
  logic         ev_drop;
  logic         ev_skip;
  logic         ev_slot_empty;
  logic         rr_busy;

  scr_rate_recovery dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .llr_data      (llr_data),
    .llr_last      (llr_last),
    .llr_slot      (llr_slot),
    .cfg_enable    (cfg_enable),
    .cfg_num_cce   (cfg_num_cce),
    .cfg_num_cand  (cfg_num_cand),
    .cfg_cce_map   (cfg_cce_map),
    .cfg_cand      (cfg_cand),
    .cfg_scr_id    (cfg_scr_id),
    .cfg_scr_rnti  (cfg_scr_rnti),
    .cfg_crc_rnti  (cfg_crc_rnti),
    .reg_rst_n     (reg_rst_n),
    .cq_valid      (cq_valid),
    .cq_logn       (cq_logn),
    .cq_k          (cq_k),
    .cq_mask       (cq_mask),
    .cq_cand       (cq_cand),
    .cq_slot       (cq_slot),
    .cq_crc_rnti   (cq_crc_rnti),
    .cq_last       (cq_last),
    .cq_rd_en      (cq_rd_en),
    .cq_rd_addr    (cq_rd_addr),
    .cq_rd_data    (cq_rd_data),
    .cq_pop        (cq_pop),
    .ev_drop       (ev_drop),
    .ev_skip       (ev_skip),
    .ev_slot_empty (ev_slot_empty),
    .rr_busy       (rr_busy)
  );

  // Vectors
  logic [63:0]  rr_in [IN_LINES];
  logic [255:0] rr_out [OUT_LINES];
  int num_cases;
  int in_pos [MAX_CASES];
  int out_pos [MAX_CASES];
  string in_path;
  string out_path;

  task automatic load_vectors();
    int in_at;
    int out_at;
    if (!$value$plusargs("rr_in=%s", in_path)) begin
      in_path = "tests/cases/rr_in.hex";
    end
    if (!$value$plusargs("rr_out=%s", out_path)) begin
      out_path = "tests/cases/rr_out.hex";
    end
    for (int i = 0; i < IN_LINES; i++) begin
      rr_in[i] = 'x;
    end
    for (int i = 0; i < OUT_LINES; i++) begin
      rr_out[i] = 'x;
    end
    $readmemh(in_path, rr_in);
    $readmemh(out_path, rr_out);
    if ($isunknown(rr_in[0]) || $isunknown(rr_out[0]) || rr_in[0] == '0
        || rr_in[0] != 64'(rr_out[0]) || rr_in[0] > 64'(MAX_CASES)) begin
      $fatal(1, "vectors missing or inconsistent: %s, %s", in_path, out_path);
    end
    num_cases = int'(rr_in[0]);
    in_at = 1;
    out_at = 1;
    for (int c = 0; c < num_cases; c++) begin
      in_pos[c] = in_at;
      out_pos[c] = out_at;
      in_at += 5 + int'(rr_in[in_at][63:48]);
      out_at += 1 + int'(rr_out[out_at][12:8]);
      if (in_at > IN_LINES || out_at > OUT_LINES || $isunknown(rr_in[in_at - 1])
          || $isunknown(rr_out[out_at - 1])) begin
        $fatal(1, "vector files end inside case %0d", c);
      end
    end
    $display("loaded %0d cases from %s", num_cases, in_path);
  endtask

  function automatic logic [31:0] case_cand(int c);
    return rr_in[in_pos[c]][31:0];
  endfunction

  function automatic int case_outcome(int c);
    return int'(rr_out[out_pos[c]][1:0]);
  endfunction

  // Expected queue entries, in queue order
  typedef struct {
    int         vector;
    logic [3:0] logn;
    logic [7:0] k;
    logic [4:0] mask;
    logic [3:0] cand;
    logic [7:0] slot;
    logic [15:0] crc_rnti;
    logic       last;
    int         words;
  } entry_t;

  entry_t expected[$];
  int expect_drops = 0;
  int expect_skips = 0;
  int expect_empties = 0;
  int seen_drops = 0;
  int seen_skips = 0;
  int seen_empties = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      seen_drops <= seen_drops + int'(ev_drop);
      seen_skips <= seen_skips + int'(ev_skip);
      seen_empties <= seen_empties + int'(ev_slot_empty);
    end
  end

  // One expected entry for case c at list index, with the queue words of the
  // vector when vector_words is set
  task automatic expect_entry(int c, int index, logic [7:0] slot, logic last, bit vector_words);
    entry_t e;
    logic [255:0] head;
    logic [31:0] cand;
    head = rr_out[out_pos[c]];
    cand = case_cand(c);
    e.vector = vector_words ? out_pos[c] : -1;
    e.logn = cand[19:16];
    e.k = cand[31:24];
    e.mask = cand[12:8];
    e.cand = 4'(index);
    e.slot = slot;
    e.crc_rnti = cfg_crc_rnti;
    e.last = last;
    e.words = 1 << (int'(cand[19:16]) - 5);
    if (vector_words && (head[1:0] != 2'd0 || int'(head[12:8]) != e.words || head[19:16] != e.logn
        || head[31:24] != e.k || head[36:32] != e.mask)) begin
      $error("case %0d: vector header %h does not match its input", c, head[63:0]);
      errors++;
    end
    expected.push_back(e);
  endtask

  // Configuration, changed only while the unit is idle
  task automatic set_config(int c, int num_cand, logic [31:0] cands [16]);
    logic [63:0] ids;
    ids = rr_in[in_pos[c] + 1];
    if (rr_busy) begin
      $error("configuration changed while busy");
      errors++;
    end
    cfg_num_cce = rr_in[in_pos[c]][37:32];
    cfg_num_cand = 5'(num_cand);
    cfg_scr_id = ids[15:0];
    cfg_scr_rnti = ids[31:16];
    cfg_crc_rnti = ~ids[15:0];
    cfg_cce_map = {rr_in[in_pos[c] + 4][31:0], rr_in[in_pos[c] + 3], rr_in[in_pos[c] + 2]};
    for (int j = 0; j < 16; j++) begin
      cfg_cand[32*j +: 32] = cands[j];
    end
  endtask

  // Beats of case c with random gaps. Slots on beats before the last are
  // scrambled, because only the last beat's slot counts.
  int gap_percent = 20;

  task automatic send_beats(int c, logic [7:0] slot);
    int beats;
    beats = int'(rr_in[in_pos[c]][63:48]);
    for (int b = 0; b < beats; b++) begin
      while ($urandom_range(99) < gap_percent) begin
        llr_valid = 1'b0;
        llr_data = 64'($urandom);
        @(posedge clk);
        #(DRIVE_DELAY);
      end
      llr_valid = 1'b1;
      llr_data = rr_in[in_pos[c] + 5 + b];
      llr_last = b == beats - 1;
      llr_slot = b == beats - 1 ? slot : 8'($urandom);
      do begin
        @(posedge clk);
        #(DRIVE_DELAY);
      end while (!beat_taken);
    end
    llr_valid = 1'b0;
    llr_last = 1'b0;
  endtask

  task automatic send_raw(int beats, logic last);
    for (int b = 0; b < beats; b++) begin
      llr_valid = 1'b1;
      llr_data = {$urandom, $urandom};
      llr_last = last && b == beats - 1;
      llr_slot = 8'($urandom);
      do begin
        @(posedge clk);
        #(DRIVE_DELAY);
      end while (!beat_taken);
    end
    llr_valid = 1'b0;
    llr_last = 1'b0;
  endtask

  logic beat_taken = 1'b0;

  always @(posedge clk) begin
    beat_taken <= llr_valid && llr_ready;
  end

  // Ready may fall only in the cycle after a closing beat, and only when
  // the other buffer is in use
  logic prev_ready = 1'b0;
  logic prev_close = 1'b0;

  always @(posedge clk) begin
    prev_ready <= llr_ready;
    prev_close <= llr_valid && llr_ready && llr_last;
    if (rst_n && prev_ready && !llr_ready && !prev_close) begin
      $error("llr_ready fell without a closing beat at cycle %0d", cycle);
      errors++;
    end
  end

  // The gather reads a lane group one stage before it writes it back, which
  // holds only while no two neighbouring operations add into the same lane
  always @(posedge clk) begin
    if (rst_n && dut.u_gather.s3_valid && !dut.u_gather.s3_first && dut.u_gather.s4_valid
        && dut.u_gather.s3_group == dut.u_gather.s4_group
        && (dut.u_gather.s3_read & dut.u_gather.s4_update) != '0) begin
      $error("lane group read before its update landed at cycle %0d", cycle);
      errors++;
    end
  end

  // Decoder: holds the head for hold_cycles, reading it at random if its slot
  // number is busy_from or more, then reads every word in random order and pops
  int read_gap_percent = 30;
  int hold_cycles = 0;
  logic [7:0] busy_from = '1;
  int current_vector = -1;
  int current_words = 0;
  logic read_q = 1'b0;
  logic [3:0] read_addr_q = '0;

  always @(posedge clk) begin
    read_q <= cq_rd_en;
    read_addr_q <= cq_rd_addr;
    if (read_q && current_vector >= 0) begin
      if (cq_rd_data !== rr_out[current_vector + 1 + int'(read_addr_q)]) begin
        $error("queue word %0d of vector line %0d: got %h expected %h", read_addr_q,
               current_vector, cq_rd_data, rr_out[current_vector + 1 + int'(read_addr_q)]);
        errors++;
      end else begin
        checked_words <= checked_words + 1;
      end
    end
  end

  initial begin
    entry_t e;
    int order [16];
    bit busy_reads;
    @(posedge rst_n);
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      cq_pop = 1'b0;
      cq_rd_en = 1'b0;
      if (cq_valid) begin
        if (expected.size() == 0) begin
          $error("unexpected queue entry: cand %0d slot %0d", cq_cand, cq_slot);
          errors++;
          e.vector = -1;
          e.words = 1 << (int'(cq_logn) - 5);
        end else begin
          e = expected.pop_front();
          if (cq_logn !== e.logn || cq_k !== e.k || cq_mask !== e.mask || cq_cand !== e.cand
              || cq_slot !== e.slot || cq_last !== e.last || cq_crc_rnti !== e.crc_rnti) begin
            $error("head n %0d K %0d mask %0d cand %0d slot %0d last %0d rnti %h, expected %0d %0d %0d %0d %0d %0d %h",
                   cq_logn, cq_k, cq_mask, cq_cand, cq_slot, cq_last, cq_crc_rnti,
                   e.logn, e.k, e.mask, e.cand, e.slot, e.last, e.crc_rnti);
            errors++;
          end
          checked_entries++;
        end
        current_vector = e.vector;
        current_words = e.words;
        busy_reads = e.slot >= busy_from;
        for (int t = 0; t < hold_cycles; t++) begin
          cq_rd_en = busy_reads;
          cq_rd_addr = 4'($urandom_range(current_words - 1));
          @(posedge clk);
          #(DRIVE_DELAY);
        end
        for (int w = 0; w < 16; w++) begin
          order[w] = w;
        end
        for (int w = current_words - 1; w > 0; w--) begin
          int j;
          int t;
          j = $urandom_range(w);
          t = order[w];
          order[w] = order[j];
          order[j] = t;
        end
        for (int w = 0; w < current_words; w++) begin
          while ($urandom_range(99) < read_gap_percent) begin
            cq_rd_en = 1'b0;
            @(posedge clk);
            #(DRIVE_DELAY);
          end
          cq_rd_en = 1'b1;
          cq_rd_addr = 4'(order[w]);
          @(posedge clk);
          #(DRIVE_DELAY);
        end
        cq_rd_en = 1'b0;
        @(posedge clk);
        #(DRIVE_DELAY);
        cq_pop = 1'b1;
      end
    end
  end

  // Coverage of the flow cases
  int write_waits = 0;
  int full_cycles = 0;
  int ready_low_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      write_waits <= write_waits + int'(dut.word_ready && !dut.word_written);
      full_cycles <= full_cycles + int'(dut.queue_full);
      ready_low_cycles <= ready_low_cycles + int'(llr_valid && !llr_ready);
    end
  end

  // Candidate times, from launch to the next launch or to the end of the list
  int launch_cycle = -1;
  int interval_sum = 0;
  int interval_count = 0;

  always @(posedge clk) begin
    if (dut.u_control.launch) begin
      if (launch_cycle >= 0) begin
        interval_sum <= interval_sum + cycle - launch_cycle;
        interval_count <= interval_count + 1;
      end
      launch_cycle <= cycle;
    end
  end

  task automatic wait_idle();
    int idle;
    idle = 0;
    repeat (8) @(posedge clk);
    for (int t = 0; t < IDLE_LIMIT && idle < 8; t++) begin
      @(posedge clk);
      idle = rr_busy || expected.size() != 0 || cq_valid ? 0 : idle + 1;
    end
    #(DRIVE_DELAY);
    if (idle < 8) begin
      $error("unit did not go idle, %0d entries outstanding", expected.size());
      errors++;
    end
    check_events();
  endtask

  task automatic check_events();
    if (seen_drops != expect_drops || seen_skips != expect_skips || seen_empties != expect_empties) begin
      $error("events drop %0d skip %0d empty %0d, expected %0d %0d %0d", seen_drops, seen_skips,
             seen_empties, expect_drops, expect_skips, expect_empties);
      errors++;
    end
  endtask

  // One case alone: its candidate as CAND0
  task automatic run_case(int c);
    logic [31:0] cands [16];
    for (int j = 0; j < 16; j++) begin
      cands[j] = '0;
    end
    cands[0] = case_cand(c);
    set_config(c, 1, cands);
    case (case_outcome(c))
      0: expect_entry(c, 0, rr_in[in_pos[c]][47:40], 1'b1, 1'b1);
      1: begin
        expect_skips++;
        expect_empties++;
      end
      default: expect_drops++;
    endcase
    send_beats(c, rr_in[in_pos[c]][47:40]);
  endtask

  // Candidates that fail one rule each
  function automatic logic [31:0] broken(logic [31:0] cand, int rule);
    case (rule % 4)
      0: return {cand[31:20], 4'd4, cand[15:0]};
      1: return {cand[31:3], 3'd5};
      2: return {8'd24, cand[23:0]};
      default: return {8'd200, cand[23:0]};
    endcase
  endfunction

  // Measurement shapes: agg, logn, K
  localparam int SHAPES = 4;
  localparam int SHAPE_AGG [SHAPES] = '{2, 3, 4, 4};
  localparam int SHAPE_LOGN [SHAPES] = '{9, 9, 9, 5};
  localparam int SHAPE_K [SHAPES] = '{164, 164, 164, 30};
  localparam string SHAPE_NAME [SHAPES] = '{"n512_agg4", "n512_agg8", "n512_agg16", "n32_agg16"};

  initial begin
    int seed;
    int full_case;
    int queued_case;
    int big_case;
    int flow_case;
    logic [31:0] cands [16];
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    load_vectors();
    cfg_enable = 1'b1;
    repeat (10) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #(DRIVE_DELAY);

    // Every case alone, in file order
    for (int c = 0; c < num_cases; c++) begin
      run_case(c);
      wait_idle();
    end
    $display("cases alone: %0d entries, %0d words checked", checked_entries, checked_words);

    // Largest queued case, a fast one of many words, and one of a full CORESET
    big_case = -1;
    flow_case = -1;
    full_case = -1;
    queued_case = -1;
    for (int c = 0; c < num_cases; c++) begin
      if (case_outcome(c) == 0) begin
        queued_case = c;
        if (big_case < 0 || rr_in[in_pos[c]][63:48] > rr_in[in_pos[big_case]][63:48]) begin
          big_case = c;
        end
        if (flow_case < 0 || case_cand(c)[19:16] > case_cand(flow_case)[19:16]
            || (case_cand(c)[19:16] == case_cand(flow_case)[19:16]
                && case_cand(c)[2:0] < case_cand(flow_case)[2:0])) begin
          flow_case = c;
        end
        if (rr_in[in_pos[c]][37:32] == 6'd32) begin
          full_case = c;
        end
      end
    end
    if (big_case < 0 || full_case < 0) begin
      $fatal(1, "the vectors hold no queued case of a full CORESET");
    end

    // List walk: skipped candidates between queued ones, the last queued one
    // carries the last flag
    for (int rule = 0; rule < 4; rule++) begin
      for (int j = 0; j < 16; j++) begin
        cands[j] = '0;
      end
      cands[0] = broken(case_cand(big_case), rule);
      cands[1] = case_cand(big_case);
      cands[2] = broken(case_cand(big_case), rule + 1);
      cands[3] = case_cand(big_case);
      cands[4] = broken(case_cand(big_case), rule + 2);
      set_config(big_case, 5, cands);
      expect_entry(big_case, 1, 8'(rule), 1'b0, 1'b1);
      expect_entry(big_case, 3, 8'(rule), 1'b1, 1'b1);
      expect_skips += 3;
      send_beats(big_case, 8'(rule));
      wait_idle();
    end
    $display("list walk: %0d entries, %0d words checked", checked_entries, checked_words);

    // Back to back: CORESETs stream while earlier ones are recovered, with a
    // slow decoder, so that the queue fills and ingest waits for a buffer.
    // For the last two the decoder reads all the time, so that queue words
    // wait for its reads.
    for (int j = 0; j < 16; j++) begin
      cands[j] = case_cand(flow_case);
    end
    cands[5] = broken(case_cand(flow_case), 0);
    set_config(flow_case, 16, cands);
    hold_cycles = 300;
    busy_from = 8'd102;
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 16; j++) begin
        if (j != 5) begin
          expect_entry(flow_case, j, 8'(100 + s), j == 15, 1'b1);
        end
      end
      expect_skips++;
    end
    gap_percent = 0;
    for (int s = 0; s < 4; s++) begin
      send_beats(flow_case, 8'(100 + s));
    end
    gap_percent = 20;
    wait_idle();
    hold_cycles = 0;
    $display("back to back: %0d entries, %0d words checked", checked_entries, checked_words);

    // Drops between kept CORESETs: a short count, a long count, and 512 beats
    // without llr_last, whose tail up to the next llr_last is discarded
    for (int j = 0; j < 16; j++) begin
      cands[j] = '0;
    end
    cands[0] = case_cand(queued_case);
    set_config(queued_case, 1, cands);
    expect_entry(queued_case, 0, 8'd7, 1'b1, 1'b1);
    expect_entry(queued_case, 0, 8'd8, 1'b1, 1'b1);
    expect_drops += 3;
    send_raw(int'(rr_in[in_pos[queued_case]][63:48]) - 1, 1'b1);
    send_raw(700, 1'b1);
    send_beats(queued_case, 8'd7);
    send_raw(int'(rr_in[in_pos[queued_case]][63:48]) + 1, 1'b1);
    send_beats(queued_case, 8'd8);
    wait_idle();
    $display("drops: %0d entries, %0d words checked", checked_entries, checked_words);

    // Nothing starts while disabled or while the register domain is in reset
    for (int mode = 0; mode < 2; mode++) begin
      if (mode == 0) begin
        cfg_enable = 1'b0;
      end else begin
        reg_rst_n = 1'b0;
      end
      expect_entry(queued_case, 0, 8'd9, 1'b1, 1'b1);
      send_beats(queued_case, 8'd9);
      repeat (3000) @(posedge clk);
      #(DRIVE_DELAY);
      if (cq_valid || !rr_busy || seen_skips != expect_skips) begin
        $error("rate recovery went on while stopped");
        errors++;
      end
      cfg_enable = 1'b1;
      reg_rst_n = 1'b1;
      wait_idle();
    end

    // Empty lists and lists of ill-formed candidates only
    for (int j = 0; j < 16; j++) begin
      cands[j] = broken(case_cand(queued_case), j);
    end
    set_config(queued_case, 16, cands);
    expect_skips += 16;
    expect_empties++;
    send_beats(queued_case, 8'd10);
    wait_idle();
    set_config(queued_case, 0, cands);
    expect_empties++;
    send_beats(queued_case, 8'd11);
    wait_idle();

    // Candidate times on the full CORESET, decoder always ready
    gap_percent = 0;
    read_gap_percent = 0;
    for (int s = 0; s < SHAPES; s++) begin
      for (int j = 0; j < 8; j++) begin
        cands[j] = 32'(SHAPE_K[s]) << 24 | 32'(SHAPE_LOGN[s]) << 16 | 32'(j) << 3 | 32'(SHAPE_AGG[s]);
      end
      set_config(full_case, 8, cands);
      for (int j = 0; j < 8; j++) begin
        expect_entry(full_case, j, 8'd12, j == 7, 1'b0);
        expected[expected.size() - 1].logn = 4'(SHAPE_LOGN[s]);
        expected[expected.size() - 1].k = 8'(SHAPE_K[s]);
        expected[expected.size() - 1].mask = '0;
        expected[expected.size() - 1].words = 1 << (SHAPE_LOGN[s] - 5);
      end
      launch_cycle = -1;
      interval_sum = 0;
      interval_count = 0;
      send_beats(full_case, 8'd12);
      wait_idle();
      $display("FIGURE rr_cycles_%s %0d", SHAPE_NAME[s], interval_sum / (interval_count > 0 ? interval_count : 1));
    end

    $display("coverage: %0d cycles a queue word waited for the decoder, %0d cycles the queue was full, %0d cycles a beat waited",
             write_waits, full_cycles, ready_low_cycles);
    if (write_waits == 0 || full_cycles == 0 || ready_low_cycles == 0) begin
      $error("a flow case was not reached");
      errors++;
    end
    if (checked_words == 0) begin
      $error("no queue word was checked");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS %0d entries, %0d queue words", checked_entries, checked_words);
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
