// Result queue against a reference model of a 4-deep queue
module tb_result_queue;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 4;
  localparam int RANDOM_CYCLES = 20000;
  localparam int ERROR_LIMIT = 20;

  // Clock
  real    period_ns = 1.05;
  real    drive_ns = 0.105;
  logic   clk = 1'b0;
  longint edge_count = 0;

  initial begin : clock
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.05;
    drive_ns = period_ns * 0.1;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      edge_count++;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Unit under test
  logic         rst_n = 1'b0;
  logic         push = 1'b0;
  logic [3:0]   push_cand = 4'h0;
  logic [2:0]   push_rank = 3'h0;
  logic         push_side = 1'b0;
  logic         push_late = 1'b0;
  logic [7:0]   push_slot = 8'h0;
  logic [7:0]   push_tag = 8'h0;
  logic [15:0]  push_metric = 16'h0;
  logic [7:0]   push_k = 8'h0;
  logic [139:0] push_payload = '0;
  logic [31:0]  cycle = 32'h0;
  logic         full;
  logic [2:0]   rq_count;
  logic [31:0]  rq_info;
  logic [31:0]  rq_metric;
  logic [31:0]  rq_time;
  logic [159:0] rq_pay;
  logic         rq_pop = 1'b0;

  scr_xt_result_queue dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .push         (push),
    .push_cand    (push_cand),
    .push_rank    (push_rank),
    .push_side    (push_side),
    .push_late    (push_late),
    .push_slot    (push_slot),
    .push_tag     (push_tag),
    .push_metric  (push_metric),
    .push_k       (push_k),
    .push_payload (push_payload),
    .cycle        (cycle),
    .full         (full),
    .rq_count     (rq_count),
    .rq_info      (rq_info),
    .rq_metric    (rq_metric),
    .rq_time      (rq_time),
    .rq_pay       (rq_pay),
    .rq_pop       (rq_pop)
  );

  // Verdict
  int seed = 1;
  int errors = 0;
  longint checks = 0;
  longint watchdog_cycles = 100000;

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL seed %0d: %0d errors", seed, errors);
      $error("result queue bench failed");
    end
    $finish;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR: edge %0d: %s", edge_count, text);
    if (errors >= ERROR_LIMIT) finish_bench();
  endfunction

  initial begin : watchdog
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (edge_count >= watchdog_cycles);
    fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
    finish_bench();
  end

  // Random numbers
  // The bench keeps its own generator, so a seed gives the same traffic in
  // every simulator and whatever state $urandom starts from.
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] random_word();
    logic [31:0] value;
    value = random_state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state = value;
    return value;
  endfunction

  function automatic bit chance(int percent);
    return random_word() % 100 < 32'(percent);
  endfunction

  // Records
  typedef struct packed {
    logic [3:0]   cand;
    logic [2:0]   rank;
    logic         side;
    logic         late;
    logic [7:0]   slot;
    logic [7:0]   tag;
    logic [15:0]  metric;
    logic [7:0]   k;
    logic [139:0] payload;
    logic [31:0]  stamp;
  } record_t;

  int serial = 0;

  function automatic record_t random_record();
    record_t record;
    record.cand = 4'(random_word());
    record.rank = 3'(random_word());
    record.side = random_word() % 2 == 1;
    record.late = random_word() % 2 == 1;
    record.slot = 8'(random_word());
    record.tag = 8'(serial);
    record.metric = 16'(random_word());
    record.k = 8'(random_word());
    for (int word = 0; word < 5; word++) begin
      record.payload[32 * word +: 28] = 28'(random_word());
      if (word < 4) record.payload[32 * word + 28 +: 4] = 4'(random_word());
    end
    record.stamp = random_word();
    serial++;
    return record;
  endfunction

  // Register view of a record
  function automatic logic [31:0] expected_info(record_t record);
    return {record.tag, record.slot, 7'h0, record.late, record.side, record.rank, record.cand};
  endfunction

  function automatic logic [31:0] expected_metric(record_t record);
    return {8'h0, record.k, record.metric};
  endfunction

  // Payload bit a[32j + b] sits in bit 31 - b of word j, and a[140..159] read 0
  function automatic logic [159:0] expected_pay(record_t record);
    logic [159:0] pay;
    pay = '0;
    for (int i = 0; i < 140; i++) begin
      pay[32 * (i / 32) + 31 - i % 32] = record.payload[i];
    end
    return pay;
  endfunction

  // Reference model
  record_t model [$];

  // Traffic reached
  int pushes = 0;
  int pops = 0;
  int push_pops = 0;
  int empty_pops = 0;
  int empty_push_pops = 0;
  int full_cycles = 0;
  int full_pops = 0;
  int resets = 0;

  // Outputs against the model, once they have settled after an edge
  task automatic check_outputs();
    checks++;
    if (rq_count !== 3'(model.size())) begin
      fail($sformatf("rq_count %0d, expected %0d", rq_count, model.size()));
    end
    if (full !== (model.size() == DEPTH)) begin
      fail($sformatf("full %b with %0d records", full, model.size()));
    end
    if (model.size() > 0) begin
      if (rq_info !== expected_info(model[0])) begin
        fail($sformatf("rq_info %08x, expected %08x", rq_info, expected_info(model[0])));
      end
      if (rq_metric !== expected_metric(model[0])) begin
        fail($sformatf("rq_metric %08x, expected %08x", rq_metric, expected_metric(model[0])));
      end
      if (rq_time !== model[0].stamp) begin
        fail($sformatf("rq_time %08x, expected %08x", rq_time, model[0].stamp));
      end
      if (rq_pay !== expected_pay(model[0])) begin
        fail($sformatf("rq_pay %040x, expected %040x", rq_pay, expected_pay(model[0])));
      end
    end
  endtask

  // One cycle of traffic. The producer never pushes into a full queue,
  // because extraction waits while full is high.
  task automatic step(bit do_push, bit do_pop);
    record_t record;
    bit quiet_pop;
    logic [31:0] held_info;
    logic [31:0] held_metric;
    logic [31:0] held_time;
    logic [159:0] held_pay;

    if (do_push && model.size() == DEPTH) begin
      fail("bench pushed into a full queue");
      do_push = 1'b0;
    end
    record = random_record();

    push = do_push;
    push_cand = record.cand;
    push_rank = record.rank;
    push_side = record.side;
    push_late = record.late;
    push_slot = record.slot;
    push_tag = record.tag;
    push_metric = record.metric;
    push_k = record.k;
    push_payload = record.payload;
    cycle = record.stamp;
    rq_pop = do_pop;

    // A pop on an empty queue must leave even the stale head as it was
    quiet_pop = do_pop && !do_push && model.size() == 0;
    held_info = rq_info;
    held_metric = rq_metric;
    held_time = rq_time;
    held_pay = rq_pay;

    if (model.size() == DEPTH) full_cycles++;
    if (do_push) pushes++;
    if (do_pop) begin
      if (model.size() == 0) begin
        empty_pops++;
        if (do_push) empty_push_pops++;
      end else begin
        pops++;
        if (do_push) push_pops++;
        if (model.size() == DEPTH) full_pops++;
      end
    end

    @(posedge clk);
    #(drive_ns);

    if (do_pop && model.size() > 0) void'(model.pop_front());
    if (do_push) model.push_back(record);
    check_outputs();

    if (quiet_pop && {rq_info, rq_metric, rq_time, rq_pay} !== {held_info, held_metric, held_time, held_pay}) begin
      fail("pop on an empty queue changed the head outputs");
    end
  endtask

  task automatic reset_queue(int cycles);
    push = 1'b0;
    rq_pop = 1'b0;
    rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge clk);
      #(drive_ns);
    end
    rst_n = 1'b1;
    model.delete();
    resets++;
    check_outputs();
  endtask

  // Random traffic in bursts that fill, drain or churn the queue
  task automatic random_traffic(int cycles);
    int push_percent;
    int pop_percent;

    for (int i = 0; i < cycles; i++) begin
      if (i % 64 == 0) begin
        case (random_word() % 4)
          0: begin push_percent = 80; pop_percent = 20; end
          1: begin push_percent = 20; pop_percent = 80; end
          2: begin push_percent = 50; pop_percent = 50; end
          default: begin push_percent = 10; pop_percent = 10; end
        endcase
      end
      if (i > 0 && i % 5000 == 0) reset_queue(1 + random_word() % 3);
      step(chance(push_percent) && model.size() < DEPTH, chance(pop_percent));
    end
  endtask

  task automatic require(string what, int reached, int needed);
    if (reached < needed) fail($sformatf("traffic reached %0d %s, needs %0d", reached, what, needed));
  endtask

  initial begin : stimulus
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) * 32'h9E3779B9 + 32'h1;

    reset_queue(4);

    // Pops on an empty queue, then one record through
    repeat (3) step(1'b0, 1'b1);
    step(1'b1, 1'b0);
    step(1'b0, 1'b1);
    step(1'b0, 1'b1);

    // Push and pop together on an empty queue
    step(1'b1, 1'b1);
    step(1'b0, 1'b1);

    // Fill, pop at full, then push and pop together at every depth
    repeat (DEPTH) step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b1);
    step(1'b1, 1'b1);
    step(1'b0, 1'b1);
    step(1'b1, 1'b1);
    step(1'b0, 1'b1);
    step(1'b1, 1'b1);
    step(1'b0, 1'b1);
    step(1'b1, 1'b1);
    step(1'b0, 1'b1);
    step(1'b0, 1'b1);

    // Back to normal after empty pops
    repeat (2) step(1'b0, 1'b1);
    repeat (DEPTH) step(1'b1, 1'b0);
    repeat (DEPTH) step(1'b0, 1'b1);

    // Reset with records inside
    repeat (3) step(1'b1, 1'b0);
    reset_queue(2);
    step(1'b0, 1'b1);
    step(1'b1, 1'b0);
    step(1'b0, 1'b1);

    random_traffic(RANDOM_CYCLES);

    require("pushes", pushes, 1000);
    require("pops", pops, 1000);
    require("pushes with a pop", push_pops, 100);
    require("pops on an empty queue", empty_pops, 100);
    require("pushes with a pop on an empty queue", empty_push_pops, 10);
    require("cycles at full", full_cycles, 100);
    require("pops at full", full_pops, 50);
    require("resets", resets, 3);

    $display("seed %0d: %0d checks, %0d pushes, %0d pops, %0d with a push, %0d on empty (%0d with a push), %0d at full, %0d cycles full, %0d resets",
             seed, checks, pushes, pops, push_pops, empty_pops, empty_push_pops, full_pops, full_cycles, resets);
    finish_bench();
  end

endmodule
