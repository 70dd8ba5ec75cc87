// DCI extraction against the model's extraction vectors
module tb_dci_extract;

  localparam int CORE_PERIOD = 1050;
  localparam int DRIVE_DELAY = 100;
  localparam int IN_LINES = 178;
  localparam int OUT_LINES = 20;
  localparam int MAX_CASES = 64;
  localparam int MAX_JOBS = 256;
  localparam int LATENCY_LIMIT = 400;

  // Clock and time stamp
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [31:0] cycle = 32'd0;

  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 32'd1;
  end

  // Unit under test
  logic [15:0] dec_crc_rnti = 16'h0;
  logic tb_we = 1'b0;
  logic tb_bank = 1'b0;
  logic [7:0] tb_addr = 8'h0;
  logic [31:0] tb_wdata = 32'h0;
  logic [1:0] tb_bank_busy;
  logic dec_done = 1'b0;
  logic dec_bank = 1'b0;
  logic [127:0] dec_metric = 128'h0;
  logic [7:0] dec_k = 8'h0;
  logic [3:0] dec_cand = 4'h0;
  logic [7:0] dec_slot = 8'h0;
  logic dec_last = 1'b0;
  logic sw_req;
  logic [5:0] sw_addr;
  logic [27:0] sw_data;
  logic sw_ack = 1'b0;
  logic [7:0] cur_slot;
  logic [2:0] rq_count;
  logic [31:0] rq_info;
  logic [31:0] rq_metric;
  logic [31:0] rq_time;
  logic [159:0] rq_pay;
  logic rq_pop = 1'b0;
  logic ev_done;
  logic ev_fail;
  logic ev_late;
  logic ev_slot_done;
  logic xt_busy;

  scr_dci_extract dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .tb_we        (tb_we),
    .tb_bank      (tb_bank),
    .tb_addr      (tb_addr),
    .tb_wdata     (tb_wdata),
    .tb_bank_busy (tb_bank_busy),
    .dec_done     (dec_done),
    .dec_bank     (dec_bank),
    .dec_metric   (dec_metric),
    .dec_k        (dec_k),
    .dec_cand     (dec_cand),
    .dec_slot     (dec_slot),
    .dec_crc_rnti (dec_crc_rnti),
    .dec_last     (dec_last),
    .sw_req       (sw_req),
    .sw_addr      (sw_addr),
    .sw_data      (sw_data),
    .sw_ack       (sw_ack),
    .cur_slot     (cur_slot),
    .rq_count     (rq_count),
    .rq_info      (rq_info),
    .rq_metric    (rq_metric),
    .rq_time      (rq_time),
    .rq_pay       (rq_pay),
    .rq_pop       (rq_pop),
    .cycle        (cycle),
    .ev_done      (ev_done),
    .ev_fail      (ev_fail),
    .ev_late      (ev_late),
    .ev_slot_done (ev_slot_done),
    .xt_busy      (xt_busy)
  );

  // Vectors
  logic [31:0] vec_in [1 + IN_LINES * MAX_CASES];
  logic [31:0] vec_out [1 + OUT_LINES * MAX_CASES];
  int num_cases;
  int errors = 0;

  function automatic logic [31:0] case_in(int index, int line);
    return vec_in[1 + IN_LINES * index + line];
  endfunction

  function automatic logic [31:0] case_out(int index, int line);
    return vec_out[1 + OUT_LINES * index + line];
  endfunction

  // Jobs. A job is one vector case, optionally with every metric at 65,535, in
  // which case no path may be taken.
  int job_case [MAX_JOBS];
  bit job_inactive [MAX_JOBS];
  bit job_last [MAX_JOBS];
  int num_jobs = 0;

  function automatic void add_job(int index, bit inactive, bit last);
    job_case[num_jobs] = index;
    job_inactive[num_jobs] = inactive;
    job_last[num_jobs] = last;
    num_jobs++;
  endfunction

  function automatic bit job_pass(int job);
    return case_out(job_case[job], 0) & 1 && !job_inactive[job];
  endfunction

  // Decoder side
  int jobs_sent = 0;
  int next_bank = 0;
  int gap_percent = 0;
  int busy_cycles [MAX_JOBS];
  int done_cycles [MAX_JOBS];

  task automatic step();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic send_job(int job);
    int index;
    int k;
    int bank;

    index = job_case[job];
    k = int'(case_in(index, 0));
    bank = next_bank;
    next_bank = 1 - next_bank;
    while (tb_bank_busy[bank]) begin
      step();
    end
    for (int w = 0; w < k; w++) begin
      while ($urandom_range(99) < gap_percent) begin
        step();
        tb_we = 1'b0;
      end
      step();
      tb_we = 1'b1;
      tb_bank = 1'(bank);
      tb_addr = 8'(w);
      tb_wdata = case_in(index, 14 + w);
    end
    step();
    tb_we = 1'b0;
    dec_done = 1'b1;
    dec_bank = 1'(bank);
    dec_k = 8'(k);
    dec_cand = 4'(case_in(index, 1));
    dec_slot = 8'(case_in(index, 3));
    dec_crc_rnti = 16'(case_in(index, 2));
    dec_last = job_last[job];
    for (int p = 0; p < 8; p++) begin
      dec_metric[16 * p +: 16] = job_inactive[job] ? 16'hFFFF : 16'(case_in(index, 6 + p));
    end
    step();
    dec_done = 1'b0;
    jobs_sent++;
  endtask

  // Bank hand-back and traceback time
  logic [1:0] busy_seen = 2'b00;
  int bank_job [2];
  int bank_start [2];
  int released = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 2; b++) begin
        if (busy_seen[b] && !tb_bank_busy[b]) begin
          busy_cycles[bank_job[b]] = int'(cycle) - bank_start[b];
          released++;
        end
      end
      if (dec_done) begin
        bank_job[dec_bank] = jobs_sent;
        bank_start[dec_bank] = int'(cycle);
        done_cycles[jobs_sent] = int'(cycle);
        if (tb_bank_busy[dec_bank]) begin
          $display("ERROR: dec_done on busy bank %0d", dec_bank);
          errors++;
        end
      end
      if (busy_seen != 2'b00 || dec_done) begin
        if (!xt_busy && busy_seen != 2'b00) begin
          $display("ERROR: xt_busy low while bank is busy");
          errors++;
        end
      end
    end
    busy_seen <= tb_bank_busy;
  end

  // Late decisions use the slot of the job that extraction is finishing.
  int done_count = 0;

  always_comb begin
    cur_slot = done_count < num_jobs ? 8'(case_in(job_case[done_count], 4)) : 8'h0;
  end

  // Schedule port. Acknowledges after 0 to 3 cycles and records the writes.
  int ack_wait = 0;
  logic [5:0] write_addr [8];
  logic [27:0] write_data [8];
  int writes_seen = 0;
  logic held_req = 1'b0;
  logic [5:0] held_addr;
  logic [27:0] held_data;

  always @(posedge clk) begin
    sw_ack <= 1'b0;
    if (rst_n && sw_req && !sw_ack) begin
      if (ack_wait == 0) begin
        sw_ack <= 1'b1;
        ack_wait = $urandom_range(3);
      end else begin
        ack_wait--;
      end
    end
    if (rst_n && sw_req && sw_ack) begin
      if (writes_seen < 8) begin
        write_addr[writes_seen] = sw_addr;
        write_data[writes_seen] = sw_data;
      end
      writes_seen++;
    end
    if (held_req && !sw_ack && (!sw_req || sw_addr != held_addr || sw_data != held_data)) begin
      $display("ERROR: schedule request dropped or changed before its acknowledge");
      errors++;
    end
    held_req <= sw_req && !sw_ack;
    held_addr <= sw_addr;
    held_data <= sw_data;
  end

  // Outcome of each job
  logic [31:0] expect_record [MAX_JOBS][8];
  int records_expected = 0;
  int tag = 0;

  always @(posedge clk) begin
    if (rst_n && ev_done) begin
      int job;
      int index;
      logic [31:0] flags;
      int writes;

      job = done_count;
      index = job_case[job];
      done_cycles[job] = int'(cycle) - done_cycles[job];
      flags = case_out(index, 0);
      writes = job_inactive[job] ? 0 : int'(flags[11:8]);
      if (ev_fail != !job_pass(job)) begin
        $display("ERROR: job %0d case %0d fail %0d, expected %0d", job, index, ev_fail, !job_pass(job));
        errors++;
      end
      if (ev_late != (job_pass(job) && flags[2])) begin
        $display("ERROR: job %0d case %0d late event %0d", job, index, ev_late);
        errors++;
      end
      if (ev_slot_done != job_last[job]) begin
        $display("ERROR: job %0d case %0d slot_done %0d", job, index, ev_slot_done);
        errors++;
      end
      if (writes_seen != writes) begin
        $display("ERROR: job %0d case %0d has %0d schedule writes, expected %0d",
                 job, index, writes_seen, writes);
        errors++;
      end else begin
        for (int w = 0; w < writes; w++) begin
          logic [27:0] entry;
          entry = 28'(case_out(index, 9 + 2 * w));
          if (entry[27:20] != 8'(case_in(index, 5))) begin
            $display("ERROR: case %0d vector tag differs from its input tag", index);
            errors++;
          end
          entry[27:20] = 8'(tag);
          if (write_addr[w] != 6'(case_out(index, 8 + 2 * w)) || write_data[w] != entry) begin
            $display("ERROR: job %0d case %0d write %0d: %02x %07x, expected %02x %07x", job, index, w,
                     write_addr[w], write_data[w], case_out(index, 8 + 2 * w), entry);
            errors++;
          end
        end
      end
      if (job_pass(job)) begin
        for (int r = 0; r < 7; r++) begin
          expect_record[records_expected][r] = case_out(index, 1 + r);
        end
        if (expect_record[records_expected][0][31:24] != 8'(case_in(index, 5))) begin
          $display("ERROR: case %0d vector tag differs from its input tag", index);
          errors++;
        end
        expect_record[records_expected][0][31:24] = 8'(tag);
        expect_record[records_expected][7] = cycle;
        records_expected++;
        if (flags[1]) begin
          tag = (tag + 1) % 256;
        end
      end
      writes_seen = 0;
      done_count <= done_count + 1;
    end else if (rst_n && (ev_fail || ev_late || ev_slot_done)) begin
      $display("ERROR: event without ev_done");
      errors++;
    end
  end

  // Result queue reader
  int records_read = 0;
  int pop_percent = 100;
  bit pop_enable = 1'b1;

  always @(posedge clk) begin
    rq_pop <= 1'b0;
    if (rst_n && rq_count > 3'd4) begin
      $display("ERROR: rq_count %0d", rq_count);
      errors++;
    end
    if (rst_n && rq_count != 3'd0 && !rq_pop && pop_enable && $urandom_range(99) < pop_percent) begin
      logic [159:0] pay;
      for (int j = 0; j < 5; j++) begin
        pay[32 * j +: 32] = expect_record[records_read][2 + j];
      end
      if (records_read >= records_expected) begin
        $display("ERROR: record %0d posted but not expected", records_read);
        errors++;
      end else if (rq_info != expect_record[records_read][0] || rq_metric != expect_record[records_read][1]
                   || rq_pay != pay || rq_time != expect_record[records_read][7]) begin
        $display("ERROR: record %0d: info %08x metric %08x time %0d payload %040x", records_read,
                 rq_info, rq_metric, rq_time, rq_pay);
        $display("       expected  %08x        %08x      %0d      %040x", expect_record[records_read][0],
                 expect_record[records_read][1], expect_record[records_read][7], pay);
        errors++;
      end
      records_read++;
      rq_pop <= 1'b1;
    end
  end

  // Waits
  task automatic wait_done(int count, int limit);
    int start;
    start = int'(cycle);
    while (done_count < count || records_read < records_expected || rq_count != 3'd0) begin
      @(posedge clk);
      if (int'(cycle) - start > limit) begin
        $display("ERROR: timeout, %0d of %0d jobs done, %0d of %0d records read", done_count, count,
                 records_read, records_expected);
        errors++;
        break;
      end
    end
  endtask

  // Sequence
  initial begin
    string in_file;
    string out_file;
    int first;
    int seed;
    int stall_done;
    int passing;

    if (!$value$plusargs("xt_in=%s", in_file)) begin
      in_file = "tests/cases/xt_in.hex";
    end
    if (!$value$plusargs("xt_out=%s", out_file)) begin
      out_file = "tests/cases/xt_out.hex";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    vec_in[0] = 32'h0;
    vec_out[0] = 32'h0;
    $readmemh(in_file, vec_in);
    $readmemh(out_file, vec_out);
    num_cases = int'(vec_in[0]);
    if (num_cases == 0 || num_cases > MAX_CASES || vec_out[0] != vec_in[0]) begin
      $fatal(1, "cannot use vectors %s and %s", in_file, out_file);
    end

    repeat (8) step();
    rst_n = 1'b1;
    repeat (2) step();

    // Every case alone, in order, popped at once
    for (int c = 0; c < num_cases; c++) begin
      add_job(c, 1'b0, c % 3 == 2);
      send_job(num_jobs - 1);
      wait_done(num_jobs, 5000);
    end
    for (int j = 0; j < num_jobs; j++) begin
      if (case_in(job_case[j], 0) == 164) begin
        $display("FIGURE traceback_cycles case %0d %0d", job_case[j], busy_cycles[j]);
        $display("FIGURE extraction_cycles case %0d %0d", job_case[j], done_cycles[j]);
        if (busy_cycles[j] >= LATENCY_LIMIT) begin
          $display("ERROR: traceback of K = 164 takes %0d cycles", busy_cycles[j]);
          errors++;
        end
      end
    end

    // Paths at 65,535 are never taken
    for (int c = 0; c < num_cases; c++) begin
      if (case_out(c, 0) & 1) begin
        add_job(c, 1'b1, 1'b1);
        send_job(num_jobs - 1);
        wait_done(num_jobs, 5000);
        break;
      end
    end

    // Back to back in random order, with gaps and random reads
    gap_percent = 20;
    pop_percent = 30;
    for (int round = 0; round < 4; round++) begin
      for (int c = 0; c < num_cases; c++) begin
        add_job(int'($urandom_range(num_cases - 1)), 1'b0, $urandom_range(3) == 0);
        send_job(num_jobs - 1);
      end
      gap_percent = 0;
    end
    wait_done(num_jobs, 40000);

    // Full result queue. Eight passing jobs of one case with nobody reading: four
    // are posted, then extraction and the decoder side must stall.
    pop_enable = 1'b0;
    gap_percent = 0;
    passing = 0;
    while (!(case_out(passing, 0) & 1)) begin
      passing++;
    end
    first = num_jobs;
    for (int j = 0; j < 8; j++) begin
      add_job(passing, 1'b0, j == 7);
    end
    fork
      begin
        for (int j = first; j < first + 8; j++) begin
          send_job(j);
        end
      end
      begin
        repeat (6000) @(posedge clk);
      end
    join_any
    stall_done = done_count;
    if (rq_count != 3'd4 || done_count != first + 4 || tb_bank_busy != 2'b11 || !xt_busy) begin
      $display("ERROR: full queue: count %0d, %0d of %0d jobs done, banks %b", rq_count,
               done_count - first, 8, tb_bank_busy);
      errors++;
    end
    repeat (2000) @(posedge clk);
    if (done_count != stall_done || rq_count != 3'd4) begin
      $display("ERROR: extraction went on with a full queue");
      errors++;
    end
    pop_enable = 1'b1;
    pop_percent = 50;
    wait fork;
    wait_done(num_jobs, 20000);

    repeat (20) @(posedge clk);
    if (xt_busy || tb_bank_busy != 2'b00) begin
      $display("ERROR: still busy at the end");
      errors++;
    end
    $display("%0d jobs, %0d records, %0d errors", num_jobs, records_read, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
