// Four-state check of amagasaki_scr from an unknown start, through four resets
module tb_d0_xcheck;
  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_axi_aclk = 1'b0;
  logic        s_axi_aresetn = 1'b0;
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

  // Clocks, the register clock rising with every other core edge
  real    period_ns = 1.017253;
  longint core_edge = 0;
  bit     next_shared = 1'b1;
  event   core_sample;
  event   reg_sample;

  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.017253;
    forever begin
      #(period_ns * 0.48);
      ->core_sample;
      if (next_shared) ->reg_sample;
      #(period_ns * 0.02);
      clk = 1'b1;
      s_axi_aclk = next_shared;
      core_edge++;
      next_shared = !next_shared;
      #(period_ns * 0.5);
      clk = 1'b0;
    end
  end

  task automatic core_step();
    @(posedge clk);
    #(period_ns * 0.1);
  endtask

  task automatic reg_step();
    @(posedge s_axi_aclk);
    #(period_ns * 0.1);
  endtask

  // Verdict
  int     errors = 0;
  string  phase_name = "power-up";

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("BENCH FAIL %s, core cycle %0d: %s", phase_name, core_edge, text);
  endfunction

  // Unknown values at the ports, sampled before every core edge
  bit          checking = 1'b0;
  longint      checked = 0;
  logic [31:0] read_known = '1;

  always @(core_sample) begin : unknown_monitor
    if (checking) begin
      checked++;
      if ($isunknown({llr_ready, beam_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
                      s_axi_arready, s_axi_rvalid, irq}))
        fail($sformatf("unknown control output (llr_ready %b beam_valid %b awready %b wready %b bvalid %b arready %b rvalid %b irq %b)",
                       llr_ready, beam_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
                       s_axi_arready, s_axi_rvalid, irq));
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
        fail($sformatf("unknown write response %b", s_axi_bresp));
      if (s_axi_rvalid === 1'b1 && ($isunknown(s_axi_rresp) || $isunknown(s_axi_rdata & read_known)))
        fail($sformatf("unknown read data %h response %b at %h", s_axi_rdata, s_axi_rresp, s_axi_araddr));
      if (beam_valid === 1'b1 && $isunknown({beam_id, beam_bh, beam_gain, beam_ul, beam_fwd, beam_tag}))
        fail($sformatf("unknown beam command %h %h %h %b %b %h",
                       beam_id, beam_bh, beam_gain, beam_ul, beam_fwd, beam_tag));
    end
  end

  longint watchdog_cycles = 400000;

  initial begin : watchdog
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (core_edge >= watchdog_cycles);
    $display("BENCH FAIL watchdog after %0d core cycles", watchdog_cycles);
    $finish;
  end

  // AXI accesses, one at a time
  localparam logic [1:0] OKAY = 2'b00;

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    longint start;
    bit aw_taken;
    bit w_taken;
    bit b_taken;
    logic [1:0] resp = 2'bxx;
    start = core_edge;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid || s_axi_bready) begin
      @(reg_sample);
      aw_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      w_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      b_taken = !s_axi_awvalid && !s_axi_wvalid && s_axi_bvalid === 1'b1;
      if (b_taken) resp = s_axi_bresp;
      reg_step();
      if (aw_taken) s_axi_awvalid = 1'b0;
      if (w_taken) s_axi_wvalid = 1'b0;
      if (b_taken) s_axi_bready = 1'b0;
      if (core_edge > start + 200) begin
        fail($sformatf("write of %h has no response", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
      end
    end
    if (resp !== OKAY) fail($sformatf("write of %h answered %b", address, resp));
  endtask

  task automatic axi_read(input logic [15:0] address, input logic [31:0] known, output logic [31:0] data);
    longint start;
    bit ar_taken;
    bit r_taken;
    logic [1:0] resp = 2'bxx;
    start = core_edge;
    data = 'x;
    read_known = known;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    while (s_axi_arvalid || s_axi_rready) begin
      @(reg_sample);
      ar_taken = s_axi_arvalid && s_axi_arready === 1'b1;
      r_taken = !s_axi_arvalid && s_axi_rvalid === 1'b1;
      if (r_taken) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
      end
      reg_step();
      if (ar_taken) s_axi_arvalid = 1'b0;
      if (r_taken) s_axi_rready = 1'b0;
      if (core_edge > start + 200) begin
        fail($sformatf("read of %h has no response", address));
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
      end
    end
    read_known = '1;
    if (resp !== OKAY) fail($sformatf("read of %h answered %b", address, resp));
  endtask

  // What the bench has written, by the reset domain that clears it
  localparam int ENTRIES = 64;
  localparam int MASK_WORDS = 512;

  logic [27:0] entry_value [ENTRIES];
  bit          entry_written [ENTRIES];
  bit          entry_valid [ENTRIES];
  bit          mask_written = 1'b0;
  bit          sched_hold = 1'b0;

  function automatic logic [31:0] mixed(int value, int salt);
    logic [31:0] word;
    word = 32'(value) * 32'h9E37_79B1 + 32'(salt) * 32'h7F4A_7C15 + 32'h1234_5677;
    return word ^ (word >> 15);
  endfunction

  function automatic logic [31:0] mask_pattern(int word);
    return mixed(word, 99);
  endfunction

  // Register-domain registers that hold values, with their fields
  localparam int CONFIG_COUNT = 33;
  logic [15:0] config_address [CONFIG_COUNT];
  logic [31:0] config_fields [CONFIG_COUNT];
  logic [31:0] config_value [CONFIG_COUNT];

  initial begin : register_map
    config_address[0] = 16'h0004;  config_fields[0] = 32'h0000_0003;
    config_address[1] = 16'h0010;  config_fields[1] = 32'h0000_001F;
    config_address[2] = 16'h0014;  config_fields[2] = 32'h0000_003F;
    config_address[3] = 16'h0018;  config_fields[3] = 32'h0000_001F;
    config_address[4] = 16'h001C;  config_fields[4] = 32'h0000_FFFF;
    config_address[5] = 16'h0020;  config_fields[5] = 32'h0000_FFFF;
    config_address[6] = 16'h0024;  config_fields[6] = 32'h0000_FFFF;
    for (int j = 0; j < 8; j++) begin
      config_address[7 + j] = 16'h0040 + 16'(4 * j);
      config_fields[7 + j] = 32'h1F1F_1F1F;
    end
    for (int j = 0; j < 16; j++) begin
      config_address[15 + j] = 16'h0080 + 16'(4 * j);
      config_fields[15 + j] = 32'hFF0F_1FFF;
    end
    // Read-only ones, checked for known values alone
    config_address[31] = 16'h0008;  config_fields[31] = 32'h0;
    config_address[32] = 16'h000C;  config_fields[32] = 32'h0;
  end

  task automatic clear_config();
    for (int i = 0; i < CONFIG_COUNT; i++) config_value[i] = '0;
    sched_hold = 1'b0;
  endtask

  // Every register and window word
  task automatic read_all();
    logic [31:0] data;
    logic [31:0] expected;

    axi_read(16'h0000, '1, data);
    if (data !== 32'h5343_0001) fail($sformatf("ID reads %h", data));

    for (int i = 0; i < CONFIG_COUNT; i++) begin
      axi_read(config_address[i], '1, data);
      expected = config_value[i] & config_fields[i];
      if (config_fields[i] != 0 && data !== expected)
        fail($sformatf("register %h reads %h, expected %h", config_address[i], data, expected));
    end

    for (int address = 'h100; address <= 'h114; address += 4) axi_read(16'(address), '1, data);
    for (int address = 'h120; address <= 'h13C; address += 4) axi_read(16'(address), '1, data);

    // Entry fields are unknown until written, the flag never
    for (int e = 0; e < ENTRIES; e++) begin
      axi_read(16'h0800 + 16'(4 * e), entry_written[e] ? '1 : 32'hF000_0000, data);
      expected = {entry_valid[e], 3'b000, entry_value[e]};
      if (data[31:28] !== expected[31:28] || (entry_written[e] && data !== expected))
        fail($sformatf("entry %0d reads %h, expected %h", e, data, expected));
    end

    for (int w = 0; w < MASK_WORDS; w++) begin
      axi_read(16'h1000 + 16'(4 * w), mask_written ? '1 : '0, data);
      if (mask_written && data !== mask_pattern(w))
        fail($sformatf("mask word %0d reads %h, expected %h", w, data, mask_pattern(w)));
    end
  endtask

  // One strobe of entry e, whose command is due at the 4th edge
  longint last_strobe = -100;

  task automatic strobe(int e, int salt);
    logic [7:0] slot;
    int commands;
    slot = {6'(salt), 2'(e >> 4)};
    while (core_edge < last_strobe + 10) core_step();
    sym_slot = slot;
    sym_index = 4'(e);
    sym_strobe = 1'b1;
    core_step();
    last_strobe = core_edge;
    sym_strobe = 1'b0;
    commands = 0;
    for (int edge_count = 1; edge_count <= 8; edge_count++) begin
      @(core_sample);
      if (beam_valid === 1'b1) begin
        commands++;
        if (edge_count != 4) fail($sformatf("entry %0d: command at edge %0d after its strobe", e, edge_count));
        if ({beam_tag, beam_fwd, beam_ul, beam_gain, beam_bh, beam_id} !== entry_value[e])
          fail($sformatf("entry %0d: command %h, expected %h", e,
                         {beam_tag, beam_fwd, beam_ul, beam_gain, beam_bh, beam_id}, entry_value[e]));
      end
    end
    if (commands != (entry_valid[e] ? 1 : 0))
      fail($sformatf("entry %0d, valid %b: %0d commands", e, entry_valid[e], commands));
    if (!sched_hold) entry_valid[e] = 1'b0;
  endtask

  task automatic strobe_all(int salt);
    for (int e = 0; e < ENTRIES; e++) strobe(e, salt);
  endtask

  task automatic write_entries(int salt);
    for (int e = 0; e < ENTRIES; e++) begin
      entry_value[e] = 28'(mixed(e, salt));
      axi_write(16'h0800 + 16'(4 * e), {4'b0, entry_value[e]});
      entry_written[e] = 1'b1;
      entry_valid[e] = 1'b1;
    end
  endtask

  task automatic write_config(int salt);
    for (int i = 0; i < CONFIG_COUNT; i++) begin
      if (config_fields[i] == 0) continue;
      // CTRL.enable stays 0, so no candidate can start
      config_value[i] = i == 0 ? {30'b0, salt[0], 1'b0} : mixed(i, salt);
      axi_write(config_address[i], config_value[i]);
    end
    sched_hold = config_value[0][1];
  endtask

  // Resets
  task automatic release_and_wait(bit core, bit registers);
    reg_step();
    if (core) rst_n = 1'b1;
    if (registers) s_axi_aresetn = 1'b1;
    repeat (8) reg_step();
  endtask

  task automatic reset(bit core, bit registers);
    core_step();
    if (core) rst_n = 1'b0;
    if (registers) s_axi_aresetn = 1'b0;
    repeat (12) core_step();
    release_and_wait(core, registers);
    if (core)
      for (int e = 0; e < ENTRIES; e++) entry_valid[e] = 1'b0;
    if (registers) clear_config();
  endtask

  task automatic after_reset(int salt);
    longint start;
    start = core_edge;
    read_all();
    strobe_all(salt);
    write_entries(salt);
    if (salt == 1) begin
      for (int w = 0; w < MASK_WORDS; w++) axi_write(16'h1000 + 16'(4 * w), mask_pattern(w));
      mask_written = 1'b1;
    end
    strobe_all(salt + 16);
    read_all();
    write_config(salt);
    write_entries(salt + 32);
    $display("%s: %0d core cycles", phase_name, core_edge - start);
  endtask

  // After each reset (both domains from power-up, the core alone, the register
  // domain alone, both again) every register and window word is read, and
  // every schedule entry strobed before and after it is written.
  initial begin : main
    for (int e = 0; e < ENTRIES; e++) begin
      entry_written[e] = 1'b0;
      entry_valid[e] = 1'b0;
    end
    clear_config();

    // Both pins low from the start, then released on a register edge
    repeat (20) core_step();
    release_and_wait(1'b1, 1'b1);
    checking = 1'b1;
    after_reset(1);

    phase_name = "core reset";
    reset(1'b1, 1'b0);
    after_reset(2);

    phase_name = "register reset";
    reset(1'b0, 1'b1);
    after_reset(3);

    phase_name = "both resets";
    reset(1'b1, 1'b1);
    after_reset(4);

    $display("%0d core cycles checked", checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
