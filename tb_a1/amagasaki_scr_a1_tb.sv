// Self-checking top-level testbench of amagasaki_scr, revision A1
module amagasaki_scr_a1_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import scr_tb_pkg::*;

  // Device ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        s_axi_aclk = 1'b0;
  logic        s_axi_aresetn = 1'b1;
  logic        llr_valid = 1'b0;
  logic        llr_ready;
  logic [63:0] llr_data = '0;
  logic        llr_last = 1'b0;
  logic [7:0]  llr_slot = '0;
  logic        sym_strobe = 1'b0;
  logic [3:0]  sym_index = '0;
  logic [7:0]  sym_slot = '0;
  logic        beam_valid;
  logic [7:0]  beam_id;
  logic [3:0]  beam_bh;
  logic [5:0]  beam_gain;
  logic        beam_ul;
  logic        beam_fwd;
  logic [7:0]  beam_tag;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  amagasaki_scr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .llr_data      (llr_data),
    .llr_last      (llr_last),
    .llr_slot      (llr_slot),
    .sym_strobe    (sym_strobe),
    .sym_index     (sym_index),
    .sym_slot      (sym_slot),
    .beam_valid    (beam_valid),
    .beam_id       (beam_id),
    .beam_bh       (beam_bh),
    .beam_gain     (beam_gain),
    .beam_ul       (beam_ul),
    .beam_fwd      (beam_fwd),
    .beam_tag      (beam_tag),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Beam deadline assertions
  logic expect_known = 1'b0;
  logic expect_valid = 1'b0;
  int   assertion_failures;

  scr_tb_beam_check u_beam_check (
    .clk          (clk),
    .rst_n        (rst_n),
    .sym_strobe   (sym_strobe),
    .expect_known (expect_known),
    .expect_valid (expect_valid),
    .beam_valid   (beam_valid),
    .failures     (assertion_failures)
  );

  // Clocks

  // The register clock rises with every other core edge. Inputs change a
  // tenth of a period after an edge, reset pins a little earlier so that a
  // driver can see a reset that starts in its own cycle, and outputs are
  // sampled a fiftieth of a period before the edge.
  real    period_ns = 1.05007;
  real    drive_ns = 0.105;
  real    reset_ns = 0.05;
  real    lead_ns = 0.02;
  longint core_edge = 0;
  longint reg_edge = 0;
  longint reg_core_edge = 0;
  bit     next_shared = 1'b1;
  event   core_sample;
  event   reg_sample;

  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.05007;
    drive_ns = period_ns * 0.1;
    reset_ns = period_ns * 0.05;
    lead_ns = period_ns * 0.02;
    forever begin
      #(period_ns / 2.0 - lead_ns);
      ->core_sample;
      if (next_shared) ->reg_sample;
      #(lead_ns);
      clk = 1'b1;
      s_axi_aclk = next_shared;
      core_edge++;
      if (next_shared) begin
        reg_edge++;
        reg_core_edge = core_edge;
      end
      next_shared = !next_shared;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  task automatic core_step();
    @(posedge clk);
    #(drive_ns);
  endtask

  task automatic core_steps(int count);
    repeat (count) core_step();
  endtask

  task automatic reg_step();
    @(posedge s_axi_aclk);
    #(drive_ns);
  endtask

  task automatic reg_steps(int count);
    repeat (count) reg_step();
  endtask

  // Drive point in the second core cycle of a register cycle
  task automatic reg_step_late();
    @(posedge s_axi_aclk);
    #(period_ns + drive_ns);
  endtask

  // Verdict

  string  test_name = "";
  int     errors = 0;
  logic [31:0] random_states [10];
  longint watchdog_cycles = 400000;

  function automatic void finish_bench();
    int total;
    total = errors + assertion_failures;
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, total);
    $finish;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %s core cycle %0d: %s", test_name, core_edge, text);
  endfunction

  // Stop early once the run has clearly failed
  initial begin : error_limit
    wait (errors >= 25);
    finish_bench();
  end

  function automatic void note(string text);
    $display("%s core cycle %0d: %s", test_name, core_edge, text);
  endfunction

  // Every process draws from a stream of its own, so a run does not depend
  // on the order in which a simulator wakes processes at one time.
  localparam int DRAW_MAIN = 0;
  localparam int DRAW_LLR = 1;
  localparam int DRAW_WRITE = 2;
  localparam int DRAW_READ = 3;
  localparam int DRAW_TRAFFIC = 4;
  localparam int DRAW_RECORDS = 5;
  localparam int DRAW_STROBE = 6;
  localparam int DRAW_MASK = 7;
  localparam int DRAW_STROBE_TRAFFIC = 8;
  localparam int DRAW_DRAIN = 9;

  function automatic logic [31:0] random_word(int stream = DRAW_MAIN);
    random_states[stream] = next_random(random_states[stream]);
    return random_states[stream];
  endfunction

  function automatic int random_range(int low, int high, int stream = DRAW_MAIN);
    logic [31:0] word;
    word = random_word(stream);
    if (high <= low) return low;
    return low + int'(word % 32'(high - low + 1));
  endfunction

  initial begin : watchdog
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (core_edge >= watchdog_cycles);
    fail($sformatf("watchdog after %0d core cycles", watchdog_cycles));
    finish_bench();
  end

  // Resets

  // Edges are counted from the last edge before the pin rose; the logic
  // acts again at the 5th edge after it.
  longint core_release_edge = 0;
  longint reg_release_edge = 0;
  longint core_fall_edge = 0;
  int     core_resets = 0;
  int     reg_resets = 0;
  bit     powered_up = 1'b0;

  function automatic bit core_gated(longint edge_number);
    return !rst_n || edge_number <= core_release_edge + 4;
  endfunction

  function automatic bit reg_gated(longint edge_number);
    return !s_axi_aresetn || edge_number <= reg_release_edge + 4;
  endfunction

  // CTRL.sched_hold shadow

  // A CTRL write takes effect at the register edge where its bvalid rises,
  // and a strobe uses the value in effect at the edge that samples it, so
  // the monitor below dates every change by that edge.
  bit     hold_value = 1'b0;
  bit     hold_before_reset = 1'b0;
  longint ctrl_update_edge = -1;
  int     ctrl_updates = 0;

  // Schedule shadow and beam expectations

  localparam int ENTRY_INVALID = 0;
  localparam int ENTRY_VALID   = 1;
  localparam int ENTRY_UNKNOWN = 2;

  int          sched_state [64];
  logic [27:0] sched_entry [64];

  longint      due_edge [16];
  bit          due_known [16];
  bit          due_valid [16];
  bit          due_fields [16];
  logic [27:0] due_entry [16];

  int          beam_count = 0;
  logic [27:0] last_beam = '0;
  logic [27:0] beam_hold = '0;
  bit          beam_hold_known = 1'b0;
  longint      last_strobe_edge = -100;
  bit          strobe_busy = 1'b0;
  logic [7:0]  cur_slot = '0;

  initial begin
    for (int i = 0; i < 64; i++) begin
      sched_state[i] = ENTRY_INVALID;
      sched_entry[i] = '0;
    end
    for (int i = 0; i < 16; i++) begin
      due_edge[i] = -1;
      due_known[i] = 1'b0;
      due_valid[i] = 1'b0;
      due_fields[i] = 1'b0;
      due_entry[i] = '0;
    end
  end

  function automatic logic [27:0] beam_fields();
    return {beam_tag, beam_fwd, beam_ul, beam_gain, beam_bh, beam_id};
  endfunction

  // LLR and AXI bookkeeping shared with the monitors

  longint beats_taken = 0;
  bit     write_outstanding = 1'b0;
  bit     read_outstanding = 1'b0;
  bit     bvalid_held = 1'b0;
  logic [1:0] bresp_held = '0;
  bit     rvalid_held = 1'b0;
  logic [33:0] rdata_held = '0;

  // Port monitor, just before every core edge

  always @(core_sample) begin : port_monitor
    longint upcoming;
    int     slot;
    upcoming = core_edge + 1;

    if (powered_up || !rst_n) begin
      if (core_gated(upcoming)) begin
        if (llr_ready !== 1'b0) fail("llr_ready is not low while the core reset is active");
        if (beam_valid !== 1'b0) fail("beam_valid is not low while the core reset is active");
      end else if ($isunknown({llr_ready, beam_valid})) begin
        fail("llr_ready or beam_valid is unknown");
      end
    end

    if (powered_up || !s_axi_aresetn) begin
      if (reg_gated(reg_edge + 1)) begin
        if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq} !== 6'b0)
          fail($sformatf("AXI handshake or irq not low in register reset (aw %b w %b b %b ar %b r %b irq %b)",
                         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                         s_axi_rvalid, irq));
      end else if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                                s_axi_rvalid, irq})) begin
        fail("AXI handshake or irq is unknown");
      end
    end

    // Beats
    if (llr_valid && llr_ready === 1'b1) begin
      beats_taken++;
    end

    // Beam commands
    slot = int'(upcoming % 16);
    if (due_edge[slot] == upcoming) begin
      due_edge[slot] = -1;
      if (!core_gated(upcoming) && due_known[slot]) begin
        if (due_valid[slot] && beam_valid !== 1'b1)
          fail("no beam command at the 4th edge after a strobe on a valid entry");
        if (!due_valid[slot] && beam_valid !== 1'b0)
          fail("beam command from a strobe on an entry that is not valid");
        if (due_valid[slot] && due_fields[slot] && beam_valid === 1'b1 &&
            beam_fields() !== due_entry[slot])
          fail($sformatf("beam command %h, expected %h", beam_fields(), due_entry[slot]));
      end
    end else if (beam_valid === 1'b1) begin
      fail("beam command without a strobe 4 edges before");
    end
    if (beam_valid === 1'b1) begin
      beam_count++;
      last_beam = beam_fields();
    end

    // Beam fields hold between commands
    if (!core_gated(upcoming) && powered_up) begin
      if (beam_hold_known && beam_valid !== 1'b1 && beam_fields() !== beam_hold)
        fail($sformatf("beam fields changed from %h to %h without a command",
                       beam_hold, beam_fields()));
      beam_hold = beam_fields();
      beam_hold_known = 1'b1;
    end else begin
      beam_hold_known = 1'b0;
    end
  end

  // AXI response channels hold until taken
  always @(reg_sample) begin : axi_monitor
    if (!reg_gated(reg_edge + 1) && powered_up) begin
      if (bvalid_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== bresp_held))
        fail("bvalid or bresp changed before bready");
      if (rvalid_held && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== rdata_held))
        fail("rvalid, rresp or rdata changed before rready");
      if (s_axi_bvalid === 1'b1 && !write_outstanding)
        fail("bvalid with no write outstanding");
      if (s_axi_rvalid === 1'b1 && !read_outstanding)
        fail("rvalid with no read outstanding");
      bvalid_held = s_axi_bvalid === 1'b1 && !s_axi_bready;
      bresp_held = s_axi_bresp;
      rvalid_held = s_axi_rvalid === 1'b1 && !s_axi_rready;
      rdata_held = {s_axi_rresp, s_axi_rdata};
    end else begin
      bvalid_held = 1'b0;
      rvalid_held = 1'b0;
    end
  end

  // Reset drivers

  logic [7:0] tag_base = '0;

  function automatic void core_reset_falls();
    rst_n = 1'b0;
    core_resets++;
    core_fall_edge = core_edge;
    for (int i = 0; i < 64; i++) sched_state[i] = ENTRY_INVALID;
    for (int i = 0; i < 16; i++) due_edge[i] = -1;
    cur_slot = '0;
    tag_base = '0;
  endfunction

  function automatic void reg_reset_falls();
    s_axi_aresetn = 1'b0;
    reg_resets++;
    hold_before_reset = hold_value;
    hold_value = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
  endfunction

  // Reset point after the next core edge; late selects an edge that is not
  // a register edge.
  task automatic reset_point(bit late);
    @(posedge clk);
    while (next_shared != late) @(posedge clk);
    #(reset_ns);
  endtask

  task automatic core_reset_pulse(int cycles, bit late);
    reset_point(late);
    core_reset_falls();
    repeat (cycles) @(posedge clk);
    #(reset_ns);
    rst_n = 1'b1;
    core_release_edge = core_edge;
  endtask

  task automatic reg_reset_pulse(int cycles, bit late);
    reset_point(late);
    reg_reset_falls();
    repeat (cycles) @(posedge s_axi_aclk);
    if (late) @(posedge clk);
    #(reset_ns);
    s_axi_aresetn = 1'b1;
    reg_release_edge = reg_edge;
  endtask

  // Both pins fall together and each rises at its own minimum length
  task automatic both_reset_pulse(int core_cycles, int reg_cycles, bit late);
    reset_point(late);
    core_reset_falls();
    reg_reset_falls();
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        #(reset_ns);
        rst_n = 1'b1;
        core_release_edge = core_edge;
      end
      begin
        repeat (reg_cycles) @(posedge s_axi_aclk);
        if (late) @(posedge clk);
        #(reset_ns);
        s_axi_aresetn = 1'b1;
        reg_release_edge = reg_edge;
      end
    join
  endtask

  task automatic wait_core_ready();
    while (core_gated(core_edge + 1)) core_step();
  endtask

  task automatic wait_reg_ready();
    while (reg_gated(reg_edge + 1)) reg_step();
  endtask

  task automatic reset_both();
    both_reset_pulse(8, 8, 1'b0);
    wait_core_ready();
    wait_reg_ready();
    reg_step();
  endtask

  // AXI4-Lite master

  int  axi_phase = 0;
  int  axi_delay_max = 0;
  bit  write_busy = 1'b0;
  bit  read_busy = 1'b0;
  int  axi_guard = 3000;

  function automatic int pick_phase(int stream);
    if (axi_phase == 2) return random_range(0, 1, stream);
    return axi_phase;
  endfunction

  task automatic axi_point(int phase);
    if (phase != 0) reg_step_late();
    else reg_step();
  endtask

  // One process per direction runs the handshakes; the request tasks only
  // hand over the access, which keeps the code that calls them small.
  logic [15:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0]  write_strobe = '0;
  logic [1:0]  write_resp = '0;
  bit          write_aborted = 1'b0;
  bit          write_request = 1'b0;
  logic [15:0] read_address = '0;
  logic [31:0] read_data = '0;
  logic [1:0]  read_resp = '0;
  bit          read_aborted = 1'b0;
  bit          read_request = 1'b0;

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] resp,
                           output bit aborted);
    while (write_busy || !s_axi_aresetn) reg_step();
    write_busy = 1'b1;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_request = 1'b1;
    wait (!write_request);
    resp = write_resp;
    aborted = write_aborted;
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] resp, output bit aborted);
    while (read_busy || !s_axi_aresetn) reg_step();
    read_busy = 1'b1;
    read_address = address;
    read_request = 1'b1;
    wait (!read_request);
    data = read_data;
    resp = read_resp;
    aborted = read_aborted;
    read_busy = 1'b0;
  endtask

  initial begin : write_channel
    int resets;
    int phase;
    int aw_wait;
    int w_wait;
    int b_wait;
    int guard;
    bit aw_done;
    bit w_done;
    bit aborted;
    forever begin
      wait (write_request);
      phase = pick_phase(DRAW_WRITE);
      aw_wait = random_range(0, axi_delay_max, DRAW_WRITE);
      w_wait = random_range(0, axi_delay_max, DRAW_WRITE);
      b_wait = random_range(0, axi_delay_max, DRAW_WRITE);
      aw_done = 1'b0;
      w_done = 1'b0;
      aborted = 1'b0;
      write_resp = 2'b11;
      guard = 0;
      resets = reg_resets;
      axi_point(phase);
      while (!(aw_done && w_done)) begin
        if (reg_resets != resets) begin
          aborted = 1'b1;
          break;
        end
        if (!aw_done) begin
          s_axi_awvalid = aw_wait == 0;
          s_axi_awaddr = write_address;
        end
        if (!w_done) begin
          s_axi_wvalid = w_wait == 0;
          s_axi_wdata = write_data;
          s_axi_wstrb = write_strobe;
        end
        @(reg_sample);
        if (reg_resets != resets) begin
          aborted = 1'b1;
          break;
        end
        if (s_axi_awvalid && s_axi_awready === 1'b1) aw_done = 1'b1;
        if (s_axi_wvalid && s_axi_wready === 1'b1) w_done = 1'b1;
        if (aw_wait > 0) aw_wait--;
        if (w_wait > 0) w_wait--;
        axi_point(phase);
        if (reg_resets != resets) begin
          aborted = 1'b1;
          break;
        end
        if (aw_done && w_done) write_outstanding = 1'b1;
        if (aw_done) s_axi_awvalid = 1'b0;
        if (w_done) s_axi_wvalid = 1'b0;
        if (++guard > axi_guard) begin
          fail($sformatf("write to %h: address or data never taken", write_address));
          finish_bench();
        end
      end
      while (!aborted) begin
        s_axi_bready = b_wait == 0;
        @(reg_sample);
        if (reg_resets != resets) begin
          aborted = 1'b1;
          break;
        end
        if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
          write_resp = s_axi_bresp;
          axi_point(phase);
          write_outstanding = 1'b0;
          if (reg_resets == resets) s_axi_bready = 1'b0;
          break;
        end
        if (b_wait > 0) b_wait--;
        axi_point(phase);
        if (reg_resets != resets) begin
          aborted = 1'b1;
          break;
        end
        if (++guard > axi_guard) begin
          fail($sformatf("write to %h: no response", write_address));
          finish_bench();
        end
      end
      write_aborted = aborted;
      write_request = 1'b0;
    end
  end

  initial begin : read_channel
    int resets;
    int phase;
    int r_wait;
    int guard;
    bit ar_done;
    bit aborted;
    forever begin
      wait (read_request);
      phase = pick_phase(DRAW_READ);
      r_wait = random_range(0, axi_delay_max, DRAW_READ);
      ar_done = 1'b0;
      aborted = 1'b0;
      read_resp = 2'b11;
      read_data = 'x;
      guard = 0;
      resets = reg_resets;
      axi_point(phase);
      while (!ar_done) begin
        if (reg_resets != resets) begin
          aborted = 1'b1;
          break;
        end
        s_axi_arvalid = 1'b1;
        s_axi_araddr = read_address;
        @(reg_sample);
        if (reg_resets != resets) begin
          aborted = 1'b1;
          break;
        end
        if (s_axi_arready === 1'b1) ar_done = 1'b1;
        axi_point(phase);
        if (reg_resets != resets) begin
          aborted = 1'b1;
          break;
        end
        if (ar_done) read_outstanding = 1'b1;
        if (ar_done) s_axi_arvalid = 1'b0;
        if (++guard > axi_guard) begin
          fail($sformatf("read of %h: address never taken", read_address));
          finish_bench();
        end
      end
      while (!aborted) begin
        s_axi_rready = r_wait == 0;
        @(reg_sample);
        if (reg_resets != resets) begin
          aborted = 1'b1;
          break;
        end
        if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
          read_resp = s_axi_rresp;
          read_data = s_axi_rdata;
          axi_point(phase);
          read_outstanding = 1'b0;
          if (reg_resets == resets) s_axi_rready = 1'b0;
          break;
        end
        if (r_wait > 0) r_wait--;
        axi_point(phase);
        if (reg_resets != resets) begin
          aborted = 1'b1;
          break;
        end
        if (++guard > axi_guard) begin
          fail($sformatf("read of %h: no response", read_address));
          finish_bench();
        end
      end
      read_aborted = aborted;
      read_request = 1'b0;
    end
  end

  // Hold monitor, just before every register edge
  bit bvalid_before = 1'b0;

  function automatic bit ctrl_write_pending();
    return write_request && write_address == ADDR_CTRL;
  endfunction

  // A strobe cannot know the hold while a CTRL write is in flight, nor
  // while a register reset takes a set hold away.
  function automatic bit hold_unsettled();
    return ctrl_write_pending() || (hold_before_reset && reg_gated(reg_edge + 1));
  endfunction

  always @(reg_sample) begin : hold_monitor
    if (s_axi_bvalid === 1'b1 && !bvalid_before && ctrl_write_pending() &&
        s_axi_bresp === RESP_OKAY) begin
      if (write_strobe[0]) hold_value = write_data[1];
      ctrl_update_edge = reg_core_edge;
      ctrl_updates++;
    end
    bvalid_before = s_axi_bvalid === 1'b1;
  end

  // Accesses with an expected outcome
  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [1:0] resp;
    bit aborted;
    axi_write(address, data, 4'hF, resp, aborted);
    if (aborted || resp !== RESP_OKAY)
      fail($sformatf("write %h to %h: response %b, expected OKAY", data, address, resp));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    logic [1:0] resp;
    bit aborted;
    axi_read(address, data, resp, aborted);
    if (aborted || resp !== RESP_OKAY)
      fail($sformatf("read of %h: response %b, expected OKAY", address, resp));
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("read of %h gave %h, expected %h", address, data, expected));
  endtask

  task automatic expect_write_error(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [1:0] resp;
    bit aborted;
    axi_write(address, data, strobe, resp, aborted);
    if (aborted || resp !== RESP_SLVERR)
      fail($sformatf("write to %h with strobes %b: response %b, expected SLVERR",
                     address, strobe, resp));
  endtask

  task automatic expect_read_error(logic [15:0] address);
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;
    axi_read(address, data, resp, aborted);
    if (aborted || resp !== RESP_SLVERR)
      fail($sformatf("read of %h: response %b, expected SLVERR", address, resp));
  endtask

  // Firmware schedule write, tracked in the shadow
  task automatic write_sched(logic [5:0] address, logic [27:0] entry);
    int resets;
    logic [1:0] resp;
    bit aborted;
    resets = core_resets;
    sched_state[address] = ENTRY_UNKNOWN;
    axi_write(ADDR_SCHED + 16'(4 * address), {4'h0, entry}, 4'hF, resp, aborted);
    if (core_resets != resets) begin
      sched_state[address] = ENTRY_INVALID;
    end else if (!aborted && resp === RESP_OKAY) begin
      sched_state[address] = ENTRY_VALID;
      sched_entry[address] = entry;
    end else begin
      fail($sformatf("schedule write of entry %0d: response %b", address, resp));
    end
  endtask

  task automatic expect_sched(logic [5:0] address);
    logic [31:0] data;
    read_register(ADDR_SCHED + 16'(4 * address), data);
    if (sched_state[address] == ENTRY_VALID && data !== {4'h8, sched_entry[address]})
      fail($sformatf("schedule entry %0d reads %h, expected valid %h", address, data,
                     sched_entry[address]));
    if (sched_state[address] == ENTRY_INVALID && data[31] !== 1'b0)
      fail($sformatf("schedule entry %0d reads %h, expected its flag clear", address, data));
  endtask

  // Symbol strobes

  // A strobe with fields_known clear expects a command if the entry is
  // valid but leaves its fields to the caller.
  task automatic strobe_with(logic [7:0] slot, logic [3:0] index, bit fields_known);
    logic [5:0] address;
    longint sampled;
    int due;
    while (strobe_busy) core_step();
    strobe_busy = 1'b1;
    core_step();
    while (core_edge + 1 < last_strobe_edge + 8) core_step();
    sampled = core_edge + 1;
    address = {slot[1:0], index};
    due = int'((sampled + 4) % 16);
    due_edge[due] = sampled + 4;
    due_fields[due] = fields_known;
    due_entry[due] = sched_entry[address];
    if (core_gated(sampled)) begin
      due_known[due] = 1'b1;
      due_valid[due] = 1'b0;
    end else begin
      due_known[due] = sched_state[address] != ENTRY_UNKNOWN;
      due_valid[due] = sched_state[address] == ENTRY_VALID;
      if (sched_state[address] == ENTRY_VALID && hold_unsettled())
        sched_state[address] = ENTRY_UNKNOWN;
      else if (sched_state[address] == ENTRY_VALID && !hold_value)
        sched_state[address] = ENTRY_INVALID;
      cur_slot = slot;
    end
    expect_known = due_known[due];
    expect_valid = due_valid[due];
    sym_strobe = 1'b1;
    sym_slot = slot;
    sym_index = index;
    last_strobe_edge = sampled;
    core_step();
    sym_strobe = 1'b0;
    sym_slot = 8'(random_word(DRAW_STROBE));
    sym_index = 4'(random_word(DRAW_STROBE));
    expect_known = 1'b0;
    expect_valid = 1'b0;
    strobe_busy = 1'b0;
  endtask

  task automatic strobe(logic [7:0] slot, logic [3:0] index);
    strobe_with(slot, index, 1'b1);
  endtask

  // Strobe of an entry whose state the caller tracks itself
  task automatic strobe_unknown(logic [7:0] slot, logic [3:0] index, bit valid_known,
                                bit valid);
    sched_state[{slot[1:0], index}] = valid_known ? (valid ? ENTRY_VALID : ENTRY_INVALID)
                                                  : ENTRY_UNKNOWN;
    strobe_with(slot, index, 1'b0);
  endtask

  // Scenario files

  logic [47:0] cfg_lines [0:1023];
  logic [75:0] beat_lines [0:4095];
  logic [31:0] result_lines [0:1023];
  logic [35:0] sched_lines [0:127];
  logic [31:0] count_lines [0:7];
  logic [31:0] meta_lines [0:7];
  string       case_name = "";
  int          cfg_count = 0;
  int          beat_count = 0;
  int          record_count = 0;
  int          sched_count = 0;

  task automatic load_case(string name);
    cfg_lines[0] = '1;
    beat_lines[0] = '1;
    result_lines[0] = '1;
    sched_lines[0] = '1;
    count_lines[0] = '1;
    meta_lines[0] = '1;
    $readmemh({"tests/cases/", name, "_cfg.hex"}, cfg_lines);
    $readmemh({"tests/cases/", name, "_beats.hex"}, beat_lines);
    $readmemh({"tests/cases/", name, "_results.hex"}, result_lines);
    $readmemh({"tests/cases/", name, "_sched.hex"}, sched_lines);
    $readmemh({"tests/cases/", name, "_counts.hex"}, count_lines);
    $readmemh({"tests/cases/", name, "_meta.hex"}, meta_lines);
    if (cfg_lines[0] === '1 || $isunknown(cfg_lines[0]) || cfg_lines[0] > 1023 ||
        beat_lines[0] === '1 || $isunknown(beat_lines[0]) || beat_lines[0] > 4095 ||
        result_lines[0] === '1 || $isunknown(result_lines[0]) || result_lines[0] > 146 ||
        sched_lines[0] === '1 || $isunknown(sched_lines[0]) || sched_lines[0] > 64 ||
        count_lines[0] !== 32'd5 || meta_lines[0] !== 32'd4) begin
      fail({"cannot read the vectors of ", name});
      finish_bench();
    end
    case_name = name;
    cfg_count = int'(cfg_lines[0]);
    beat_count = int'(beat_lines[0]);
    record_count = int'(result_lines[0]);
    sched_count = int'(sched_lines[0]);
    if (int'(meta_lines[4]) != record_count) begin
      fail({"record count of ", name, " disagrees with its meta file"});
      finish_bench();
    end
  endtask

  function automatic logic [31:0] expected_word(int record, int word);
    logic [31:0] value;
    value = result_lines[1 + 7 * record + word];
    if (word == 0) value[31:24] = value[31:24] + tag_base;
    return value;
  endfunction

  // Mask words that the configuration writes
  function automatic int masks_written();
    int words;
    logic [15:0] address;
    words = 0;
    for (int i = 1; i <= cfg_count; i++) begin
      address = cfg_lines[i][47:32];
      if (address >= ADDR_MASK && int'(address - ADDR_MASK) / 32 + 1 > words)
        words = int'(address - ADDR_MASK) / 32 + 1;
    end
    return words;
  endfunction

  // LLR stream

  int  gap_max = 3;
  int  gap_percent = 30;
  bit  stream_stop = 1'b0;

  // Offers beats first to first + count - 1 and returns once all are taken
  task automatic stream_beats(int first, int count);
    int gap;
    int guard;
    bit taken;
    for (int i = first; i < first + count; i++) begin
      if (stream_stop) break;
      gap = (random_range(0, 99, DRAW_LLR) < gap_percent) ? random_range(1, gap_max, DRAW_LLR) : 0;
      if (gap > 0) begin
        llr_valid = 1'b0;
        llr_data = {random_word(DRAW_LLR), random_word(DRAW_LLR)};
        core_steps(gap);
      end
      llr_valid = 1'b1;
      llr_data = beat_lines[1 + i][63:0];
      llr_slot = beat_lines[1 + i][71:64];
      llr_last = beat_lines[1 + i][72];
      guard = 0;
      taken = 1'b0;
      while (!taken) begin
        @(core_sample);
        taken = llr_ready === 1'b1;
        core_step();
        if (++guard > 200000) begin
          fail($sformatf("beat %0d of %s never taken", i, case_name));
          finish_bench();
        end
      end
    end
    llr_valid = 1'b0;
    llr_last = 1'b0;
  endtask

  // Offers one beat right away and returns after it is taken
  task automatic offer_beat(logic [63:0] data, logic last, logic [7:0] slot);
    bit taken;
    int guard;
    llr_valid = 1'b1;
    llr_data = data;
    llr_last = last;
    llr_slot = slot;
    taken = 1'b0;
    guard = 0;
    while (!taken) begin
      @(core_sample);
      taken = llr_ready === 1'b1;
      core_step();
      if (++guard > 100000) begin
        fail("beat never taken");
        finish_bench();
      end
    end
    llr_valid = 1'b0;
    llr_last = 1'b0;
  endtask

  // Records

  longint record_times [0:63];
  bit     irq_reader = 1'b0;
  int     reader_guard = 100000;

  task automatic status_count(output int count, output bit busy);
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    count = int'(status[6:4]);
    busy = status[0];
    if (status[1] !== 1'b0) fail("STATUS.core_reset set outside a core reset");
    if (count > 4) fail($sformatf("STATUS result count %0d beyond the queue depth", count));
  endtask

  // Reads the head record into words 0 to 7 (RQ_TIME is word 7)
  task automatic read_head(output logic [31:0] words [8]);
    read_register(ADDR_RQ_INFO, words[0]);
    read_register(ADDR_RQ_METRIC, words[1]);
    for (int j = 0; j < 5; j++) read_register(ADDR_RQ_PAY + 16'(4 * j), words[2 + j]);
    read_register(ADDR_RQ_TIME, words[7]);
  endtask

  // Schedule entries of a visible record must already be valid
  task automatic check_record_entries(int record, logic [31:0] words [8]);
    logic [5:0][5:0]  addresses;
    logic [5:0][27:0] entries;
    logic [5:0][5:0]  later_addresses;
    logic [5:0][27:0] later_entries;
    logic [31:0] data;
    logic [31:0] later [8];
    int writes;
    int later_writes;
    bit matched;
    writes = record_writes(words[0], words[1],
                           {words[2], words[3], words[4], words[5], words[6]},
                           addresses, entries);
    for (int w = 0; w < writes; w++) begin
      read_register(ADDR_SCHED + 16'(4 * addresses[w]), data);
      matched = data === {4'h8, entries[w]};
      for (int r = record + 1; r < record_count && !matched; r++) begin
        for (int j = 0; j < 7; j++) later[j] = expected_word(r, j);
        later_writes = record_writes(later[0], later[1], {later[2], later[3], later[4],
                                     later[5], later[6]}, later_addresses, later_entries);
        for (int v = 0; v < later_writes; v++)
          if (later_addresses[v] == addresses[w] && data === {4'h8, later_entries[v]})
            matched = 1'b1;
      end
      if (!matched)
        fail($sformatf("record %0d of %s is visible but schedule entry %0d reads %h, expected %h",
                       record, case_name, addresses[w], data, {4'h8, entries[w]}));
    end
  endtask

  task automatic wait_record();
    int count;
    bit busy;
    int guard;
    guard = 0;
    if (irq_reader) begin
      while (irq !== 1'b1) begin
        reg_step();
        if (++guard > reader_guard * 4) begin
          fail({"irq never rose for a record of ", case_name});
          finish_bench();
        end
      end
    end
    count = 0;
    while (count == 0) begin
      status_count(count, busy);
      if (count == 0) reg_steps(random_range(0, 3, DRAW_RECORDS));
      if (++guard > reader_guard) begin
        fail({"a record of ", case_name, " never arrived"});
        finish_bench();
      end
    end
  endtask

  task automatic read_records();
    logic [31:0] words [8];
    logic [31:0] irq_status;
    for (int r = 0; r < record_count; r++) begin
      wait_record();
      read_register(ADDR_IRQ_STATUS, irq_status);
      if (irq_status[IRQ_RESULT] !== 1'b1)
        fail("IRQ_STATUS.result clear while the result queue holds a record");
      read_head(words);
      for (int j = 0; j < 7; j++)
        if (words[j] !== expected_word(r, j))
          fail($sformatf("%s record %0d word %0d is %h, expected %h", case_name, r, j,
                         words[j], expected_word(r, j)));
      check_record_entries(r, words);
      record_times[r] = longint'(words[7]);
      write_register(ADDR_RQ_POP, 32'h0);
    end
  endtask

  // Reader that lets the result queue fill before it pops, at every fourth
  // record and at random, and otherwise pops after a random wait. A record
  // that was not in the full queue must carry a later RQ_TIME than a CYCLE
  // read while the queue was full.
  bit reader_holds = 1'b0;
  int queue_fills = 0;

  task automatic read_records_held();
    logic [31:0] words [8];
    logic [31:0] cycle;
    logic [31:0] full_cycle [0:149];
    bit          seen_full [0:149];
    int count;
    bit busy;
    int kept;
    int wanted;
    int remaining;
    int guard;
    for (int r = 0; r < record_count; r++) seen_full[r] = 1'b0;
    kept = 0;
    queue_fills = 0;
    for (int r = 0; r < record_count; r++) begin
      remaining = record_count - r;
      if (r % 4 == 0 || random_range(0, 2, DRAW_RECORDS) == 0) begin
        wanted = remaining < 4 ? remaining : 4;
      end else begin
        reg_steps(random_range(0, 600, DRAW_RECORDS));
        wanted = 1;
      end
      count = 0;
      guard = 0;
      while (count < wanted) begin
        status_count(count, busy);
        if (count < kept)
          fail($sformatf("result count fell from %0d to %0d without a pop", kept, count));
        if (count > remaining)
          fail($sformatf("result count %0d with %0d records of %s left", count, remaining,
                         case_name));
        kept = count;
        if (++guard > reader_guard) begin
          fail($sformatf("result queue of %s never held %0d records", case_name, wanted));
          finish_bench();
        end
      end

      // Full queue: the next posting must wait for the pop
      if (count == 4) begin
        read_register(ADDR_CYCLE, cycle);
        queue_fills++;
        if (r + 4 < record_count) begin
          seen_full[r + 4] = 1'b1;
          full_cycle[r + 4] = cycle;
        end
        status_count(count, busy);
        if (count != 4) fail($sformatf("full result queue dropped to %0d without a pop", count));
      end

      read_head(words);
      for (int j = 0; j < 7; j++)
        if (words[j] !== expected_word(r, j))
          fail($sformatf("%s record %0d word %0d is %h, expected %h (%0d in the queue)", case_name,
                         r, j, words[j], expected_word(r, j), count));
      if (seen_full[r] && words[7] <= full_cycle[r])
        fail($sformatf("%s record %0d posted at cycle %0d, but the queue was full at cycle %0d",
                       case_name, r, words[7], full_cycle[r]));
      if (r > 0 && r < 64 && words[7] <= 32'(record_times[r - 1]))
        fail($sformatf("%s record %0d posted at cycle %0d, before the record ahead of it",
                       case_name, r, words[7]));
      check_record_entries(r, words);
      if (r < 64) record_times[r] = longint'(words[7]);
      write_register(ADDR_RQ_POP, 32'h0);
      kept = count - 1;
    end
    note($sformatf("result queue of %s held full %0d times", case_name, queue_fills));
  endtask

  task automatic wait_idle();
    int count;
    bit busy;
    int guard;
    busy = 1'b1;
    guard = 0;
    while (busy) begin
      status_count(count, busy);
      if (++guard > reader_guard) begin
        fail({"block never went idle after ", case_name});
        finish_bench();
      end
    end
    if (count != 0) fail($sformatf("%0d records beyond the expected ones", count));
  endtask

  // Scenario run

  bit  scenario_reset = 1'b1;
  bit  scenario_configure = 1'b1;
  bit  mask_traffic = 1'b0;
  bit  mask_traffic_run = 1'b0;
  int  start_shift = -1;
  logic [15:0] count_base [5];

  localparam logic [15:0] COUNT_ADDRESSES [5] = '{ADDR_DONE_COUNT, ADDR_FAIL_COUNT,
      ADDR_LATE_COUNT, ADDR_SKIP_COUNT, ADDR_DROP_COUNT};

  task automatic read_counts(output logic [15:0] counts [5]);
    logic [31:0] data;
    for (int i = 0; i < 5; i++) begin
      read_register(COUNT_ADDRESSES[i], data);
      if (data[31:16] !== 16'h0) fail($sformatf("counter %h has bits above 15 set", COUNT_ADDRESSES[i]));
      counts[i] = data[15:0];
    end
  endtask

  task automatic configure_case();
    for (int i = 1; i <= cfg_count; i++)
      write_register(cfg_lines[i][47:32], cfg_lines[i][31:0]);
  endtask

  // Firmware traffic on the mask memory while the decoder runs: reads of
  // words in use and writes of a spare word.
  task automatic run_mask_traffic();
    int used;
    int spare;
    int lane;
    int word;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] spare_value;
    used = masks_written();
    spare = used < 64 ? 63 : -1;
    spare_value = 32'h0;
    while (mask_traffic_run) begin
      if (used > 0) begin
        lane = random_range(0, 7, DRAW_MASK);
        word = random_range(0, used - 1, DRAW_MASK);
        for (int i = 1; i <= cfg_count; i++)
          if (cfg_lines[i][47:32] == ADDR_MASK + 16'(32 * word + 4 * lane))
            begin
              read_register(cfg_lines[i][47:32], data);
              expected = cfg_lines[i][31:0];
              if (data !== expected)
                fail($sformatf("mask word at %h reads %h during decoding, expected %h",
                               cfg_lines[i][47:32], data, expected));
              break;
            end
      end
      if (spare >= 0) begin
        lane = random_range(0, 7, DRAW_MASK);
        spare_value = random_word(DRAW_MASK);
        write_register(ADDR_MASK + 16'(32 * spare + 4 * lane), spare_value);
        expect_read(ADDR_MASK + 16'(32 * spare + 4 * lane), spare_value);
      end
    end
  endtask

  function automatic int side_records();
    int side;
    side = 0;
    for (int r = 0; r < record_count; r++) if (result_lines[1 + 7 * r][7]) side++;
    return side;
  endfunction

  task automatic check_counts();
    logic [15:0] counts [5];
    bit wrong;
    wrong = 1'b0;
    read_counts(counts);
    for (int i = 0; i < 5; i++)
      if (counts[i] - count_base[i] !== count_lines[1 + i][15:0]) begin
        wrong = 1'b1;
        fail($sformatf("%s counter %h moved by %0d, expected %0d", case_name, COUNT_ADDRESSES[i],
                       counts[i] - count_base[i], count_lines[1 + i]));
      end

    // Tell a late count after an early idle from a lost one
    if (wrong) begin
      core_steps(3000);
      read_counts(counts);
      note($sformatf("3000 cycles later the counters have moved by %0d %0d %0d %0d %0d",
                     counts[0] - count_base[0], counts[1] - count_base[1],
                     counts[2] - count_base[2], counts[3] - count_base[3],
                     counts[4] - count_base[4]));
    end
    count_base = counts;
  endtask

  task automatic check_schedule_readback();
    logic [31:0] data;
    logic [31:0] expected;
    bit listed;
    for (int address = 0; address < 64; address++) begin
      read_register(ADDR_SCHED + 16'(4 * address), data);
      listed = 1'b0;
      for (int i = 1; i <= sched_count; i++) begin
        if (int'(sched_lines[i][34:29]) == address) begin
          listed = 1'b1;
          expected = {sched_lines[i][28], 3'b000, sched_lines[i][27:20] + tag_base,
                      sched_lines[i][19:0]};
          if (data !== expected)
            fail($sformatf("%s schedule entry %0d reads %h, expected %h", case_name, address,
                           data, expected));
          sched_state[address] = ENTRY_VALID;
          sched_entry[address] = expected[27:0];
        end
      end
      if (!listed && sched_state[address] == ENTRY_INVALID && data[31] !== 1'b0)
        fail($sformatf("%s schedule entry %0d reads %h, expected its flag clear", case_name,
                       address, data));
      if (!listed && sched_state[address] == ENTRY_VALID && data !== {4'h8, sched_entry[address]})
        fail($sformatf("%s schedule entry %0d reads %h, expected %h", case_name, address, data,
                       {4'h8, sched_entry[address]}));
      if (!listed && sched_state[address] == ENTRY_UNKNOWN) begin
        sched_state[address] = data[31] ? ENTRY_VALID : ENTRY_INVALID;
        sched_entry[address] = data[27:0];
      end
    end
  endtask

  // Interrupt causes of the scenario and the interrupt line
  task automatic check_irq_causes();
    logic [31:0] status;
    logic [4:0] expected;
    int drops;
    expected = '0;
    drops = int'(count_lines[5]);
    expected[IRQ_SLOT_DROP] = drops > 0;
    expected[IRQ_DCI_LATE] = count_lines[3] > 0;
    expected[IRQ_CRC_FAIL] = count_lines[2] > 0;
    expected[IRQ_SLOT_DONE] = int'(meta_lines[3]) > drops;
    read_register(ADDR_IRQ_STATUS, status);
    if (status !== {27'h0, expected})
      fail($sformatf("%s IRQ_STATUS is %h, expected %h", case_name, status, expected));
    write_register(ADDR_IRQ_ENABLE, 32'h1F);
    reg_steps(3);
    if (irq !== |expected) fail($sformatf("irq is %b with IRQ_STATUS %h enabled", irq, status));
    write_register(ADDR_IRQ_STATUS, 32'h1F);
    reg_steps(3);
    if (irq !== 1'b0) fail("irq stays high after every cause is cleared");
    expect_read(ADDR_IRQ_STATUS, 32'h0);
  endtask

  task automatic scenario_body(string name);
    logic [7:0] row;
    load_case(name);
    note({"scenario ", name});
    if (scenario_reset) begin
      reset_both();
      for (int i = 0; i < 5; i++) count_base[i] = '0;
    end
    if (scenario_configure) configure_case();
    write_register(ADDR_IRQ_ENABLE, irq_reader ? 32'h01 : 32'h00);
    write_register(ADDR_IRQ_STATUS, 32'h1E);
    cur_slot = meta_lines[1][7:0];
    strobe(cur_slot, 4'd0);
    if (start_shift >= 0) begin
      reg_step();
      core_steps(start_shift);
    end
    mask_traffic_run = mask_traffic;
    fork
      stream_beats(0, beat_count);
      begin
        if (reader_holds) read_records_held();
        else read_records();
        mask_traffic_run = 1'b0;
      end
      if (mask_traffic) run_mask_traffic();
    join
    wait_idle();
    expect_read_error(ADDR_RQ_POP);
    check_counts();
    check_irq_causes();
    check_schedule_readback();

    // Entries applied by strobes, which then clear them
    for (int i = 1; i <= sched_count && i <= 8; i++) begin
      row = 8'(sched_lines[i][34:33]);
      strobe({cur_slot[7:2], row[1:0]}, sched_lines[i][32:29]);
    end
    for (int i = 1; i <= sched_count && i <= 8; i++) expect_sched(sched_lines[i][34:29]);
    tag_base = tag_base + 8'(side_records());
  endtask

  // Figure of the throughput workload
  task automatic report_candidate_cycles();
    longint span;
    if (record_count < 2) begin
      fail("workload has fewer than two records");
      return;
    end
    span = record_times[record_count - 1] - record_times[0];
    $display("FIGURE candidate_cycles %0d", (span + (record_count - 1) / 2) / (record_count - 1));
    for (int r = 1; r < record_count; r++)
      note($sformatf("record %0d after %0d core cycles", r, record_times[r] - record_times[r - 1]));
  endtask

  // Scenario runs and sweep passes are called from many tests, so one
  // process serves them and the callers stay small.
  int    service = 0;
  string service_name = "";
  int    service_shift = 0;

  localparam int SERVICE_SCENARIO = 1;
  localparam int SERVICE_PASS = 2;

  task automatic run_scenario(string name);
    service_name = name;
    service = SERVICE_SCENARIO;
    wait (service == 0);
  endtask

  task automatic start_pass(int shift);
    service_shift = shift;
    service = SERVICE_PASS;
    wait (service == 0);
  endtask

  initial begin : services
    forever begin
      wait (service != 0);
      if (service == SERVICE_SCENARIO) scenario_body(service_name);
      else start_pass_body(service_shift);
      service = 0;
    end
  end

  // Throughput workload

  task automatic test_workload();
    gap_percent = 0;
    axi_delay_max = 0;
    axi_phase = 2;
    run_scenario("workload");
    report_candidate_cycles();
  endtask

  // Model scenarios

  // A name given twice in a row runs again without a reset, so tags and
  // counters carry over.
  task automatic test_vectors(string cases);
    string names [$];
    string name;
    string previous;
    int start;
    start = 0;
    for (int i = 0; i <= cases.len(); i++) begin
      if (i == cases.len() || cases[i] == ",") begin
        if (i > start) names.push_back(cases.substr(start, i - 1));
        start = i + 1;
      end
    end
    if (names.size() == 0) fail("no cases given (+cases=NAME,NAME)");
    previous = "";
    for (int i = 0; i < names.size(); i++) begin
      name = names[i];
      scenario_reset = name != previous;
      irq_reader = i % 2 == 1;
      mask_traffic = i % 3 == 0;
      axi_phase = 2;
      axi_delay_max = 2;
      gap_max = 4;
      gap_percent = 30;
      run_scenario(name);
      previous = name;
    end
    irq_reader = 1'b0;
    mask_traffic = 1'b0;
    scenario_reset = 1'b1;
  endtask

  // Register map and AXI responses

  localparam logic [15:0] RW_ADDRESSES [5] = '{ADDR_CTRL, ADDR_IRQ_ENABLE, ADDR_NUM_CCE,
      ADDR_NUM_CAND, ADDR_SCR_ID};

  function automatic logic [15:0] rw_address(int i);
    if (i < 5) return RW_ADDRESSES[i];
    if (i == 5) return ADDR_SCR_RNTI;
    if (i == 6) return ADDR_CRC_RNTI;
    if (i < 15) return ADDR_CCE_MAP + 16'(4 * (i - 7));
    return ADDR_CAND + 16'(4 * (i - 15));
  endfunction

  localparam int RW_COUNT = 31;

  task automatic check_reset_values();
    logic [31:0] data;
    expect_read(ADDR_ID, ID_VALUE);
    for (int i = 0; i < RW_COUNT; i++) expect_read(rw_address(i), 32'h0);
    expect_read(ADDR_STATUS, 32'h0);
    expect_read(ADDR_IRQ_STATUS, 32'h0);
    for (int i = 0; i < 5; i++) expect_read(COUNT_ADDRESSES[i], 32'h0);
    for (int i = 0; i < 8; i++) expect_read(ADDR_RQ_INFO + 16'(4 * i), 32'h0);
    if (irq !== 1'b0) fail("irq high after reset");
  endtask

  task automatic check_cycle_counter();
    logic [31:0] first;
    logic [31:0] second;
    longint first_edge;
    read_register(ADDR_CYCLE, first);
    first_edge = core_edge;
    reg_steps(20);
    read_register(ADDR_CYCLE, second);
    if (second - first < 32'(core_edge - first_edge - 16) || second - first > 32'(core_edge - first_edge + 16))
      fail($sformatf("CYCLE moved by %0d over %0d core cycles", second - first,
                     core_edge - first_edge));
  endtask

  task automatic check_register_fields();
    logic [15:0] address;
    logic [31:0] bits;
    for (int i = 0; i < RW_COUNT; i++) begin
      address = rw_address(i);

      // A1 expectation: CTRL.sched_hold makes bits 1 and 0 writable
      bits = address == ADDR_CTRL ? 32'h0000_0003 : writable_bits(address);
      write_register(address, 32'hFFFF_FFFF);
      expect_read(address, bits);
      expect_write_strobes(address, 32'h0, 4'b0101, bits & 32'hFF00_FF00);
      expect_write_strobes(address, 32'hA5C3_5A3C, 4'b1010, bits & 32'hA500_5A00);
      expect_write_strobes(address, 32'hFFFF_FFFF, 4'b0000, bits & 32'hA500_5A00);
      write_register(address, 32'h0);
      expect_read(address, 32'h0);
    end
    if (irq !== 1'b0) fail("irq high with IRQ_STATUS clear");
  endtask

  task automatic expect_write_strobes(logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                                      logic [31:0] expected);
    logic [1:0] resp;
    bit aborted;
    axi_write(address, data, strobe, resp, aborted);
    if (aborted || resp !== RESP_OKAY)
      fail($sformatf("write to %h with strobes %b: response %b", address, strobe, resp));
    expect_read(address, expected);
  endtask

  localparam int UNMAPPED_COUNT = 16;
  localparam logic [15:0] UNMAPPED [UNMAPPED_COUNT] = '{16'h0028, 16'h003C, 16'h0060, 16'h007C,
      16'h00C0, 16'h00FC, 16'h0118, 16'h011C, 16'h0144, 16'h0200, 16'h07FC, 16'h0900,
      16'h0FFC, 16'h1800, 16'h4000, 16'hFFFC};

  localparam int READ_ONLY_COUNT = 16;
  localparam logic [15:0] READ_ONLY [READ_ONLY_COUNT] = '{ADDR_ID, ADDR_STATUS, ADDR_DONE_COUNT,
      ADDR_FAIL_COUNT, ADDR_LATE_COUNT, ADDR_DROP_COUNT, ADDR_SKIP_COUNT, ADDR_CYCLE,
      ADDR_RQ_INFO, ADDR_RQ_METRIC, ADDR_RQ_TIME, ADDR_RQ_PAY, ADDR_RQ_PAY + 16'h4,
      ADDR_RQ_PAY + 16'h8, ADDR_RQ_PAY + 16'hC, ADDR_RQ_PAY + 16'h10};

  task automatic check_error_responses();
    logic [31:0] mask_word;

    // Misaligned
    expect_write_error(ADDR_CTRL + 16'h1, 32'h1, 4'hF);
    expect_write_error(ADDR_NUM_CCE + 16'h2, 32'h3F, 4'hF);
    expect_read_error(ADDR_ID + 16'h2);
    expect_read_error(ADDR_DONE_COUNT + 16'h1);
    expect_write_error(ADDR_SCHED + 16'h2, 32'h0FFF_FFFF, 4'hF);
    expect_write_error(ADDR_MASK + 16'h3, 32'hFFFF_FFFF, 4'hF);
    expect_read_error(ADDR_MASK + 16'h1);
    expect_read(ADDR_CTRL, 32'h0);
    expect_read(ADDR_NUM_CCE, 32'h0);
    expect_sched(6'd0);

    // Unmapped
    for (int i = 0; i < UNMAPPED_COUNT; i++) begin
      expect_read_error(UNMAPPED[i]);
      expect_write_error(UNMAPPED[i], 32'hFFFF_FFFF, 4'hF);
    end

    // Read-only, and RQ_POP, which is write-only
    for (int i = 0; i < READ_ONLY_COUNT; i++) expect_write_error(READ_ONLY[i], 32'hFFFF_FFFF, 4'hF);
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_STATUS, 32'h0);
    for (int i = 0; i < 5; i++) expect_read(COUNT_ADDRESSES[i], 32'h0);
    expect_read_error(ADDR_RQ_POP);

    // Windows take whole words only
    write_register(ADDR_MASK + 16'h20 * 16'd5 + 16'h8, 32'h1357_9BDF);
    expect_write_error(ADDR_MASK + 16'h20 * 16'd5 + 16'h8, 32'hFFFF_FFFF, 4'b1110);
    expect_write_error(ADDR_MASK + 16'h20 * 16'd5 + 16'h8, 32'hFFFF_FFFF, 4'b0001);
    expect_write_error(ADDR_MASK + 16'h20 * 16'd5 + 16'h8, 32'hFFFF_FFFF, 4'b0000);
    read_register(ADDR_MASK + 16'h20 * 16'd5 + 16'h8, mask_word);
    if (mask_word !== 32'h1357_9BDF) fail($sformatf("partial mask write changed the word to %h", mask_word));
    expect_write_error(ADDR_SCHED + 16'h4 * 16'd9, 32'h0FFF_FFFF, 4'b0111);
    expect_write_error(ADDR_SCHED + 16'h4 * 16'd9, 32'h0FFF_FFFF, 4'b1000);
    expect_write_error(ADDR_SCHED + 16'h4 * 16'd9, 32'h0FFF_FFFF, 4'b0000);
    expect_sched(6'd9);

    // Empty result queue
    expect_write_error(ADDR_RQ_POP, 32'h0, 4'hF);
    expect_read(ADDR_STATUS, 32'h0);
  endtask

  task automatic check_windows();
    logic [31:0] values [8];
    for (int word = 0; word < 64; word += 21) begin
      for (int lane = 0; lane < 8; lane++) begin
        values[lane] = random_word() ^ 32'(word * 8 + lane);
        write_register(ADDR_MASK + 16'(32 * word + 4 * lane), values[lane]);
      end
      for (int lane = 0; lane < 8; lane++)
        expect_read(ADDR_MASK + 16'(32 * word + 4 * lane), values[lane]);
    end

    // Bits 30 to 28 of a schedule write are not stored
    sched_state[6'd17] = ENTRY_UNKNOWN;
    write_register(ADDR_SCHED + 16'h4 * 16'd17, 32'hFABC_DEF1);
    sched_state[6'd17] = ENTRY_VALID;
    sched_entry[6'd17] = 28'hABC_DEF1;
    expect_read(ADDR_SCHED + 16'h4 * 16'd17, 32'h8ABC_DEF1);
    for (int address = 0; address < 64; address += 7)
      write_sched(6'(address), 28'(random_word()));
    for (int address = 0; address < 64; address++) expect_sched(6'(address));
  endtask

  // Interrupt causes from dropped CORESETs
  task automatic check_interrupts();
    logic [31:0] data;
    write_register(ADDR_NUM_CCE, 32'd1);
    offer_beat(64'h0102_0304_0506_0708, 1'b1, 8'd3);
    reg_steps(8);
    expect_read(ADDR_DROP_COUNT, 32'd1);
    expect_read(ADDR_IRQ_STATUS, 32'h2);
    if (irq !== 1'b0) fail("irq high with every cause disabled");
    write_register(ADDR_IRQ_ENABLE, 32'h1D);
    reg_steps(3);
    if (irq !== 1'b0) fail("irq high for a disabled cause");
    write_register(ADDR_IRQ_ENABLE, 32'h02);
    reg_steps(3);
    if (irq !== 1'b1) fail("irq low with slot_drop set and enabled");
    write_register(ADDR_IRQ_STATUS, 32'h1);
    write_register(ADDR_IRQ_STATUS, 32'h0);
    expect_read(ADDR_IRQ_STATUS, 32'h2);
    write_register(ADDR_IRQ_STATUS, 32'h2);
    expect_read(ADDR_IRQ_STATUS, 32'h0);
    reg_steps(3);
    if (irq !== 1'b0) fail("irq high after slot_drop was cleared");

    // Overlong CORESET: 512 beats and the rest up to llr_last are one drop
    for (int i = 0; i < 520; i++) begin
      offer_beat({random_word(), random_word()}, i == 519, 8'd4);
    end
    reg_steps(8);
    expect_read(ADDR_DROP_COUNT, 32'd2);
    read_register(ADDR_IRQ_STATUS, data);
    if (data !== 32'h2) fail($sformatf("IRQ_STATUS %h after an overlong CORESET", data));
    write_register(ADDR_IRQ_STATUS, 32'h1F);
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    write_register(ADDR_NUM_CCE, 32'h0);
  endtask

  // Core-domain accesses while the core is held in reset
  task automatic check_core_reset_access();
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;
    write_register(ADDR_MASK + 16'h4, 32'h2468_ACE0);
    write_sched(6'd33, 28'h1234567);
    fork
      core_reset_pulse(150, 1'b0);
      begin
        core_steps(8);
        read_register(ADDR_STATUS, data);
        if (data[1] !== 1'b1) fail($sformatf("STATUS.core_reset clear in a core reset (%h)", data));
        expect_read_error(ADDR_DONE_COUNT);
        expect_read_error(ADDR_SCHED + 16'h4 * 16'd33);
        expect_write_error(ADDR_MASK + 16'h4, 32'hFFFF_0000, 4'hF);
        expect_write_error(ADDR_SCHED + 16'h4 * 16'd34, 32'h0765_4321, 4'hF);
        expect_write_error(ADDR_RQ_POP, 32'h0, 4'hF);
        write_register(ADDR_SCR_ID, 32'h0000_BEEF);
        expect_read(ADDR_SCR_ID, 32'h0000_BEEF);
        write_register(ADDR_SCR_ID, 32'h0);
      end
    join
    wait_core_ready();
    reg_step();
    expect_read(ADDR_STATUS, 32'h0);
    expect_read(ADDR_MASK + 16'h4, 32'h2468_ACE0);
    expect_sched(6'd33);
    expect_sched(6'd34);
    axi_read(ADDR_SCHED + 16'h4 * 16'd33, data, resp, aborted);
    if (resp !== RESP_OKAY || data[31] !== 1'b0)
      fail($sformatf("schedule entry 33 reads %h after a core reset", data));
  endtask

  // Write and read presented in the same register cycle: the write goes first
  task automatic check_write_before_read(logic [15:0] address, logic [31:0] value,
                                         logic [31:0] expected);
    logic [31:0] data;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    bit write_aborted;
    bit read_aborted;
    reg_step();
    fork
      axi_write(address, value, 4'hF, write_resp, write_aborted);
      axi_read(address, data, read_resp, read_aborted);
    join
    if (write_resp !== RESP_OKAY || read_resp !== RESP_OKAY)
      fail($sformatf("write and read of %h together: responses %b and %b", address, write_resp,
                     read_resp));
    if (data !== expected)
      fail($sformatf("read of %h beside a write gave %h, expected the new value %h", address,
                     data, expected));
  endtask

  task automatic test_registers();
    axi_phase = 2;
    axi_delay_max = 2;
    check_reset_values();
    check_cycle_counter();
    check_register_fields();
    check_error_responses();
    check_windows();
    check_interrupts();
    check_core_reset_access();
    axi_delay_max = 0;
    for (int phase = 0; phase < 2; phase++) begin
      axi_phase = phase;
      check_write_before_read(ADDR_NUM_CAND, 32'h0000_0015 + 32'(phase), 32'h0000_0015 + 32'(phase));
      check_write_before_read(ADDR_MASK + 16'h44, 32'hC0DE_0000 + 32'(phase), 32'hC0DE_0000 + 32'(phase));
      sched_state[6'd40] = ENTRY_UNKNOWN;
      check_write_before_read(ADDR_SCHED + 16'h4 * 16'd40, 32'h0ABC_0000 + 32'(phase),
                              32'h8ABC_0000 + 32'(phase));
      sched_state[6'd40] = ENTRY_VALID;
      sched_entry[6'd40] = 28'hABC_0000 + 28'(phase);
    end
    write_register(ADDR_NUM_CAND, 32'h0);
  endtask

  // Beam schedule

  // A strobe meets a firmware write of the same entry. Sweeping the strobe
  // over the write shows each order once; the strobe must never apply the
  // new entry and leave it valid, nor lose it.
  task automatic sweep_strobe_write(bit old_valid);
    logic [5:0] address;
    logic [27:0] old_entry;
    logic [27:0] new_entry;
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;
    int beams_before;
    int outcome;
    int last_outcome;
    int transitions;
    int first_outcome;
    address = 6'd23;
    last_outcome = -1;
    transitions = 0;
    first_outcome = -1;
    for (int offset = 0; offset < 24; offset++) begin
      old_entry = 28'(random_word());
      new_entry = ~old_entry;
      if (old_valid) begin
        write_sched(address, old_entry);
      end else begin
        write_sched(address, old_entry);
        strobe(8'd1, 4'd7);
      end
      core_steps(10);
      reg_step();
      beams_before = beam_count;
      fork
        axi_write(ADDR_SCHED + 16'h4 * 16'(address), {4'h0, new_entry}, 4'hF, resp, aborted);
        begin
          core_steps(offset);
          strobe_unknown(8'd5, 4'd7, old_valid, 1'b1);
        end
      join
      core_steps(8);
      read_register(ADDR_SCHED + 16'h4 * 16'(address), data);
      if (resp !== RESP_OKAY) fail("schedule write beside a strobe not OKAY");
      if (beam_count == beams_before + 1 && last_beam == old_entry && old_valid &&
          data === {4'h8, new_entry})
        outcome = 0;
      else if (beam_count == beams_before && !old_valid && data === {4'h8, new_entry})
        outcome = 0;
      else if (beam_count == beams_before + 1 && last_beam == new_entry && data[31] === 1'b0)
        outcome = 1;
      else begin
        outcome = 2;
        fail($sformatf("strobe %0d cycles into a schedule write: %0d commands, last %h, entry %h (old %h new %h)",
                       offset, beam_count - beams_before, last_beam, data, old_entry, new_entry));
      end
      if (first_outcome < 0) first_outcome = outcome;
      if (last_outcome >= 0 && outcome != last_outcome) transitions++;
      last_outcome = outcome;
      sched_state[address] = data[31] ? ENTRY_VALID : ENTRY_INVALID;
      sched_entry[address] = data[27:0];
    end
    if (first_outcome != 0 || last_outcome != 1 || transitions != 1)
      fail($sformatf("strobe and schedule write sweep did not show one clean change of order (%0d, %0d, %0d)",
                     first_outcome, last_outcome, transitions));
  endtask

  // A firmware read of an entry meets its strobe: the read returns the flag
  // as the strobe left it.
  task automatic sweep_read_strobe();
    logic [5:0] address;
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;
    int last_flag;
    int transitions;
    int first_flag;
    address = 6'd44;
    last_flag = -1;
    transitions = 0;
    first_flag = -1;
    for (int offset = 0; offset < 20; offset++) begin
      write_sched(address, 28'(random_word()));
      core_steps(10);
      reg_step();
      fork
        axi_read(ADDR_SCHED + 16'h4 * 16'(address), data, resp, aborted);
        begin
          core_steps(offset);
          strobe(8'd2, 4'd12);
        end
      join
      if (resp !== RESP_OKAY) fail("schedule read beside a strobe not OKAY");
      if (data[27:0] !== sched_entry[address])
        fail($sformatf("schedule read beside a strobe gave %h", data));
      if (first_flag < 0) first_flag = data[31];
      if (last_flag >= 0 && int'(data[31]) != last_flag) transitions++;
      last_flag = data[31];
      core_steps(6);
      expect_sched(address);
    end
    if (first_flag != 0 || last_flag != 1 || transitions != 1)
      fail($sformatf("schedule read and strobe sweep did not show one clean change of order (%0d, %0d, %0d)",
                     first_flag, last_flag, transitions));
  endtask

  // A strobe meets an extraction write of the same entry. The strobe's slot
  // is the DCI's target slot, so a strobe that comes before the DCI's late
  // decision makes it late. The outcomes must follow in this order: late DCI,
  // strobe applies the old entry and the new one stays valid, strobe applies
  // the new entry.
  int extraction_outcomes [$];

  task automatic strobe_extraction_pass(longint launch, logic [5:0] address, logic [7:0] slot,
                                        logic [27:0] old_entry, logic [27:0] new_entry,
                                        output int outcome);
    logic [31:0] words [8];
    logic [31:0] data;
    longint seen;
    int beams_before;
    bit late;
    bit others_match;
    start_pass(0);
    fork
      stream_beats(0, beat_count);
      begin
        write_sched(address, old_entry);
        if (core_edge - pass_start >= launch) fail("schedule write ended after the strobe was due");
        while (core_edge - pass_start < launch) core_step();
        beams_before = beam_count;
        strobe_unknown(slot, address[3:0], 1'b1, 1'b1);
      end
    join
    poll_count(1, seen);
    core_steps(40);
    read_head(words);
    read_register(ADDR_SCHED + 16'(4 * address), data);
    late = words[0][8];
    others_match = (words[0] & ~32'h100) === (expected_word(0, 0) & ~32'h100);
    for (int j = 1; j < 7; j++) if (words[j] !== expected_word(0, j)) others_match = 1'b0;
    if (!others_match) fail($sformatf("record beside a strobe at cycle %0d differs from record 0", launch));
    if (late && beam_count == beams_before + 1 && last_beam == old_entry && data === {4'h0, old_entry})
      outcome = 0;
    else if (!late && beam_count == beams_before + 1 && last_beam == old_entry &&
             data === {4'h8, new_entry})
      outcome = 1;
    else if (!late && beam_count == beams_before + 1 && last_beam == new_entry && data[31] === 1'b0)
      outcome = 2;
    else begin
      outcome = 3;
      fail($sformatf("strobe at cycle %0d beside an extraction write: late %b, %0d commands, last %h, entry %h (old %h new %h)",
                     launch, late, beam_count - beams_before, last_beam, data, old_entry, new_entry));
    end
    sched_state[address] = ENTRY_UNKNOWN;
  endtask

  task automatic sweep_strobe_extraction();
    logic [31:0] words [8];
    logic [31:0] later [8];
    logic [5:0][5:0]  addresses;
    logic [5:0][27:0] entries;
    logic [5:0][5:0]  later_addresses;
    logic [5:0][27:0] later_entries;
    logic [5:0] address;
    logic [7:0] slot;
    logic [27:0] new_entry;
    longint first_seen;
    longint launch;
    longint coarse [$];
    int outcome;
    int outcome_at [longint];
    int writes;
    int later_writes;
    int chosen;
    bit ordered;
    load_case("side");
    gap_percent = 0;
    axi_delay_max = 0;
    axi_phase = 0;

    // Last entry of the first record that no later record writes
    for (int j = 0; j < 7; j++) words[j] = expected_word(0, j);
    writes = record_writes(words[0], words[1], {words[2], words[3], words[4], words[5], words[6]},
                           addresses, entries);
    chosen = -1;
    for (int w = 0; w < writes; w++) begin
      bit rewritten;
      rewritten = 1'b0;
      for (int r = 1; r < record_count; r++) begin
        for (int j = 0; j < 7; j++) later[j] = expected_word(r, j);
        later_writes = record_writes(later[0], later[1], {later[2], later[3], later[4], later[5],
                                     later[6]}, later_addresses, later_entries);
        for (int v = 0; v < later_writes; v++)
          if (later_addresses[v] == addresses[w]) rewritten = 1'b1;
      end
      if (!rewritten) chosen = w;
    end
    if (chosen < 0) begin
      fail("every entry of the first record of side is written again");
      return;
    end
    address = addresses[chosen];
    new_entry = entries[chosen];
    slot = meta_lines[1][7:0] + 8'((4 + int'(address[5:4]) - int'(meta_lines[1][1:0])) % 4);

    // Time of the first record, then a coarse sweep and a fine one where
    // the outcome changes
    start_pass(0);
    fork
      stream_beats(0, beat_count);
      poll_count(1, first_seen);
    join
    for (longint offset = -72; offset <= 8; offset += 4) begin
      launch = first_seen + offset;
      strobe_extraction_pass(launch, address, slot, ~new_entry, new_entry, outcome);
      outcome_at[launch] = outcome;
      coarse.push_back(launch);
    end
    for (int i = 1; i < coarse.size(); i++)
      if (outcome_at[coarse[i]] != outcome_at[coarse[i - 1]])
        for (longint step = 1; step < 4; step++) begin
          strobe_extraction_pass(coarse[i - 1] + step, address, slot, ~new_entry, new_entry, outcome);
          outcome_at[coarse[i - 1] + step] = outcome;
        end

    // Outcomes in launch order
    extraction_outcomes.delete();
    ordered = 1'b1;
    foreach (outcome_at[time_key]) begin
      if (extraction_outcomes.size() > 0 && outcome_at[time_key] < extraction_outcomes[$])
        ordered = 1'b0;
      extraction_outcomes.push_back(outcome_at[time_key]);
    end
    note($sformatf("strobes on entry %0d around the first record, in launch order: %p", address,
                   extraction_outcomes));
    if (!ordered || extraction_outcomes[0] != 0 || extraction_outcomes[$] != 2)
      fail("strobe and extraction write sweep did not show the outcomes in order");
    reset_both();
  endtask

  // The first strobe of a side-control DCI's target slot, on its first
  // entry, swept over the DCI's posting. A record posted in time must have
  // had that entry applied by the strobe, and a late one must have written
  // no entry. Strobes then run on to the slot four later, where no entry of
  // the DCI may apply.
  task automatic target_strobe_pass(longint launch, logic [7:0] target, int writes,
                                    logic [5:0][5:0] addresses, logic [5:0][27:0] entries,
                                    output bit late, output longint strobe_at,
                                    output longint posted_at);
    logic [31:0] words [8];
    logic [31:0] status;
    logic [15:0] counts [5];
    longint start;
    int beams_before;
    int first;
    int guard;
    bit others_match;
    start_pass(0);
    write_register(ADDR_NUM_CAND, 32'd1);
    write_register(ADDR_IRQ_ENABLE, 32'h1);
    reg_step();
    start = core_edge;
    beams_before = beam_count;
    strobe_at = -1;
    posted_at = -1;
    guard = 0;
    fork
      stream_beats(0, beat_count);
      begin
        while (irq !== 1'b1) begin
          core_step();
          if (++guard > reader_guard) begin
            fail("irq never rose for the record of candidate 0");
            finish_bench();
          end
        end
        posted_at = core_edge - start;
      end
      if (launch >= 0) begin
        while (core_edge - start < launch) core_step();
        strobe_unknown(target, addresses[0][3:0], 1'b0, 1'b0);
        strobe_at = last_strobe_edge - start;
        core_steps(5);
      end
    join

    // Record, command of the swept strobe, counters
    read_head(words);
    late = words[0][8];
    others_match = (words[0] & ~32'h100) === (expected_word(0, 0) & ~32'h100);
    for (int j = 1; j < 7; j++) if (words[j] !== expected_word(0, j)) others_match = 1'b0;
    if (!others_match)
      fail($sformatf("record beside the strobe of its target slot at cycle %0d differs from record 0",
                     strobe_at));
    if (launch >= 0 && !late && beam_count != beams_before + 1)
      fail($sformatf("record in time, but the strobe of slot %0d symbol %0d at cycle %0d gave %0d commands, expected one of %h",
                     target, addresses[0][3:0], strobe_at, beam_count - beams_before, entries[0]));
    else if (launch >= 0 && !late && last_beam !== entries[0])
      fail($sformatf("record in time, but the strobe of slot %0d symbol %0d at cycle %0d applied %h, expected %h",
                     target, addresses[0][3:0], strobe_at, last_beam, entries[0]));
    if (launch >= 0 && late && beam_count != beams_before)
      fail($sformatf("late record, but the strobe of slot %0d symbol %0d at cycle %0d gave a command",
                     target, addresses[0][3:0], strobe_at));
    read_counts(counts);
    if (counts[0] !== 16'd1 || counts[1] !== 16'd0 || counts[2] !== 16'(late) ||
        counts[3] !== 16'd0 || counts[4] !== 16'd0)
      fail($sformatf("counters %0d %0d %0d %0d %0d after a record with late %b", counts[0],
                     counts[1], counts[2], counts[3], counts[4], late));
    read_register(ADDR_IRQ_STATUS, status);
    if (status[IRQ_DCI_LATE] !== late)
      fail($sformatf("IRQ_STATUS %h after a record with late %b", status, late));
    write_register(ADDR_RQ_POP, 32'h0);

    // Shadow of the DCI's entries after the swept strobe
    for (int w = 0; w < writes; w++) begin
      sched_state[addresses[w]] = (late || (w == 0 && launch >= 0)) ? ENTRY_INVALID : ENTRY_VALID;
      sched_entry[addresses[w]] = entries[w];
    end
    first = int'(addresses[0][3:0]) + (launch >= 0 ? 1 : 0);
    for (int index = first; index < 14; index++) strobe(target, 4'(index));
    for (int slot = 1; slot < 4; slot++)
      for (int index = 0; index < 14; index++) strobe(target + 8'(slot), 4'(index));
    beams_before = beam_count;
    for (int index = 0; index < 14; index++) strobe(target + 8'd4, 4'(index));
    core_steps(5);
    if (beam_count != beams_before)
      fail($sformatf("%0d commands in slot %0d, four slots after the target of a record with late %b (strobe at cycle %0d)",
                     beam_count - beams_before, target + 8'd4, late, strobe_at));
  endtask

  task automatic sweep_strobe_target_slot();
    logic [31:0] words [8];
    logic [5:0][5:0]  addresses;
    logic [5:0][27:0] entries;
    logic [7:0] target;
    longint reference;
    longint strobe_at;
    longint posted_at;
    int writes;
    int transitions;
    bit late;
    bit first_late;
    bit last_late;
    string text;
    load_case("side");
    gap_percent = 0;
    axi_delay_max = 0;
    axi_phase = 0;
    for (int j = 0; j < 7; j++) words[j] = expected_word(0, j);
    writes = record_writes(words[0], words[1], {words[2], words[3], words[4], words[5], words[6]},
                           addresses, entries);
    if (writes == 0) begin
      fail("the first record of side writes no entry");
      return;
    end
    target = words[0][23:16] + 8'd1 +
             8'(payload_field({words[2], words[3], words[4], words[5], words[6]}, 2, 2));

    // Posting with no strobe of the target slot, timed by the rise of irq
    // just after it, then the strobe from 28 cycles before that rise to 4
    // after
    target_strobe_pass(-1, target, writes, addresses, entries, late, strobe_at, reference);
    if (late) fail("record 0 of side is late with no strobe of its target slot");
    text = "";
    transitions = 0;
    first_late = 1'b0;
    last_late = 1'b0;
    for (longint offset = -30; offset <= 2; offset++) begin
      target_strobe_pass(reference + offset, target, writes, addresses, entries, late, strobe_at,
                         posted_at);
      if (offset == -30) first_late = late;
      else if (late != last_late) transitions++;
      last_late = late;
      text = {text, $sformatf(" %0d:%0d", strobe_at - reference, late)};
    end
    note($sformatf("first strobe of slot %0d, cycles from the irq of record 0 at cycle %0d, and late:%s",
                   target, reference, text));
    if (!first_late || last_late || transitions != 1)
      fail("strobes of the target slot around the posting did not give late records, then records in time");
    reset_both();
  endtask

  task automatic test_schedule();
    logic [27:0] entry;
    logic [7:0] slot;
    axi_phase = 2;
    axi_delay_max = 1;

    // Strobe in the first cycle after a core reset, on entries that were valid
    for (int late = 0; late < 2; late++) begin
      write_sched(6'd18, 28'h0A5_5A5A);
      write_sched(6'd19, 28'h05A_A5A5);
      strobe(8'd9, 4'd3);
      core_reset_pulse(8, late[0]);
      while (core_edge < core_release_edge + 3) core_step();
      strobe(8'd5, 4'd2);
      if (last_strobe_edge != core_release_edge + 5)
        fail($sformatf("strobe after reset sampled at edge %0d, not %0d", last_strobe_edge - core_release_edge,
                       5));
      core_steps(8);
      expect_sched(6'd18);
      expect_sched(6'd19);
    end

    // Every entry, written and applied once
    for (int address = 0; address < 64; address++) begin
      entry = 28'(random_word());
      write_sched(6'(address), entry);
    end
    for (int address = 0; address < 64; address++) begin
      slot = {6'(random_range(0, 63)), 2'(address / 16)};
      if (address % 16 < 14) strobe(slot, 4'(address % 16));
    end
    for (int address = 0; address < 64; address += 5) expect_sched(6'(address));

    // A used entry is not applied again when the table wraps
    write_sched(6'h16, 28'h1F0_0F0F);
    strobe(8'd5, 4'd6);
    strobe(8'd9, 4'd6);
    strobe(8'd13, 4'd6);
    expect_sched(6'h16);
    write_sched(6'h16, 28'h2E1_1E1E);
    strobe(8'd9, 4'd6);
    strobe(8'd13, 4'd6);

    // Back-to-back strobes 8 cycles apart
    for (int i = 0; i < 14; i++) write_sched({2'd3, 4'(i)}, 28'(random_word()) ^ 28'(i));
    for (int i = 0; i < 14; i++) strobe(8'd7, 4'(i));

    // Collisions
    axi_delay_max = 0;
    for (int phase = 0; phase < 2; phase++) begin
      axi_phase = phase;
      sweep_strobe_write(1'b1);
      sweep_strobe_write(1'b0);
      sweep_read_strobe();
    end
    sweep_strobe_extraction();
    sweep_strobe_target_slot();
  endtask

  // Collisions between firmware, events and the data path

  // slot_drop arrives while firmware clears it. Sweeping the clear over the
  // event gives, in order: cleared before the event (irq dips, bit set),
  // the same register cycle (no dip, bit set), after it (bit clear).
  task automatic sweep_event_clear(bit late);
    int outcome [14];
    bit dipped;
    bit watching;
    logic [31:0] status;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    logic [1:0] resp;
    bit aborted;
    int same_cycle;
    bit ordered;
    write_register(ADDR_NUM_CCE, 32'd1);
    write_register(ADDR_IRQ_ENABLE, 32'h2);
    for (int k = 0; k < 14; k++) begin
      offer_beat(64'(random_word()), 1'b1, 8'd0);
      while (irq !== 1'b1) reg_step();
      read_register(ADDR_DROP_COUNT, drops_before);
      reg_step();
      dipped = 1'b0;
      watching = 1'b1;
      fork
        begin
          reg_steps(k);
          axi_write(ADDR_IRQ_STATUS, 32'h2, 4'hF, resp, aborted);
        end
        begin
          reg_steps(6);
          if (late) core_step();
          offer_beat(64'(random_word()), 1'b1, 8'd0);
        end
        begin
          repeat (30) begin
            @(reg_sample);
            if (irq !== 1'b1) dipped = 1'b1;
          end
        end
      join
      read_register(ADDR_IRQ_STATUS, status);
      read_register(ADDR_DROP_COUNT, drops_after);
      if (drops_after - drops_before !== 32'd1)
        fail($sformatf("one dropped CORESET moved DROP_COUNT by %0d", drops_after - drops_before));
      outcome[k] = status[IRQ_SLOT_DROP] ? (dipped ? 0 : 1) : 2;
    end
    same_cycle = 0;
    ordered = outcome[0] == 0 && outcome[13] == 2;
    for (int k = 0; k < 14; k++) begin
      if (outcome[k] == 1) same_cycle++;
      if (k > 0 && outcome[k] < outcome[k - 1]) ordered = 1'b0;
    end
    if (!ordered || same_cycle != 1)
      fail($sformatf("slot_drop against its clear, core phase %0d: outcomes %p", late, outcome));
    write_register(ADDR_IRQ_STATUS, 32'h1E);
    write_register(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // Deterministic start of a scenario for sweeps over repeated passes
  longint pass_start = 0;

  task automatic start_pass_body(int shift);
    reset_both();
    for (int i = 0; i < 5; i++) count_base[i] = '0;
    configure_case();
    write_register(ADDR_IRQ_STATUS, 32'h1E);
    cur_slot = meta_lines[1][7:0];
    strobe(cur_slot, 4'd0);
    reg_step();
    core_steps(shift);
    pass_start = core_edge;
  endtask

  task automatic poll_count(int wanted, output longint seen_edge);
    int count;
    bit busy;
    int guard;
    count = 0;
    guard = 0;
    while (count < wanted) begin
      status_count(count, busy);
      if (++guard > reader_guard) begin
        fail($sformatf("result count never reached %0d", wanted));
        finish_bench();
      end
    end
    seen_edge = core_edge - pass_start;
  endtask

  // RQ_POP of the first record lands around the posting of the second.
  // Both must take effect in every pass.
  task automatic sweep_pop_posting();
    longint second_seen;
    longint launch;
    longint seen;
    logic [31:0] words [8];
    logic [1:0] resp;
    bit aborted;
    int count;
    bit busy;
    load_case("skip");
    gap_percent = 0;
    axi_delay_max = 0;
    axi_phase = 0;
    for (int shift = 0; shift < 2; shift++) begin
      start_pass(shift);
      fork
        stream_beats(0, beat_count);
        poll_count(2, second_seen);
      join
      read_head(words);
      write_register(ADDR_RQ_POP, 32'h0);
      read_head(words);
      write_register(ADDR_RQ_POP, 32'h0);
      for (int pass = 0; pass < 8; pass++) begin
        launch = second_seen - 22 + 2 * pass;
        start_pass(shift);
        fork
          stream_beats(0, beat_count);
          begin
            poll_count(1, seen);
            if (seen > launch) fail("first record arrived too late for the sweep");
            while (core_edge - pass_start < launch) core_step();
            axi_write(ADDR_RQ_POP, 32'h0, 4'hF, resp, aborted);
            if (resp !== RESP_OKAY) fail("RQ_POP beside a posting not OKAY");
          end
        join
        wait_record();
        read_head(words);
        for (int j = 0; j < 7; j++)
          if (words[j] !== expected_word(1, j))
            fail($sformatf("RQ_POP %0d cycles before the second record was seen, shift %0d: head word %0d is %h, expected %h",
                           second_seen - launch, shift, j, words[j], expected_word(1, j)));
        write_register(ADDR_RQ_POP, 32'h0);
        status_count(count, busy);
        if (count != 0) fail($sformatf("%0d records left after popping both", count));
      end
    end
  endtask

  // Firmware writes an entry that the first DCI of a pass also writes.
  // Early firmware writes are overwritten; from the collision on,
  // firmware's value stays.
  task automatic sweep_firmware_dci();
    longint first_seen;
    longint launch;
    logic [31:0] words [8];
    logic [5:0][5:0]  addresses;
    logic [5:0][27:0] entries;
    logic [31:0] data;
    logic [27:0] firmware_entry;
    logic [1:0] resp;
    bit aborted;
    int writes;
    int outcome;
    int last_outcome;
    int transitions;
    int first_outcome;
    load_case("side");
    gap_percent = 0;
    axi_delay_max = 0;
    axi_phase = 0;
    for (int j = 0; j < 7; j++) words[j] = expected_word(0, j);
    writes = record_writes(words[0], words[1], {words[2], words[3], words[4], words[5], words[6]},
                           addresses, entries);
    if (writes == 0) begin
      fail("the first record of side writes no entry");
      return;
    end
    firmware_entry = ~entries[0];
    for (int shift = 0; shift < 2; shift++) begin
      start_pass(shift);
      fork
        stream_beats(0, beat_count);
        poll_count(1, first_seen);
      join
      last_outcome = -1;
      transitions = 0;
      first_outcome = -1;
      for (int pass = 0; pass < 16; pass++) begin
        launch = first_seen - 90 + 5 * pass;
        start_pass(shift);
        fork
          stream_beats(0, beat_count);
          begin
            while (core_edge - pass_start < launch) core_step();
            axi_write(ADDR_SCHED + 16'(4 * addresses[0]), {4'h0, firmware_entry}, 4'hF, resp,
                      aborted);
            if (resp !== RESP_OKAY) fail("firmware schedule write beside a DCI not OKAY");
          end
        join
        poll_count(1, first_seen);
        core_steps(40);
        read_register(ADDR_SCHED + 16'(4 * addresses[0]), data);
        if (data === {4'h8, entries[0]}) outcome = 0;
        else if (data === {4'h8, firmware_entry}) outcome = 1;
        else begin
          outcome = 2;
          fail($sformatf("entry %0d reads %h after firmware and DCI writes (%h, %h)", addresses[0],
                         data, firmware_entry, entries[0]));
        end
        if (first_outcome < 0) first_outcome = outcome;
        if (last_outcome >= 0 && outcome != last_outcome) transitions++;
        last_outcome = outcome;
        note($sformatf("firmware write %0d cycles before the record was seen: %s", first_seen - launch,
                       outcome == 0 ? "DCI value" : "firmware value"));
      end
      if (first_outcome != 0 || last_outcome != 1 || transitions != 1)
        fail($sformatf("firmware and DCI write sweep did not show one clean change of order (%0d, %0d, %0d)",
                       first_outcome, last_outcome, transitions));
    end
    reset_both();
  endtask

  task automatic run_held(string name);
    reader_holds = 1'b1;
    axi_phase = 2;
    axi_delay_max = 1;
    run_scenario(name);
    if (queue_fills < 4) fail($sformatf("result queue of %s held full only %0d times", name, queue_fills));
    reader_holds = 1'b0;
  endtask

  task automatic test_collisions();
    axi_phase = 0;
    axi_delay_max = 0;
    sweep_event_clear(1'b0);
    sweep_event_clear(1'b1);

    // Decoder events in both core phases
    gap_percent = 0;
    for (int shift = 0; shift < 2; shift++) begin
      start_shift = shift;
      run_scenario("crc_fail");
      run_scenario("rnti");
      run_scenario("side");
    end
    start_shift = -1;

    sweep_pop_posting();
    sweep_firmware_dci();

    // Result queue held full across many postings and pops
    run_held("workload");
    run_held("rescue");
  endtask

  // Resets in mid-traffic

  bit traffic_run = 1'b0;
  bit traffic_pause = 1'b0;
  bit strobe_pause = 1'b0;
  logic [31:0] spare_value = '0;
  bit spare_known = 1'b0;
  localparam logic [15:0] SPARE_MASK = ADDR_MASK + 16'h20 * 16'd62 + 16'h4;

  function automatic bit core_reset_near(int resets, longint start);
    return core_resets != resets || !rst_n || start <= core_release_edge + 8 ||
           core_edge <= core_release_edge + 8;
  endfunction

  // Register and core accesses with their checks, tolerant of resets
  task automatic background_traffic();
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] resp;
    bit aborted;
    int resets;
    longint start;
    int choice;
    while (traffic_run) begin
      if (traffic_pause) begin
        reg_step();
        continue;
      end
      choice = random_range(0, 5, DRAW_TRAFFIC);
      resets = core_resets;
      start = core_edge;
      case (choice)
        0: begin
          axi_read(ADDR_ID, data, resp, aborted);
          if (!aborted && (resp !== RESP_OKAY || data !== ID_VALUE))
            fail($sformatf("ID read in traffic: %b %h", resp, data));
        end
        1: begin
          axi_read(ADDR_STATUS, data, resp, aborted);
          if (!aborted && resp !== RESP_OKAY) fail("STATUS read in traffic not OKAY");
        end
        2: begin
          axi_read(ADDR_DONE_COUNT, data, resp, aborted);
          if (!aborted && resp !== RESP_OKAY && !core_reset_near(resets, start))
            fail("DONE_COUNT read in traffic not OKAY");
        end
        3: begin
          axi_read(SPARE_MASK, data, resp, aborted);
          if (!aborted && resp === RESP_OKAY && spare_known && data !== spare_value)
            fail($sformatf("spare mask word reads %h, expected %h", data, spare_value));
          if (!aborted && resp !== RESP_OKAY && !core_reset_near(resets, start))
            fail("mask read in traffic not OKAY");
        end
        4: begin
          value = random_word(DRAW_TRAFFIC);
          axi_write(SPARE_MASK, value, 4'hF, resp, aborted);
          if (aborted) spare_known = 1'b0;
          else if (resp === RESP_OKAY) begin
            spare_value = value;
            spare_known = 1'b1;
          end else if (!core_reset_near(resets, start)) fail("mask write in traffic not OKAY");
        end
        default: begin
          axi_read(ADDR_SCHED + 16'(4 * random_range(0, 63, DRAW_TRAFFIC)), data, resp, aborted);
          if (!aborted && resp !== RESP_OKAY && !core_reset_near(resets, start))
            fail("schedule read in traffic not OKAY");
        end
      endcase
      reg_steps(random_range(0, 2, DRAW_TRAFFIC));
    end
  endtask

  // Firmware entries in the row of cur_slot, which no DCI of the scenario
  // writes, applied by strobes that keep cur_slot
  task automatic strobe_traffic(logic [7:0] slot);
    int index;
    while (traffic_run) begin
      if (!strobe_pause) begin
        index = random_range(1, 13, DRAW_STROBE_TRAFFIC);
        if (random_range(0, 2, DRAW_STROBE_TRAFFIC) == 0)
          write_sched_tolerant({slot[1:0], 4'(index)}, 28'(random_word(DRAW_STROBE_TRAFFIC)));
        if (!strobe_pause && traffic_run) strobe(slot, 4'(index));
      end
      core_steps(random_range(4, 30, DRAW_STROBE_TRAFFIC));
    end
  endtask

  task automatic write_sched_tolerant(logic [5:0] address, logic [27:0] entry);
    int resets;
    longint start;
    logic [1:0] resp;
    bit aborted;
    resets = core_resets;
    start = core_edge;
    sched_state[address] = ENTRY_UNKNOWN;
    axi_write(ADDR_SCHED + 16'(4 * address), {4'h0, entry}, 4'hF, resp, aborted);
    if (core_resets != resets) begin
      sched_state[address] = ENTRY_INVALID;
    end else if (aborted) begin
      sched_state[address] = ENTRY_UNKNOWN;
    end else if (resp === RESP_OKAY) begin
      sched_state[address] = ENTRY_VALID;
      sched_entry[address] = entry;
    end else if (core_reset_near(resets, start)) begin
      sched_state[address] = ENTRY_INVALID;
    end else begin
      fail($sformatf("schedule write of entry %0d: response %b", address, resp));
    end
  endtask

  // Records matched by candidate and slot only, as the traffic around a
  // reset needs; reset_reg_with_records compares their contents.
  bit record_seen [16];

  task automatic drain_records();
    logic [31:0] words [8];
    logic [31:0] status;
    logic [1:0] resp;
    bit aborted;
    bit found;
    int last_candidate;
    last_candidate = -1;
    while (traffic_run) begin
      axi_read(ADDR_STATUS, status, resp, aborted);
      if (!aborted && resp === RESP_OKAY && status[6:4] != 3'd0) begin
        read_head(words);
        found = 1'b0;
        for (int r = 0; r < record_count; r++) begin
          if (words[0][3:0] == result_lines[1 + 7 * r][3:0] &&
              words[0][23:16] == result_lines[1 + 7 * r][23:16]) begin
            found = 1'b1;
            if (record_seen[r]) fail($sformatf("record of candidate %0d posted twice", words[0][3:0]));
            record_seen[r] = 1'b1;
            if (int'(words[0][3:0]) <= last_candidate) fail("records out of candidate order");
            last_candidate = int'(words[0][3:0]);
          end
        end
        if (!found) fail($sformatf("unexpected record %h", words[0]));
        write_register(ADDR_RQ_POP, 32'h0);
      end
      reg_steps(random_range(0, 4, DRAW_DRAIN));
    end
  endtask

  // First accesses after a core reset: a beat and a strobe sampled at the
  // 5th edge after the pin rises, an AXI access taken at the first register
  // edge from there.
  task automatic first_core_accesses();
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;
    bit offered;
    longint beats;
    fork
      begin
        while (core_edge < core_release_edge + 4) core_step();
        beats = beats_taken;
        offered = llr_valid;
        @(core_sample);
        if (llr_ready !== 1'b1) fail("llr_ready low at the 5th edge after a core reset");
        core_step();
        if (offered && beats_taken != beats + 1) fail("no beat taken at the 5th edge after a core reset");
      end
      begin
        while (core_edge < core_release_edge + 3) core_step();
        strobe(cur_slot, 4'd13);
        if (last_strobe_edge != core_release_edge + 5)
          fail($sformatf("strobe after a core reset sampled at edge %0d after the rise",
                         last_strobe_edge - core_release_edge));
      end
      begin
        while (read_busy) core_step();
        while (core_edge < core_release_edge + 2) core_step();
        axi_read(ADDR_DONE_COUNT, data, resp, aborted);
        if (aborted || resp !== RESP_OKAY || data !== 32'h0)
          fail($sformatf("first DONE_COUNT read after a core reset: %b %h", resp, data));
      end
    join
  endtask

  // First accesses after a register reset: a write and a read presented from
  // the first cycle after the rise
  task automatic first_reg_accesses();
    logic [31:0] data;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    bit write_aborted;
    bit read_aborted;
    fork
      axi_write(ADDR_SCR_ID, 32'h0000_5A5A, 4'hF, write_resp, write_aborted);
      axi_read(ADDR_ID, data, read_resp, read_aborted);
    join
    if (write_resp !== RESP_OKAY || read_resp !== RESP_OKAY || data !== ID_VALUE)
      fail($sformatf("first accesses after a register reset: %b, %b %h", write_resp, read_resp, data));
    expect_read(ADDR_SCR_ID, 32'h0000_5A5A);
    expect_read(ADDR_CTRL, 32'h0);
    expect_read(ADDR_IRQ_ENABLE, 32'h0);
    expect_read(ADDR_NUM_CCE, 32'h0);
    expect_read(ADDR_NUM_CAND, 32'h0);
    expect_read(ADDR_CAND, 32'h0);
    if (irq !== 1'b0) fail("irq high after a register reset");
  endtask

  task automatic configure_registers();
    for (int i = 1; i <= cfg_count; i++)
      if (cfg_lines[i][47:32] < 16'h0100) write_register(cfg_lines[i][47:32], cfg_lines[i][31:0]);
  endtask

  task automatic prepare_traffic();
    logic [7:0] slot;
    slot = meta_lines[1][7:0];
    for (int index = 1; index < 14; index++) write_sched({slot[1:0], 4'(index)}, 28'(random_word() ^ 32'(index)));
    write_register(SPARE_MASK, 32'h600D_F00D);
    spare_value = 32'h600D_F00D;
    spare_known = 1'b1;
    for (int r = 0; r < 16; r++) record_seen[r] = 1'b0;
  endtask

  // kind 0: core reset, 1: register reset, 2: both
  longint llr_beats_at_start = 0;
  bit stream_done_flag = 1'b0;

  task automatic reset_in_stream(int kind);
    int cut;
    bit late;
    logic [15:0] counts [5];
    logic [31:0] data;
    load_case(kind == 1 ? "lengths" : "rnti");
    start_pass(0);
    prepare_traffic();
    gap_percent = 30;
    gap_max = 3;
    axi_phase = 2;
    axi_delay_max = 2;
    cut = random_range(6, beat_count - 6);
    late = random_range(0, 1) == 1;
    llr_beats_at_start = beats_taken;
    stream_done_flag = 1'b0;
    traffic_run = 1'b1;
    fork
      begin
        stream_beats(0, beat_count);
        stream_done_flag = 1'b1;
      end
      background_traffic();
      strobe_traffic(meta_lines[1][7:0]);
      if (kind == 1) drain_records();
      begin
        wait (beats_taken >= llr_beats_at_start + cut);
        note($sformatf("reset kind %0d after beat %0d, core phase %0d", kind, cut, late));
        if (kind != 1) begin
          gap_percent = 0;
          strobe_pause = 1'b1;
        end
        fork
          if (kind == 0) core_reset_pulse(8, late);
          else if (kind == 1) reg_reset_pulse(8, late);
          else both_reset_pulse(8, 8, late);
          if (kind != 1) begin
            wait (rst_n === 1'b0);
            traffic_pause = 1'b1;
            wait (rst_n === 1'b1);
            first_core_accesses();
          end
        join
        if (kind != 0) begin
          traffic_pause = 1'b1;
          while (write_busy || read_busy) reg_step();
          first_reg_accesses();
          configure_registers();
        end
        traffic_pause = 1'b0;
        strobe_pause = 1'b0;
        gap_percent = 30;
        while (!stream_done_flag) core_step();
        if (kind == 1) wait_idle_tolerant();
        traffic_run = 1'b0;
      end
    join
    wait_idle();

    // Outcome of the cut CORESET
    read_counts(counts);
    if (kind == 1) begin
      if (counts[4] > 16'd1) fail($sformatf("DROP_COUNT %0d after a register reset", counts[4]));
      if (counts[0] - counts[1] != 16'(records_seen_count()))
        fail($sformatf("DONE_COUNT %0d and FAIL_COUNT %0d against %0d records", counts[0], counts[1],
                       records_seen_count()));
      note($sformatf("%0d of %0d records after a register reset in the stream", records_seen_count(),
                     record_count));
    end else begin
      if (counts[0] !== 16'd0 || counts[1] !== 16'd0 || counts[2] !== 16'd0 ||
          counts[3] !== 16'd0 || counts[4] !== 16'd1)
        fail($sformatf("counters after a CORESET cut by a core reset: %0d %0d %0d %0d %0d",
                       counts[0], counts[1], counts[2], counts[3], counts[4]));
      expect_read(ADDR_STATUS, 32'h0);
    end
    count_base = counts;
    read_register(ADDR_IRQ_STATUS, data);
    if (kind == 0 && data[IRQ_SLOT_DROP] !== 1'b1) fail("slot_drop not raised for the cut CORESET");
    write_register(ADDR_IRQ_STATUS, 32'h1E);
  endtask

  function automatic int records_seen_count();
    int seen;
    seen = 0;
    for (int r = 0; r < 16; r++) if (record_seen[r]) seen++;
    return seen;
  endfunction

  task automatic wait_idle_tolerant();
    logic [31:0] status;
    logic [1:0] resp;
    bit aborted;
    int guard;
    status = 32'h1;
    guard = 0;
    while (status[0] !== 1'b0 || status[6:4] != 3'd0) begin
      axi_read(ADDR_STATUS, status, resp, aborted);
      if (aborted || resp !== RESP_OKAY) status = 32'h1;
      reg_steps(4);
      if (++guard > reader_guard) begin
        fail("block never went idle after a register reset");
        finish_bench();
      end
    end
  endtask

  // Core reset while the decoder works; everything must be cleared
  task automatic reset_in_decoding(int kind);
    longint seen;
    load_case("rnti");
    start_pass(0);
    gap_percent = 0;
    fork
      stream_beats(0, beat_count);
    join
    core_steps(random_range(20, 1200));
    note($sformatf("reset kind %0d while decoding", kind));
    if (kind == 0) core_reset_pulse(8, random_range(0, 1) == 1);
    else both_reset_pulse(8, 8, random_range(0, 1) == 1);
    wait_core_ready();
    wait_reg_ready();
    reg_step();
    if (kind != 0) configure_registers();
    core_steps(200);
    expect_read(ADDR_STATUS, 32'h0);
    for (int i = 0; i < 5; i++) expect_read(COUNT_ADDRESSES[i], 32'h0);
    for (int i = 0; i < 5; i++) count_base[i] = '0;
    if (llr_ready !== 1'b1) fail("llr_ready low after a core reset with no CORESET");
  endtask

  // Records of the case from candidates below a list index
  function automatic int records_below(int candidates, bit late_only);
    int found;
    found = 0;
    for (int r = 0; r < record_count; r++)
      if (int'(result_lines[1 + 7 * r][3:0]) < candidates &&
          (!late_only || result_lines[1 + 7 * r][8]))
        found++;
    return found;
  endfunction

  // Register reset shortly after the first record, with candidates queued,
  // decoding and in extraction. The records stay, each candidate that rate
  // recovery had started completes as it would have without the reset, and
  // no other candidate runs, even once firmware has configured and enabled
  // the block again.
  task automatic reset_reg_with_records(string name);
    longint seen;
    longint reset_edge;
    longint read_edge;
    logic [31:0] words [8];
    logic [31:0] cycle;
    logic [31:0] reset_cycle;
    logic [15:0] counts [5];
    logic [15:0] expected [5];
    logic [15:0] later [5];
    int record;
    int last_candidate;
    int ended;
    int listed;
    int count;
    int guard;
    bit busy;
    string text;
    load_case(name);
    start_pass(0);
    gap_percent = 0;
    fork
      stream_beats(0, beat_count);
      poll_count(1, seen);
    join
    reset_edge = core_edge;
    reg_reset_pulse(8, random_range(0, 1) == 1);
    wait_reg_ready();
    reg_step();

    // CYCLE read now, less the edges since the call, is at or after CYCLE at
    // the call. The pin falls within 2 core edges of the call and the logic
    // is in reset 3 register edges later, so a record stamped after
    // reset_cycle was still in flight when the reset acted.
    read_edge = core_edge;
    read_register(ADDR_CYCLE, cycle);
    reset_cycle = cycle - 32'(read_edge - reset_edge) + 32'd8;

    read_head(words);
    for (int j = 0; j < 7; j++)
      if (words[j] !== expected_word(0, j))
        fail($sformatf("record 0 word %0d is %h after a register reset, expected %h", j, words[j],
                       expected_word(0, j)));
    write_register(ADDR_RQ_POP, 32'h0);

    // Every later record, matched to its candidate, until the block is idle
    for (int r = 0; r < 16; r++) record_seen[r] = 1'b0;
    record_seen[0] = 1'b1;
    last_candidate = int'(result_lines[1][3:0]);
    text = "";
    busy = 1'b1;
    count = 1;
    guard = 0;
    while (busy || count != 0) begin
      status_count(count, busy);
      if (count != 0) begin
        read_head(words);
        record = -1;
        for (int r = 0; r < record_count; r++)
          if (result_lines[1 + 7 * r][3:0] == words[0][3:0]) record = r;
        if (record < 0) begin
          fail($sformatf("record %h after a register reset from candidate %0d, which fails in %s",
                         words[0], words[0][3:0], name));
        end else begin
          for (int j = 0; j < 7; j++)
            if (words[j] !== expected_word(record, j))
              fail($sformatf("%s record of candidate %0d, word %0d, is %h after a register reset, expected %h",
                             name, words[0][3:0], j, words[j], expected_word(record, j)));
          if (record_seen[record])
            fail($sformatf("record of candidate %0d posted twice", words[0][3:0]));
          record_seen[record] = 1'b1;
          if (words[7] > reset_cycle) text = {text, $sformatf(" %0d", words[0][3:0])};
        end
        if (int'(words[0][3:0]) <= last_candidate) fail("records out of candidate order");
        last_candidate = int'(words[0][3:0]);
        write_register(ADDR_RQ_POP, 32'h0);
      end
      if (++guard > reader_guard) begin
        fail("block never went idle after a register reset");
        finish_bench();
      end
    end

    // Rate recovery starts candidates in list order, and the case skips
    // none, so DONE_COUNT gives the candidates that had started.
    read_counts(counts);
    ended = int'(counts[0]);
    expected[0] = counts[0];
    expected[1] = 16'(ended - records_below(ended, 1'b0));
    expected[2] = 16'(records_below(ended, 1'b1));
    expected[3] = 16'd0;
    expected[4] = 16'd0;
    for (int i = 0; i < 5; i++)
      if (counts[i] !== expected[i])
        fail($sformatf("counter %h is %0d after a register reset with candidates 0 to %0d started, expected %0d",
                       COUNT_ADDRESSES[i], counts[i], ended - 1, expected[i]));
    for (int r = 0; r < record_count; r++)
      if (int'(result_lines[1 + 7 * r][3:0]) < ended && !record_seen[r])
        fail($sformatf("candidate %0d of %s ended after a register reset without its record",
                       result_lines[1 + 7 * r][3:0], name));
    if (text == "") fail("no record posted after the register reset, so none was seen in flight");
    listed = 0;
    for (int i = 1; i <= cfg_count; i++)
      if (cfg_lines[i][47:32] == ADDR_NUM_CAND) listed = int'(cfg_lines[i][4:0]);
    if (ended >= listed)
      fail($sformatf("every candidate of %s had started before the register reset", name));
    note($sformatf("register reset after record 0 of %s: candidates 0 to %0d ran, records of candidates%s posted after the reset",
                   name, ended - 1, text == "" ? " none" : text));

    // Firmware waits for busy 0, then configures and enables again
    expect_read(ADDR_CTRL, 32'h0);
    expect_read(ADDR_NUM_CAND, 32'h0);
    configure_registers();
    core_steps(3000);
    read_counts(later);
    for (int i = 0; i < 5; i++)
      if (later[i] !== counts[i])
        fail($sformatf("counter %h moved from %0d to %0d once the block was enabled again",
                       COUNT_ADDRESSES[i], counts[i], later[i]));
    status_count(count, busy);
    if (count != 0 || busy) fail("block not idle once enabled again after a register reset");
  endtask

  task automatic rerun_exact(string name);
    scenario_reset = 1'b0;
    scenario_configure = 1'b1;
    axi_phase = 2;
    axi_delay_max = 2;
    gap_percent = 30;
    run_scenario(name);
    scenario_reset = 1'b1;
  endtask

  task automatic test_reset_core();
    reset_in_stream(0);
    rerun_exact("rnti");
    reset_in_decoding(0);
    rerun_exact("rnti");
  endtask

  task automatic test_reset_reg();
    reset_in_stream(1);
    rerun_exact("rnti");
    reset_reg_with_records("lengths");
    reset_reg_with_records("b0_wrap");
  endtask

  task automatic test_reset_both();
    reset_in_stream(2);
    rerun_exact("rnti");
    reset_in_decoding(2);
    rerun_exact("rnti");
  endtask

  // Crossings

  // Every core-domain access, with the AXI inputs changing in either core
  // cycle of the register cycle
  task automatic core_accesses(int phase);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] value;
    axi_phase = phase;
    for (int i = 0; i < 5; i++) expect_read(COUNT_ADDRESSES[i], 32'(count_base[i]));
    read_register(ADDR_CYCLE, first);
    read_register(ADDR_CYCLE, second);
    if (second <= first) fail($sformatf("CYCLE read %h then %h", first, second));
    for (int i = 0; i < 8; i++) expect_read(ADDR_RQ_INFO + 16'(4 * i), 32'h0);
    expect_write_error(ADDR_RQ_POP, 32'h0, 4'hF);
    expect_read_error(ADDR_RQ_POP);
    expect_write_error(ADDR_CYCLE, 32'h0, 4'hF);
    write_sched(6'(phase * 9 + 1), 28'(random_word()));
    expect_sched(6'(phase * 9 + 1));
    value = random_word();
    write_register(ADDR_MASK + 16'(32 * (phase + 40)), value);
    expect_read(ADDR_MASK + 16'(32 * (phase + 40)), value);
  endtask

  // A reset launched in each core cycle of a core-domain transfer.
  // kind 0: core reset, 1: register reset, 2: both
  task automatic sweep_reset_transfer(int kind, bit write);
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] readback;
    logic [15:0] check_address;
    logic [31:0] check_value;
    logic [1:0] resp;
    bit aborted;
    bit fell_late;
    int okay;
    int errors_seen;
    int aborts;
    address = ADDR_MASK + 16'h20 * 16'd50 + 16'h8;
    check_address = ADDR_MASK + 16'h20 * 16'd51 + 16'hC;
    okay = 0;
    errors_seen = 0;
    aborts = 0;
    for (int offset = 0; offset < 24; offset++) begin
      old_value = random_word();
      new_value = ~old_value;
      check_value = old_value ^ 32'h0F0F_5A5A;
      write_register(address, old_value);
      write_register(check_address, check_value);
      reg_step();
      fork
        begin
          if (write) axi_write(address, new_value, 4'hF, resp, aborted);
          else axi_read(address, data, resp, aborted);
        end
        begin
          repeat (offset) @(posedge clk);
          #(reset_ns);
          fell_late = next_shared;
          if (kind != 1) core_reset_falls();
          if (kind != 0) reg_reset_falls();
          fork
            if (kind != 1) begin
              repeat (8) @(posedge clk);
              #(reset_ns);
              rst_n = 1'b1;
              core_release_edge = core_edge;
            end
            if (kind != 0) begin
              repeat (8) @(posedge s_axi_aclk);
              if (fell_late) @(posedge clk);
              #(reset_ns);
              s_axi_aresetn = 1'b1;
              reg_release_edge = reg_edge;
            end
          join
        end
      join
      wait_core_ready();
      wait_reg_ready();
      reg_step();
      expect_read(check_address, check_value);
      read_register(address, readback);
      if (aborted) aborts++;
      else if (resp === RESP_OKAY) okay++;
      else if (resp === RESP_SLVERR) errors_seen++;
      else fail($sformatf("response %b to a transfer cut by a reset", resp));
      if (kind == 0 && aborted) fail("core reset aborted an AXI transfer");
      if (!aborted && resp === RESP_OKAY && !write && data !== old_value)
        fail($sformatf("read cut by a reset at offset %0d gave %h, expected %h", offset, data, old_value));
      if (write && !aborted && resp === RESP_OKAY && readback !== new_value)
        fail($sformatf("write answered OKAY at offset %0d, but the word reads %h", offset, readback));
      if (write && !aborted && resp === RESP_SLVERR && readback !== old_value)
        fail($sformatf("write answered SLVERR at offset %0d, but the word reads %h", offset, readback));
      if (write && aborted && readback !== old_value && readback !== new_value)
        fail($sformatf("aborted write at offset %0d left %h", offset, readback));
      if (!write && readback !== old_value)
        fail($sformatf("read cut by a reset changed the word to %h", readback));
    end
    note($sformatf("reset kind %0d across a %s: %0d OKAY, %0d SLVERR, %0d aborted", kind,
                   write ? "write" : "read", okay, errors_seen, aborts));
    if (kind == 0 && (okay == 0 || errors_seen == 0))
      fail("core reset sweep did not cover both outcomes of a transfer");
  endtask

  // Interrupt events of the core against firmware's clear. A first pass
  // clears the cause after every rise of irq, times the rises and counts
  // them against the counter. Each later pass launches one clear around the
  // chosen event, with the bit still set by the event before it, and the
  // outcomes must follow as for slot_drop: dip, same cycle (exactly once),
  // cleared.
  longint pass_reg_start = 0;
  longint rise_edges [32];
  int     rise_count = 0;
  bit     watch_rises = 1'b0;

  task automatic event_pass(int shift, logic [7:0] slot_step, int cause);
    start_pass(shift);
    if (slot_step != 8'd0) strobe(cur_slot + slot_step, 4'd0);
    write_register(ADDR_IRQ_ENABLE, 32'(1) << cause);
    reg_step();
    core_steps(shift);
    pass_start = core_edge;
    pass_reg_start = reg_edge;
  endtask

  task automatic time_rises(int cause);
    rise_count = 0;
    while (watch_rises) begin
      @(reg_sample);
      if (irq === 1'b1 && watch_rises) begin
        if (rise_count < 32) rise_edges[rise_count] = reg_edge + 1 - pass_reg_start;
        rise_count++;
        write_register(ADDR_IRQ_STATUS, 32'(1) << cause);
        reg_steps(2);
      end
    end
  endtask

  task automatic pop_until_idle();
    int count;
    bit busy;
    int guard;
    busy = 1'b1;
    count = 1;
    guard = 0;
    while (busy || count != 0) begin
      status_count(count, busy);
      if (count != 0) write_register(ADDR_RQ_POP, 32'h0);
      if (++guard > reader_guard) begin
        fail({"block never went idle after ", case_name});
        finish_bench();
      end
    end
  endtask

  task automatic sweep_core_event(string name, int cause, int streams, logic [7:0] slot_step,
                                  int events, logic [15:0] counter, int chosen);
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;
    bit dipped;
    longint rise;
    int outcome [10];
    int same_cycle;
    bit ordered;
    string text;
    load_case(name);
    gap_percent = 0;
    axi_delay_max = 0;
    axi_phase = 0;
    for (int shift = 0; shift < 2; shift++) begin

      // Rises with a clear after each
      event_pass(shift, slot_step, cause);
      watch_rises = 1'b1;
      fork
        time_rises(cause);
        begin
          repeat (streams) stream_beats(0, beat_count);
          pop_until_idle();
          reg_steps(20);
          watch_rises = 1'b0;
        end
      join
      if (rise_count != events)
        fail($sformatf("IRQ_STATUS bit %0d rose %0d times over %0d events of %s, core phase %0d",
                       cause, rise_count, events, name, shift));
      if (counter != 16'h0) begin
        read_register(counter, data);
        if (data !== 32'(events))
          fail($sformatf("counter %h is %0d after %0d events of %s", counter, data, events, name));
      end
      if (rise_count <= chosen || rise_count > 32) continue;
      rise = rise_edges[chosen];
      text = "";
      for (int i = 0; i < rise_count; i++) text = {text, $sformatf(" %0d", rise_edges[i])};
      note($sformatf("bit %0d rises at register cycles%s", cause, text));
      if (rise - rise_edges[chosen - 1] < 40 ||
          (chosen + 1 < rise_count && rise_edges[chosen + 1] - rise < 40))
        fail($sformatf("events of bit %0d too close together for the sweep", cause));

      // Clear swept over the chosen event
      for (int k = 0; k < 10; k++) begin
        event_pass(shift, slot_step, cause);
        dipped = 1'b0;
        fork
          repeat (streams) stream_beats(0, beat_count);
          begin
            while (reg_edge - pass_reg_start < rise - 8 + k) reg_step();
            axi_write(ADDR_IRQ_STATUS, 32'(1) << cause, 4'hF, resp, aborted);
          end
          begin
            while (reg_edge - pass_reg_start < rise - 10) reg_step();
            if (irq !== 1'b1) fail($sformatf("irq low before the clear of bit %0d", cause));
            repeat (34) begin
              @(reg_sample);
              if (irq !== 1'b1) dipped = 1'b1;
            end
          end
        join
        read_register(ADDR_IRQ_STATUS, data);
        outcome[k] = data[cause] ? (dipped ? 0 : 1) : 2;
      end
      same_cycle = 0;
      ordered = outcome[0] == 0 && outcome[9] == 2;
      for (int k = 0; k < 10; k++) begin
        if (outcome[k] == 1) same_cycle++;
        if (k > 0 && outcome[k] < outcome[k - 1]) ordered = 1'b0;
      end
      note($sformatf("bit %0d against its clear, core phase %0d: outcomes %p", cause, shift, outcome));
      if (!ordered || same_cycle != 1)
        fail($sformatf("bit %0d against its clear, core phase %0d: outcomes %p", cause, shift,
                       outcome));
    end
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    reset_both();
  endtask

  task automatic test_crossings();
    axi_delay_max = 0;
    for (int i = 0; i < 5; i++) count_base[i] = '0;
    core_accesses(0);
    core_accesses(1);
    axi_phase = 0;
    for (int kind = 0; kind < 3; kind++) begin
      sweep_reset_transfer(kind, 1'b1);
      sweep_reset_transfer(kind, 1'b0);
    end

    // Events from extraction, each in both core phases
    sweep_core_event("crc_fail", IRQ_CRC_FAIL, 2, 8'd0, 6, ADDR_FAIL_COUNT, 1);
    sweep_core_event("skip", IRQ_SLOT_DONE, 2, 8'd0, 2, 16'h0, 1);
    sweep_core_event("side", IRQ_DCI_LATE, 1, 8'd128, 5, ADDR_LATE_COUNT, 1);
  endtask

  // Schedule hold

  task automatic write_ctrl(logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] resp;
    bit aborted;
    axi_write(ADDR_CTRL, data, strobe, resp, aborted);
    if (aborted || resp !== RESP_OKAY)
      fail($sformatf("CTRL write %h with strobes %b: response %b", data, strobe, resp));
  endtask

  task automatic expect_entry(logic [5:0] address, bit flag, logic [27:0] entry);
    expect_read(ADDR_SCHED + 16'(4 * address), {flag, 3'b000, entry});
  endtask

  // Strobe whose outcome the caller states, whatever the shadow holds
  task automatic strobe_expect(logic [7:0] slot, logic [3:0] index, bit command,
                               logic [27:0] entry);
    logic [5:0] address;
    int beams_before;
    address = {slot[1:0], index};
    sched_state[address] = command ? ENTRY_VALID : ENTRY_INVALID;
    sched_entry[address] = entry;
    beams_before = beam_count;
    strobe(slot, index);
    core_steps(5);
    if (beam_count != beams_before + int'(command))
      fail($sformatf("strobe of slot %0d symbol %0d gave %0d commands, expected %0d", slot, index,
                     beam_count - beams_before, command));
  endtask

  // CTRL bits 1 and 0 in every combination, with byte strobes, and the hold
  // acting with enable at either value
  task automatic hold_ctrl_fields();
    logic [5:0] address;
    logic [27:0] entry;
    axi_phase = 2;
    axi_delay_max = 2;
    address = 6'h33;
    for (int value = 0; value < 4; value++) begin
      write_ctrl(32'hFFFF_FFFC | 32'(value));
      expect_read(ADDR_CTRL, 32'(value));
      write_ctrl(~32'(value), 4'b1110);
      expect_read(ADDR_CTRL, 32'(value));
      write_ctrl(~32'(value), 4'b0000);
      expect_read(ADDR_CTRL, 32'(value));
      entry = 28'(random_word());
      write_sched(address, entry);
      strobe_expect(8'(4 * value + 3), 4'd3, 1'b1, entry);
      strobe_expect(8'(4 * value + 7), 4'd3, value[1], entry);
      expect_entry(address, value[1], entry);
    end
    write_ctrl(32'hFFFF_FF02, 4'b0001);
    expect_read(ADDR_CTRL, 32'h2);
    write_ctrl(32'h0000_0001, 4'b0001);
    expect_read(ADDR_CTRL, 32'h1);
    write_ctrl(32'h0);
    expect_read(ADDR_CTRL, 32'h0);
  endtask

  // Entries applied lap after lap with the hold on, then used up with it off
  task automatic hold_across_slots();
    logic [5:0]  addresses [4];
    logic [27:0] entries [4];
    logic [31:0] data;
    axi_phase = 2;
    axi_delay_max = 1;
    for (int row = 0; row < 4; row++) begin
      addresses[row] = {2'(row), 4'(3 * row + 1)};
      entries[row] = 28'(random_word());
      write_sched(addresses[row], entries[row]);
    end
    write_ctrl(32'h3);
    expect_read(ADDR_CTRL, 32'h3);

    // Symbol 13 of row 0 is never written after the reset
    for (int slot = 40; slot < 52; slot++) begin
      strobe_expect(8'(slot), addresses[slot % 4][3:0], 1'b1, entries[slot % 4]);
      if (slot % 4 == 0) strobe_expect(8'(slot), 4'd13, 1'b0, 28'h0);
    end
    for (int row = 0; row < 4; row++) expect_entry(addresses[row], 1'b1, entries[row]);
    read_register(ADDR_SCHED + 16'h4 * 16'd13, data);
    if (data[31] !== 1'b0) fail($sformatf("entry 13 reads %h after held strobes, expected its flag clear", data));

    write_ctrl(32'h1);
    expect_read(ADDR_CTRL, 32'h1);
    strobe_expect(8'd52, addresses[0][3:0], 1'b1, entries[0]);
    strobe_expect(8'd56, addresses[0][3:0], 1'b0, entries[0]);
    expect_entry(addresses[0], 1'b0, entries[0]);
    for (int row = 1; row < 4; row++) expect_entry(addresses[row], 1'b1, entries[row]);

    // A used entry stays used when the hold returns
    write_ctrl(32'h3);
    strobe_expect(8'd60, addresses[0][3:0], 1'b0, entries[0]);
    expect_entry(addresses[0], 1'b0, entries[0]);
    for (int row = 1; row < 4; row++) strobe_expect(8'(60 + row), addresses[row][3:0], 1'b1, entries[row]);
    write_ctrl(32'h1);
    for (int row = 1; row < 4; row++) strobe_expect(8'(64 + row), addresses[row][3:0], 1'b1, entries[row]);
    for (int row = 1; row < 4; row++) strobe_expect(8'(68 + row), addresses[row][3:0], 1'b0, entries[row]);
    for (int row = 0; row < 4; row++) expect_entry(addresses[row], 1'b0, entries[row]);
  endtask

  // A CTRL write that changes the hold meets a strobe on a valid entry. The
  // strobe's sampling edge is swept over the write's bvalid edge, and the
  // strobe must use the new value exactly when bvalid rose at or before it.
  task automatic sweep_hold_write(bit hold_from, int phase);
    logic [5:0] address;
    logic [27:0] entry;
    logic [31:0] data;
    longint launch;
    longint latency;
    longint difference;
    int updates;
    int beams_before;
    int wait_cycles;
    bit expected;
    int new_taken;
    int old_taken;
    bit boundary;
    string text;
    string direction;
    address = 6'h2A;
    if (hold_from) direction = "off";
    else direction = "on";
    axi_phase = phase;
    axi_delay_max = 0;

    // bvalid edge counted from the launch
    write_ctrl({30'h0, hold_from, 1'b1});
    reg_step();
    launch = core_edge;
    updates = ctrl_updates;
    write_ctrl({30'h0, !hold_from, 1'b1});
    if (ctrl_updates != updates + 1) fail("CTRL write not seen by the hold monitor");
    latency = ctrl_update_edge - launch;

    new_taken = 0;
    old_taken = 0;
    boundary = 1'b0;
    text = "";
    for (int shift = -4; shift <= 6; shift++) begin
      write_ctrl({30'h0, hold_from, 1'b1});
      entry = 28'(random_word());
      write_sched(address, entry);
      core_steps(10);
      reg_step();
      launch = core_edge;
      updates = ctrl_updates;
      beams_before = beam_count;
      wait_cycles = int'(latency) - 2 + shift;
      fork
        write_ctrl({30'h0, !hold_from, 1'b1});
        begin
          if (wait_cycles > 0) core_steps(wait_cycles);
          strobe_unknown(8'd6, 4'd10, 1'b1, 1'b1);
        end
      join
      core_steps(8);
      read_register(ADDR_SCHED + 16'(4 * address), data);
      if (ctrl_updates != updates + 1) begin
        fail("CTRL write beside a strobe not seen by the hold monitor");
        continue;
      end
      difference = last_strobe_edge - ctrl_update_edge;
      expected = difference >= 0 ? !hold_from : hold_from;
      if (beam_count != beams_before + 1 || last_beam !== entry)
        fail($sformatf("strobe %0d edges after a CTRL write's bvalid: %0d commands, last %h, expected %h",
                       difference, beam_count - beams_before, last_beam, entry));
      if (data !== {expected, 3'b000, entry})
        fail($sformatf("strobe %0d edges after the bvalid of a CTRL write turning the hold %s, AXI phase %0d: entry reads %h, expected %h",
                       difference, direction, phase, data, {expected, 3'b000, entry}));
      if (difference >= 0) new_taken++;
      else old_taken++;
      if (difference == 0) boundary = 1'b1;
      text = {text, $sformatf(" %0d:%0d", difference, data[31])};
      sched_state[address] = data[31] ? ENTRY_VALID : ENTRY_INVALID;
      sched_entry[address] = data[27:0];
    end
    note($sformatf("hold %0d to %0d, AXI phase %0d, strobe edge from bvalid edge and flag:%s", hold_from,
                   !hold_from, phase, text));
    if (new_taken == 0 || old_taken == 0 || !boundary)
      fail($sformatf("hold sweep missed a side of the boundary (%0d before, %0d at or after, boundary %b)",
                     old_taken, new_taken, boundary));
    write_ctrl(32'h1);
  endtask

  // A strobe under the hold meets a firmware write of the same entry.
  // Either order leaves the new entry valid; the command carries the old
  // entry (or none) before the change of order and the new one after it.
  task automatic sweep_strobe_write_held(bit old_valid);
    logic [5:0] address;
    logic [27:0] old_entry;
    logic [27:0] new_entry;
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;
    int beams_before;
    int outcome;
    int last_outcome;
    int transitions;
    int first_outcome;
    address = 6'd23;
    last_outcome = -1;
    transitions = 0;
    first_outcome = -1;
    for (int offset = 0; offset < 24; offset++) begin
      old_entry = 28'(random_word());
      new_entry = ~old_entry;
      if (old_valid) begin
        write_ctrl(32'h3);
        write_sched(address, old_entry);
      end else begin
        write_ctrl(32'h1);
        write_sched(address, old_entry);
        strobe(8'd1, 4'd7);
        write_ctrl(32'h3);
      end
      core_steps(10);
      reg_step();
      beams_before = beam_count;
      fork
        axi_write(ADDR_SCHED + 16'h4 * 16'(address), {4'h0, new_entry}, 4'hF, resp, aborted);
        begin
          core_steps(offset);
          strobe_unknown(8'd5, 4'd7, old_valid, 1'b1);
        end
      join
      core_steps(8);
      read_register(ADDR_SCHED + 16'h4 * 16'(address), data);
      if (resp !== RESP_OKAY) fail("schedule write beside a held strobe not OKAY");
      if (data !== {4'h8, new_entry})
        fail($sformatf("held strobe %0d cycles into a schedule write: entry reads %h, expected %h",
                       offset, data, {4'h8, new_entry}));
      if (old_valid && beam_count == beams_before + 1 && last_beam == old_entry)
        outcome = 0;
      else if (!old_valid && beam_count == beams_before)
        outcome = 0;
      else if (beam_count == beams_before + 1 && last_beam == new_entry)
        outcome = 1;
      else begin
        outcome = 2;
        fail($sformatf("held strobe %0d cycles into a schedule write: %0d commands, last %h (old %h new %h)",
                       offset, beam_count - beams_before, last_beam, old_entry, new_entry));
      end
      if (first_outcome < 0) first_outcome = outcome;
      if (last_outcome >= 0 && outcome != last_outcome) transitions++;
      last_outcome = outcome;
      sched_state[address] = data[31] ? ENTRY_VALID : ENTRY_INVALID;
      sched_entry[address] = data[27:0];
    end
    if (first_outcome != 0 || last_outcome != 1 || transitions != 1)
      fail($sformatf("held strobe and schedule write sweep did not show one clean change of order (%0d, %0d, %0d)",
                     first_outcome, last_outcome, transitions));
    write_ctrl(32'h1);
  endtask

  // A firmware read of an entry meets its strobe under the hold: in either
  // order the read returns the flag set.
  task automatic sweep_read_strobe_held();
    logic [5:0] address;
    logic [27:0] entry;
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;
    address = 6'd44;
    write_ctrl(32'h3);
    for (int offset = 0; offset < 20; offset++) begin
      entry = 28'(random_word());
      write_sched(address, entry);
      core_steps(10);
      reg_step();
      fork
        axi_read(ADDR_SCHED + 16'h4 * 16'(address), data, resp, aborted);
        begin
          core_steps(offset);
          strobe_expect(8'd2, 4'd12, 1'b1, entry);
        end
      join
      if (resp !== RESP_OKAY) fail("schedule read beside a held strobe not OKAY");
      if (data !== {4'h8, entry})
        fail($sformatf("schedule read %0d cycles before a held strobe gave %h, expected %h", offset,
                       data, {4'h8, entry}));
      core_steps(6);
      expect_entry(address, 1'b1, entry);
    end
    write_ctrl(32'h1);
  endtask

  // Each domain's reset with the hold set. A core reset clears the flags and
  // keeps the hold; a register reset clears the hold and keeps the flags.
  task automatic hold_through_resets();
    logic [5:0]  addresses [3];
    logic [27:0] entries [3];
    axi_phase = 2;
    axi_delay_max = 1;
    for (int late = 0; late < 2; late++) begin
      write_ctrl(32'h3);
      for (int i = 0; i < 3; i++) begin
        addresses[i] = {2'(i), 4'(5 + late)};
        entries[i] = 28'(random_word());
        write_sched(addresses[i], entries[i]);
      end
      strobe_expect(8'd64, addresses[0][3:0], 1'b1, entries[0]);
      core_reset_pulse(8, late[0]);
      wait_core_ready();
      reg_step();
      expect_read(ADDR_CTRL, 32'h3);
      for (int i = 0; i < 3; i++) expect_entry(addresses[i], 1'b0, entries[i]);
      strobe_expect(8'd68, addresses[0][3:0], 1'b0, entries[0]);
      write_sched(addresses[1], entries[1]);
      strobe_expect(8'd69, addresses[1][3:0], 1'b1, entries[1]);
      strobe_expect(8'd73, addresses[1][3:0], 1'b1, entries[1]);
      expect_entry(addresses[1], 1'b1, entries[1]);

      write_sched(addresses[2], entries[2]);
      strobe_expect(8'd74, addresses[2][3:0], 1'b1, entries[2]);
      reg_reset_pulse(8, late[0]);
      wait_reg_ready();
      reg_step();
      expect_read(ADDR_CTRL, 32'h0);
      expect_entry(addresses[1], 1'b1, entries[1]);
      expect_entry(addresses[2], 1'b1, entries[2]);
      strobe_expect(8'd78, addresses[2][3:0], 1'b1, entries[2]);
      strobe_expect(8'd82, addresses[2][3:0], 1'b0, entries[2]);
      expect_entry(addresses[2], 1'b0, entries[2]);
      strobe_expect(8'd77, addresses[1][3:0], 1'b1, entries[1]);
      expect_entry(addresses[1], 1'b0, entries[1]);
    end

    // Both together
    write_ctrl(32'h3);
    write_sched(addresses[0], entries[0]);
    both_reset_pulse(8, 8, 1'b1);
    wait_core_ready();
    wait_reg_ready();
    reg_step();
    expect_read(ADDR_CTRL, 32'h0);
    expect_entry(addresses[0], 1'b0, entries[0]);
  endtask

  // Model scripts of revision A1 (tests/cases/a1_*.hex), from a reset of
  // both domains
  logic [47:0] script_lines [0:511];

  task automatic replay_hold_script(string name);
    logic [47:0] step;
    int count;
    int strobes;
    script_lines[0] = '1;
    $readmemh({"tests/cases/", name, ".hex"}, script_lines);
    if (script_lines[0] === '1 || $isunknown(script_lines[0]) || script_lines[0] == 0 ||
        script_lines[0] > 511) begin
      fail({"cannot read the steps of ", name});
      finish_bench();
    end
    count = int'(script_lines[0]);
    strobes = 0;
    reset_both();
    axi_phase = 2;
    axi_delay_max = 2;
    for (int i = 1; i <= count; i++) begin
      step = script_lines[i];
      case (step[47:44])
        4'd1: write_sched(step[37:32], step[27:0]);
        4'd2: write_ctrl(step[31:0], step[43:40]);
        4'd3: begin
          strobe_expect(step[39:32], step[43:40], step[31], step[27:0]);
          strobes++;
        end
        4'd4: expect_read(ADDR_SCHED + 16'(4 * step[37:32]), step[31:0]);
        4'd5: expect_read(ADDR_CTRL, step[31:0]);
        default: begin
          fail($sformatf("%s step %0d is %h", name, i, step));
          finish_bench();
        end
      endcase
    end
    note($sformatf("%s: %0d steps, %0d strobes", name, count, strobes));
  endtask

  task automatic test_hold();
    hold_ctrl_fields();
    hold_across_slots();
    for (int phase = 0; phase < 2; phase++) begin
      sweep_hold_write(1'b1, phase);
      sweep_hold_write(1'b0, phase);
    end
    axi_delay_max = 0;
    for (int phase = 0; phase < 2; phase++) begin
      axi_phase = phase;
      sweep_strobe_write_held(1'b1);
      sweep_strobe_write_held(1'b0);
      sweep_read_strobe_held();
    end
    hold_through_resets();
    replay_hold_script("a1_hold");
    replay_hold_script("a1_mixed");
  endtask

  // Main

  // Each test runs in a process of its own
  bit    test_started = 1'b0;
  bit    test_finished = 1'b0;
  string cases = "";

  function automatic bit known_test(string name);
    return name == "workload" || name == "vectors" || name == "registers" ||
           name == "schedule" || name == "collisions" || name == "reset_core" ||
           name == "reset_reg" || name == "reset_both" || name == "crossings" ||
           name == "hold";
  endfunction

  initial begin : workload_test
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin : vectors_test
    wait (test_started);
    if (test_name == "vectors") begin
      test_vectors(cases);
      test_finished = 1'b1;
    end
  end

  initial begin : registers_test
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      test_finished = 1'b1;
    end
  end

  initial begin : schedule_test
    wait (test_started);
    if (test_name == "schedule") begin
      test_schedule();
      test_finished = 1'b1;
    end
  end

  initial begin : collisions_test
    wait (test_started);
    if (test_name == "collisions") begin
      test_collisions();
      test_finished = 1'b1;
    end
  end

  initial begin : reset_core_test
    wait (test_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_finished = 1'b1;
    end
  end

  initial begin : reset_reg_test
    wait (test_started);
    if (test_name == "reset_reg") begin
      test_reset_reg();
      test_finished = 1'b1;
    end
  end

  initial begin : reset_both_test
    wait (test_started);
    if (test_name == "reset_both") begin
      test_reset_both();
      test_finished = 1'b1;
    end
  end

  initial begin : crossings_test
    wait (test_started);
    if (test_name == "crossings") begin
      test_crossings();
      test_finished = 1'b1;
    end
  end

  initial begin : hold_test
    wait (test_started);
    if (test_name == "hold") begin
      test_hold();
      test_finished = 1'b1;
    end
  end

  initial begin : main
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < 10; i++)
      random_states[i] = next_random(32'(seed) * 32'h9E37_79B9 + 32'(i) * 32'h85EB_CA6B + 32'h1);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("cases=%s", cases));

    // Power-up reset of both domains
    #(0.01);
    core_reset_falls();
    reg_reset_falls();
    powered_up = 1'b1;
    core_steps(2);
    reset_both();

    if (known_test(test_name)) begin
      test_started = 1'b1;
      wait (test_finished);
      note("done");
    end else begin
      fail({"unknown test ", test_name});
    end

    core_steps(20);
    finish_bench();
  end

endmodule
