// Memory clock gates of revision D0, watched at the macro pins from inside A1's bench

// One gated clock: its rising edges cycle by cycle against the enable that
// the macro sees at the same edge
module d0_gate_probe (
  input  logic        clk,
  input  logic        en,
  input  logic        gclk,
  input  logic        armed,
  input  logic        quiet,
  input  var string   name,
  output int unsigned edges,
  output int unsigned apart,
  output int unsigned idle_edges
);

  int unsigned rises = 0;
  logic        wanted = 1'b0;
  logic        known = 1'b1;

  initial begin
    edges = 0;
    apart = 0;
    idle_edges = 0;
  end

  always @(posedge gclk) begin
    if (gclk === 1'b1) begin
      rises++;
      edges++;
    end
  end

  // The enable is read before the edge's own updates land, as the gate's
  // latch holds it
  always @(posedge clk) begin
    wanted = en === 1'b1;
    known = !$isunknown(en);
  end

  // Verdict of the cycle
  always @(negedge clk) begin
    if (armed) begin
      if (!known || $isunknown(gclk)) begin
        apart++;
        if (apart <= 5) $error("gates error (a) %s: enable or gated clock unknown", name);
      end else if (rises != 32'(wanted)) begin
        apart++;
        if (apart <= 5) $error("gates error (a) %s: %0d gated edges in a cycle with the enable at %b", name, rises, wanted);
      end
    end
    if (quiet && rises != 0) begin
      idle_edges++;
      if (idle_edges <= 5) $error("gates error (b) %s: gated edge while the block is idle after a reset", name);
    end
    rises = 0;
  end

endmodule

module d0_gate_monitor;

  // Groups
  localparam int SCHEDULE = 0;
  localparam int TRACEBACK = 1;
  localparam int QUEUE = 2;
  localparam int SLOT = 3;
  localparam int PATH_READ = 4;
  localparam int PATH_WRITE = 5;
  localparam int MASK = 6;
  localparam int GROUPS = 7;
  localparam int CLOCKS = 26;

  localparam string GROUP_NAMES [GROUPS] = '{"schedule", "traceback", "queue", "slot buffers",
      "path memories read", "path memories write", "mask"};
  localparam int GROUP_SIZES [GROUPS] = '{1, 2, 2, 4, 8, 8, 1};

  // Duty of each group's enables in C0's sign-off activity of the workload
  // run (ce_in, ren_in, wen_in), summed over the group's memories. The two
  // parities of the slot buffers differ slightly.
  localparam real C0_DUTY [GROUPS] = '{0.00197968, 2 * 0.119877, 2 * 0.035086,
      2 * (0.0544564 + 0.0543955), 8 * 0.1881, 8 * 0.0945373, 0.00194922};

  // A gated edge is one of C0's enabled cycles, so the same run should give
  // C0's counts. The margin covers the rounding of the duties and the run's
  // start from unknown values. A gate held open one cycle past each burst of
  // accesses adds at least 4.6% (path memory reads, about 290 bursts over
  // 6,180 enabled cycles each), well over the margin.
  localparam real MARGIN = 0.01;
  localparam int  SLACK_EDGES = 2;

  logic clk;
  assign clk = dut.clk;

  // Checks start two edges into the first core reset, when every enable is known
  logic armed = 1'b0;
  int   reset_edges = 0;

  always @(posedge clk) begin
    if (!armed && dut.core_rst_n === 1'b0) begin
      reset_edges++;
      if (reset_edges >= 2) armed <= 1'b1;
    end
  end

  // Core cycles of the whole run, the window of C0's duties
  longint cycles = 0;
  longint armed_cycles = 0;

  always @(posedge clk) begin
    cycles++;
    if (armed) armed_cycles++;
  end

  // Idle after a core reset

  // A window opens after a core edge in reset with no AXI transaction open,
  // and closes at the first beat taken, strobe or AXI activity. The edge
  // that first samples the reset is left out, because its enables still come
  // from the state before it. An edge is quiet only if it sees none of these
  // itself, because an input may reach an enable within its cycle.
  int     writes_open = 0;
  int     reads_open = 0;
  logic   idle = 1'b0;
  logic   quiet = 1'b0;
  logic   in_reset;
  logic   traffic;
  int     quiet_cycles = 0;
  int     quiet_released = 0;
  int     window_length = 0;
  longint window_start = 0;
  string  window_list = "";

  always @(posedge dut.s_axi_aclk) begin
    if (dut.reg_rst_n !== 1'b1) begin
      writes_open <= 0;
      reads_open <= 0;
    end else begin
      writes_open <= writes_open + int'(dut.s_axi_awvalid && dut.s_axi_awready) -
                     int'(dut.s_axi_bvalid && dut.s_axi_bready);
      reads_open <= reads_open + int'(dut.s_axi_arvalid && dut.s_axi_arready) -
                    int'(dut.s_axi_rvalid && dut.s_axi_rready);
    end
  end

  always @(posedge clk) begin
    in_reset = dut.core_rst_n === 1'b0;
    traffic = (dut.llr_valid && dut.llr_ready === 1'b1) || dut.sym_strobe ||
              dut.s_axi_awvalid || dut.s_axi_wvalid || dut.s_axi_arvalid ||
              dut.s_axi_bvalid === 1'b1 || dut.s_axi_rvalid === 1'b1 ||
              writes_open != 0 || reads_open != 0;
    quiet <= armed && idle && !traffic;
    if (armed && idle && !traffic) begin
      quiet_cycles++;
      if (!in_reset) quiet_released++;
      if (window_length == 0) window_start = cycles;
      window_length++;
    end else if (window_length != 0) begin
      window_list = {window_list, $sformatf(" %0d+%0d", window_start, window_length)};
      window_length = 0;
    end
    idle <= armed && (idle || in_reset) && !traffic;
  end

  // Gated clocks

  string       names [CLOCKS];
  int          groups [CLOCKS];
  int unsigned edges [CLOCKS];
  int unsigned apart [CLOCKS];
  int unsigned idle_edges [CLOCKS];

  d0_gate_probe u_schedule (
    .clk        (dut.u_beam_sched.u_schedule_ram.clk),
    .en         (dut.u_beam_sched.u_schedule_ram.u_macro.ce_in),
    .gclk       (dut.u_beam_sched.u_schedule_ram.u_macro.clk),
    .armed      (armed),
    .quiet      (quiet),
    .name       (names[0]),
    .edges      (edges[0]),
    .apart      (apart[0]),
    .idle_edges (idle_edges[0])
  );

  d0_gate_probe u_mask (
    .clk        (dut.u_scl_decoder.u_mask.u_mem.clk),
    .en         (dut.u_scl_decoder.u_mask.u_mem.u_macro.ce_in),
    .gclk       (dut.u_scl_decoder.u_mask.u_mem.u_macro.clk),
    .armed      (armed),
    .quiet      (quiet),
    .name       (names[1]),
    .edges      (edges[1]),
    .apart      (apart[1]),
    .idle_edges (idle_edges[1])
  );

  for (genvar b = 0; b < 2; b++) begin : g_traceback
    d0_gate_probe u_probe (
      .clk        (dut.u_dci_extract.g_bank[b].u_traceback_ram.clk),
      .en         (dut.u_dci_extract.g_bank[b].u_traceback_ram.u_macro.ce_in),
      .gclk       (dut.u_dci_extract.g_bank[b].u_traceback_ram.u_macro.clk),
      .armed      (armed),
      .quiet      (quiet),
      .name       (names[2 + b]),
      .edges      (edges[2 + b]),
      .apart      (apart[2 + b]),
      .idle_edges (idle_edges[2 + b])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_queue
    d0_gate_probe u_probe (
      .clk        (dut.u_rate_recovery.u_queue.g_macro[m].u_sram.clk),
      .en         (dut.u_rate_recovery.u_queue.g_macro[m].u_sram.u_macro.ce_in),
      .gclk       (dut.u_rate_recovery.u_queue.g_macro[m].u_sram.u_macro.clk),
      .armed      (armed),
      .quiet      (quiet),
      .name       (names[4 + m]),
      .edges      (edges[4 + m]),
      .apart      (apart[4 + m]),
      .idle_edges (idle_edges[4 + m])
    );
  end

  for (genvar b = 0; b < 2; b++) begin : g_slot
    for (genvar p = 0; p < 2; p++) begin : g_parity
      d0_gate_probe u_probe (
        .clk        (dut.u_rate_recovery.u_slot_buffers.g_buffer[b].g_parity[p].u_sram.clk),
        .en         (dut.u_rate_recovery.u_slot_buffers.g_buffer[b].g_parity[p].u_sram.u_macro.ce_in),
        .gclk       (dut.u_rate_recovery.u_slot_buffers.g_buffer[b].g_parity[p].u_sram.u_macro.clk),
        .armed      (armed),
        .quiet      (quiet),
        .name       (names[6 + 2 * b + p]),
        .edges      (edges[6 + 2 * b + p]),
        .apart      (apart[6 + 2 * b + p]),
        .idle_edges (idle_edges[6 + 2 * b + p])
      );
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_path
    d0_gate_probe u_read (
      .clk        (dut.u_scl_decoder.g_path[p].u_mem.clk),
      .en         (dut.u_scl_decoder.g_path[p].u_mem.u_macro.ren_in),
      .gclk       (dut.u_scl_decoder.g_path[p].u_mem.u_macro.rclk),
      .armed      (armed),
      .quiet      (quiet),
      .name       (names[10 + p]),
      .edges      (edges[10 + p]),
      .apart      (apart[10 + p]),
      .idle_edges (idle_edges[10 + p])
    );

    d0_gate_probe u_write (
      .clk        (dut.u_scl_decoder.g_path[p].u_mem.clk),
      .en         (dut.u_scl_decoder.g_path[p].u_mem.u_macro.wen_in),
      .gclk       (dut.u_scl_decoder.g_path[p].u_mem.u_macro.wclk),
      .armed      (armed),
      .quiet      (quiet),
      .name       (names[18 + p]),
      .edges      (edges[18 + p]),
      .apart      (apart[18 + p]),
      .idle_edges (idle_edges[18 + p])
    );
  end

  initial begin
    names[0] = "u_beam_sched.u_schedule_ram";
    groups[0] = SCHEDULE;
    names[1] = "u_scl_decoder.u_mask.u_mem";
    groups[1] = MASK;
    for (int i = 0; i < 2; i++) begin
      names[2 + i] = $sformatf("u_dci_extract.g_bank[%0d].u_traceback_ram", i);
      groups[2 + i] = TRACEBACK;
      names[4 + i] = $sformatf("u_rate_recovery.u_queue.g_macro[%0d].u_sram", i);
      groups[4 + i] = QUEUE;
    end
    for (int i = 0; i < 4; i++) begin
      names[6 + i] = $sformatf("u_rate_recovery.u_slot_buffers.g_buffer[%0d].g_parity[%0d].u_sram", i / 2, i % 2);
      groups[6 + i] = SLOT;
    end
    for (int i = 0; i < 8; i++) begin
      names[10 + i] = $sformatf("u_scl_decoder.g_path[%0d].u_mem read", i);
      groups[10 + i] = PATH_READ;
      names[18 + i] = $sformatf("u_scl_decoder.g_path[%0d].u_mem write", i);
      groups[18 + i] = PATH_WRITE;
    end
  end

  // Report

  // Check (a) is the edges against their enables, (b) no edge in a quiet
  // cycle and (c) each group's edges against its limit. +gates_limits turns
  // (c) on for the workload run, and +gates_min_quiet=N asks for at least N
  // quiet cycles after a core reset's release.
  final begin
    longint      group_edges [GROUPS];
    longint      limit;
    int unsigned apart_total;
    int unsigned idle_total;
    int          over;
    int          min_quiet;
    bit          limits;
    string       label;

    limits = $test$plusargs("gates_limits");
    if (!$value$plusargs("gates_min_quiet=%d", min_quiet)) min_quiet = 0;

    for (int g = 0; g < GROUPS; g++) group_edges[g] = 0;
    apart_total = 0;
    idle_total = 0;
    for (int c = 0; c < CLOCKS; c++) begin
      group_edges[groups[c]] += edges[c];
      apart_total += apart[c];
      idle_total += idle_edges[c];
    end

    $display("gates: %0d core cycles, %0d gated clocks", cycles, CLOCKS);
    over = 0;
    for (int g = 0; g < GROUPS; g++) begin
      limit = longint'(C0_DUTY[g] * real'(cycles) * (1.0 + MARGIN)) + SLACK_EDGES;
      label = GROUP_NAMES[g];
      while (label.len() < 20) label = {label, " "};
      $display("gates: %s %0d memories %7d edges, %6.3f%% of memory cycles, C0 %6.3f%%, limit %0d",
               label, GROUP_SIZES[g], group_edges[g],
               100.0 * real'(group_edges[g]) / (real'(cycles) * GROUP_SIZES[g]),
               100.0 * C0_DUTY[g] / GROUP_SIZES[g], limit);
      if (limits && group_edges[g] > limit) begin
        over++;
        $error("gates error (c) %s: %0d gated edges, limit %0d", GROUP_NAMES[g], group_edges[g], limit);
      end
    end

    if (!armed) begin
      $error("gates error (a) no core reset seen, nothing checked");
      $display("gates (a) FAIL: no core reset seen");
    end else if (apart_total == 0)
      $display("gates (a) PASS: each gated edge with its enable and each enable with its edge, %0d cycles of %0d clocks",
               armed_cycles, CLOCKS);
    else $display("gates (a) FAIL: %0d cycles with gated edges and enable apart", apart_total);

    if (window_length != 0) window_list = {window_list, $sformatf(" %0d+%0d", window_start, window_length)};
    if (idle_total != 0)
      $display("gates (b) FAIL: %0d gated edges in quiet cycles", idle_total);
    else if (quiet_released < min_quiet) begin
      $error("gates error (b) only %0d quiet cycles after a core reset's release, at least %0d wanted", quiet_released,
             min_quiet);
      $display("gates (b) FAIL: %0d quiet cycles after release, at least %0d wanted", quiet_released, min_quiet);
    end else
      $display("gates (b) PASS: no gated edge in %0d quiet cycles, %0d after release, windows at cycle+length:%s",
               quiet_cycles, quiet_released, window_list);

    if (!limits) $display("gates (c) not checked in this run");
    else if (over == 0) $display("gates (c) PASS: each group within its limit");
    else $display("gates (c) FAIL: %0d groups over their limits", over);
  end

endmodule

bind amagasaki_scr_a1_tb d0_gate_monitor u_d0_gate_monitor ();
