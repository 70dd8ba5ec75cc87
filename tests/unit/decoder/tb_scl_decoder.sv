// Unit bench of the list decoder against the model's decoder vectors
module tb_scl_decoder;

  parameter int PE_PER_PATH = 8;

  localparam int MAX_CASES = 64;
  localparam int IN_LINES = 19;
  localparam int OUT_LINES = 173;
  localparam int THROUGHPUT_RUNS = 6;
  localparam int CYCLE_LIMIT = 2000;
  localparam int BUSY_HOLD = 40;
  localparam int LONG_HOLD = 2500;
  localparam int SPARE_MASK = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #500 clk = !clk;

  // Decoder ports
  logic         cq_valid;
  logic [3:0]   cq_logn;
  logic [7:0]   cq_k;
  logic [4:0]   cq_mask;
  logic [3:0]   cq_cand;
  logic [7:0]   cq_slot;
  logic         cq_last;
  logic         cq_rd_en;
  logic [3:0]   cq_rd_addr;
  logic [255:0] cq_rd_data;
  logic         cq_pop;
  logic         mk_req;
  logic         mk_we;
  logic [8:0]   mk_addr;
  logic [31:0]  mk_wdata;
  logic         mk_ack;
  logic [31:0]  mk_rdata;
  logic         tb_we;
  logic         tb_bank;
  logic [7:0]   tb_addr;
  logic [31:0]  tb_wdata;
  logic [1:0]   tb_bank_busy;
  logic         dec_done;
  logic         dec_bank;
  logic [127:0] dec_metric;
  logic [7:0]   dec_k;
  logic [3:0]   dec_cand;
  logic [7:0]   dec_slot;
  logic         dec_last;
  logic         dec_busy;

  scr_scl_decoder #(
    .PE_PER_PATH (PE_PER_PATH)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .cq_valid     (cq_valid),
    .cq_logn      (cq_logn),
    .cq_k         (cq_k),
    .cq_mask      (cq_mask),
    .cq_cand      (cq_cand),
    .cq_slot      (cq_slot),
    .cq_last      (cq_last),
    .cq_rd_en     (cq_rd_en),
    .cq_rd_addr   (cq_rd_addr),
    .cq_rd_data   (cq_rd_data),
    .cq_pop       (cq_pop),
    .mk_req       (mk_req),
    .mk_we        (mk_we),
    .mk_addr      (mk_addr),
    .mk_wdata     (mk_wdata),
    .mk_ack       (mk_ack),
    .mk_rdata     (mk_rdata),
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
    .dec_last     (dec_last),
    .dec_busy     (dec_busy)
  );

  // Vectors
  logic [255:0] vec_in [1 + MAX_CASES * IN_LINES];
  logic [31:0]  vec_out [1 + MAX_CASES * OUT_LINES];
  int           num_cases;
  int           order [MAX_CASES + THROUGHPUT_RUNS];
  int           num_runs;
  int           passed = 0;
  int           failed = 0;
  int           cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [255:0] in_line(int case_index, int line);
    return vec_in[1 + case_index * IN_LINES + line];
  endfunction

  function automatic logic [31:0] out_line(int case_index, int line);
    return vec_out[1 + case_index * OUT_LINES + line];
  endfunction

  function automatic logic [4:0] mask_of(int case_index);
    logic [255:0] header;
    header = in_line(case_index, 0);
    return header[20:16];
  endfunction

  // Candidate queue: one head at a time, a gap of one cycle after each pop
  int   head = 0;
  logic gap = 1'b0;

  always_comb begin
    logic [255:0] header;
    header = in_line(order[head < num_runs ? head : 0], 0);
    cq_valid = rst_n && !gap && head < num_runs;
    cq_logn = header[3:0];
    cq_k = header[15:8];
    cq_mask = header[20:16];
    cq_cand = header[27:24];
    cq_slot = header[39:32];
    cq_last = header[40];
  end

  always @(posedge clk) begin
    gap <= 1'b0;
    if (cq_rd_en) begin
      cq_rd_data <= in_line(order[head], 3 + int'(cq_rd_addr));
    end else begin
      cq_rd_data <= 'x;
    end
    if (cq_pop) begin
      head <= head + 1;
      gap <= 1'b1;
    end
  end

  // Extraction: traceback banks, held busy after each candidate
  logic [31:0] trace_mem [2][256];
  int          trace_writes [2];
  int          hold [2];
  int          done_count = 0;
  int          starts [MAX_CASES + THROUGHPUT_RUNS];
  int          start_count = 0;
  logic        busy_q = 1'b0;
  int          corrupt = -1;

  // Coverage: firmware meets a decoder mask read, a start waits on a busy bank
  int mask_meets = 0;
  int bank_waits = 0;

  always @(posedge clk) begin
    if (dut.u_mask.firmware_pending && (dut.u_mask.decoder_pending || dut.mask_load)) begin
      mask_meets <= mask_meets + 1;
    end
    if (rst_n && cq_valid && !dec_busy && tb_bank_busy[dut.bank]) begin
      bank_waits <= bank_waits + 1;
    end
  end

  always_comb begin
    tb_bank_busy[0] = hold[0] > 0;
    tb_bank_busy[1] = hold[1] > 0;
  end

  always @(posedge clk) begin
    busy_q <= dec_busy;
    if (dec_busy && !busy_q) begin
      starts[start_count] <= cycle;
      start_count <= start_count + 1;
    end
    for (int b = 0; b < 2; b++) begin
      if (hold[b] > 0) begin
        hold[b] <= hold[b] - 1;
      end
    end
    if (tb_we) begin
      if (tb_bank_busy[tb_bank]) begin
        $display("FAIL: traceback write into busy bank %0d", tb_bank);
        failed <= failed + 1;
      end
      trace_mem[tb_bank][tb_addr] <= tb_wdata;
      trace_writes[tb_bank] <= trace_writes[tb_bank] + 1;
    end
    if (dec_done) begin
      check_candidate(order[done_count], done_count);
      hold[dec_bank] <= (done_count == 3) ? LONG_HOLD : BUSY_HOLD;
      trace_writes[dec_bank] <= 0;
      done_count <= done_count + 1;
    end
  end

  task automatic check_candidate(int case_index, int run);
    logic [255:0] header;
    int           info;
    int           errors;
    logic [31:0]  expected;
    header = in_line(case_index, 0);
    info = int'(out_line(case_index, 0));
    errors = 0;
    if (dec_k != header[15:8] || dec_cand != header[27:24] || dec_slot != header[39:32] ||
        dec_last != header[40]) begin
      $display("FAIL: run %0d case %0d hand-off fields", run, case_index);
      errors++;
    end
    if (trace_writes[dec_bank] != info) begin
      $display("FAIL: run %0d case %0d wrote %0d traceback words, expected %0d", run, case_index,
               trace_writes[dec_bank], info);
      errors++;
    end
    for (int j = 0; j < info; j++) begin
      expected = out_line(case_index, 1 + j);
      if (run == corrupt && j == 0) begin
        expected = expected ^ 32'h1;
      end
      if (trace_mem[dec_bank][j] !== expected) begin
        if (errors < 4) begin
          $display("FAIL: run %0d case %0d word %0d is %08h, expected %08h", run, case_index, j,
                   trace_mem[dec_bank][j], expected);
        end
        errors++;
      end
    end
    for (int p = 0; p < 8; p++) begin
      expected = out_line(case_index, 165 + p);
      if (dec_metric[16 * p +: 16] !== expected[15:0]) begin
        $display("FAIL: run %0d case %0d metric %0d is %0d, expected %0d", run, case_index, p,
                 dec_metric[16 * p +: 16], expected[15:0]);
        errors++;
      end
    end
    if (errors == 0) begin
      passed <= passed + 1;
    end else begin
      failed <= failed + 1;
    end
  endtask

  // Firmware mask port
  task automatic mask_access(input logic we, input logic [8:0] addr, input logic [31:0] data,
                             output logic [31:0] rdata);
    @(negedge clk);
    mk_req = 1'b1;
    mk_we = we;
    mk_addr = addr;
    mk_wdata = data;
    @(negedge clk);
    mk_req = 1'b0;
    while (!mk_ack) begin
      @(negedge clk);
    end
    rdata = mk_rdata;
  endtask

  task automatic write_mask(int case_index);
    logic [31:0] unused;
    logic [4:0]  index;
    index = mask_of(case_index);
    for (int half = 0; half < 2; half++) begin
      for (int lane = 0; lane < 8; lane++) begin
        mask_access(1'b1, {index, 1'(half), 3'(lane)}, in_line(case_index, 1 + half)[32 * lane +: 32],
                    unused);
      end
    end
  endtask

  // Mask traffic while decoding: fill a spare mask and read back a live one
  task automatic mask_traffic(int round);
    logic [31:0] value;
    int          errors;
    errors = 0;
    for (int lane = 0; lane < 16; lane++) begin
      mask_access(1'b1, {5'(SPARE_MASK), 4'(lane)}, {16'(round), 16'(lane)}, value);
    end
    for (int lane = 0; lane < 16; lane++) begin
      mask_access(1'b0, {5'(SPARE_MASK), 4'(lane)}, 32'd0, value);
      if (value !== {16'(round), 16'(lane)}) begin
        $display("FAIL: spare mask lane %0d reads %08h", lane, value);
        errors++;
      end
      mask_access(1'b0, {mask_of(0), 4'(lane)}, 32'd0, value);
      if (value !== in_line(0, 1 + lane / 8)[32 * (lane % 8) +: 32]) begin
        $display("FAIL: mask of case 0 lane %0d reads %08h", lane, value);
        errors++;
      end
    end
    if (errors == 0) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  initial begin
    int    throughput_case;
    int    worst;
    int    timeout;
    string in_file;
    string out_file;
    for (int i = 0; i < $size(vec_in); i++) begin
      vec_in[i] = '0;
    end
    for (int i = 0; i < $size(vec_out); i++) begin
      vec_out[i] = '0;
    end
    in_file = "tests/cases/dec_in.hex";
    out_file = "tests/cases/dec_out.hex";
    void'($value$plusargs("dec_in=%s", in_file));
    void'($value$plusargs("dec_out=%s", out_file));
    $readmemh(in_file, vec_in);
    $readmemh(out_file, vec_out);
    num_cases = int'(vec_in[0]);
    if (num_cases == 0 || num_cases > MAX_CASES || int'(vec_out[0]) != num_cases) begin
      $display("FAIL: no usable decoder vectors (%0d cases)", num_cases);
      $fatal(1);
    end
    void'($value$plusargs("corrupt=%d", corrupt));

    // Every case once, then the largest case back to back
    throughput_case = -1;
    for (int c = 0; c < num_cases; c++) begin
      order[c] = c;
      if (mask_of(c) == 5'(SPARE_MASK)) begin
        $display("FAIL: case %0d uses the spare mask %0d", c, SPARE_MASK);
        $fatal(1);
      end
      if (in_line(c, 0)[3:0] == 4'd9 && in_line(c, 0)[15:8] == 8'd164) begin
        throughput_case = c;
      end
    end
    if (throughput_case < 0) begin
      $display("FAIL: no case with N = 512 and K = 164");
      $fatal(1);
    end
    for (int r = 0; r < THROUGHPUT_RUNS; r++) begin
      order[num_cases + r] = throughput_case;
    end
    num_runs = num_cases + THROUGHPUT_RUNS;

    mk_req = 1'b0;
    mk_we = 1'b0;
    mk_addr = '0;
    mk_wdata = '0;
    hold[0] = 0;
    hold[1] = 0;
    trace_writes[0] = 0;
    trace_writes[1] = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Masks go in while the queue is held back
    gap = 1'b1;
    for (int c = 0; c < num_cases; c++) begin
      write_mask(c);
    end
    gap = 1'b0;

    // Firmware traffic through the first 18 candidates, across their mask reads
    for (int round = 0; done_count < 18; round++) begin
      mask_traffic(round);
    end

    timeout = 0;
    while (done_count < num_runs && timeout < 200000) begin
      @(negedge clk);
      timeout++;
    end
    if (done_count < num_runs) begin
      $display("FAIL: %0d of %0d candidates decoded", done_count, num_runs);
      failed++;
    end

    // Back-to-back figure
    worst = 0;
    for (int r = num_cases + 1; r < num_runs; r++) begin
      if (starts[r] - starts[r - 1] > worst) begin
        worst = starts[r] - starts[r - 1];
      end
    end
    $display("FIGURE candidate_cycles %0d", worst);
    if (worst > CYCLE_LIMIT || worst == 0) begin
      $display("FAIL: %0d cycles per candidate, limit %0d", worst, CYCLE_LIMIT);
      failed++;
    end else begin
      passed++;
    end

    $display("mask accesses that met a decoder read: %0d cycles, starts held by a busy bank: %0d cycles",
             mask_meets, bank_waits);
    if (mask_meets == 0 || bank_waits == 0) begin
      $display("FAIL: the mask collision or the bank stall was not exercised");
      failed++;
    end else begin
      passed++;
    end

    $display("decoder PE_PER_PATH=%0d: %0d passed, %0d failed", PE_PER_PATH, passed, failed);
    if (failed == 0) begin
      $display("PASS");
    end
    $finish;
  end

endmodule
