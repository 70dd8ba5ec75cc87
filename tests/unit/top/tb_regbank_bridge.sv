// Register bank and core bridge with behavioural unit models
module tb_regbank_bridge;

  localparam int CORE_PERIOD = 1050;
  localparam int DRIVE_DELAY = 100;

  // Clocks
  // The register clock rises on every other core edge. With +phase=1 it is
  // moved by one core period, so the shared edges swap parity relative to the
  // stimulus.
  int  phase;
  int  seed;
  logic clk = 1'b0;
  logic aclk = 1'b0;
  longint core_edge = 0;

  initial begin
    if (!$value$plusargs("phase=%d", phase)) begin
      phase = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
  end

  initial begin
    #(CORE_PERIOD / 2);
    forever begin
      clk = 1'b1;
      #(CORE_PERIOD / 2);
      clk = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #(CORE_PERIOD / 2 + CORE_PERIOD * phase);
    forever begin
      aclk = 1'b1;
      #(CORE_PERIOD);
      aclk = 1'b0;
      #(CORE_PERIOD);
    end
  end

  always @(posedge clk) begin
    core_edge <= core_edge + 1;
  end

  function automatic bit edge_is_shared(longint edge_number);
    return ((edge_number - 1 - longint'(phase)) % 2) == 0;
  endfunction

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("FAIL %s (core edge %0d, time %0t)", what, core_edge, $time);
  endtask

  // Resets
  logic rst_pin_n = 1'b0;
  logic aresetn_pin = 1'b0;
  logic core_port_rst_n;
  logic core_rst_n;
  logic reg_port_rst_n;
  logic reg_rst_n;

  scr_reset_sync u_core_reset (
    .clk         (clk),
    .rst_pin_n   (rst_pin_n),
    .test_mode   (1'b0),
    .port_rst_n  (core_port_rst_n),
    .logic_rst_n (core_rst_n)
  );

  scr_reset_sync u_reg_reset (
    .clk         (aclk),
    .rst_pin_n   (aresetn_pin),
    .test_mode   (1'b0),
    .port_rst_n  (reg_port_rst_n),
    .logic_rst_n (reg_rst_n)
  );

  // Device under test
  logic          awvalid = 1'b0;
  logic          awready;
  logic [15:0]   awaddr = '0;
  logic          wvalid = 1'b0;
  logic          wready;
  logic [31:0]   wdata = '0;
  logic [3:0]    wstrb = '0;
  logic          bvalid;
  logic          bready = 1'b0;
  logic [1:0]    bresp;
  logic          arvalid = 1'b0;
  logic          arready;
  logic [15:0]   araddr = '0;
  logic          rvalid;
  logic          rready = 1'b0;
  logic [31:0]   rdata;
  logic [1:0]    rresp;
  logic          irq;

  logic          cfg_enable;
  logic [5:0]    cfg_num_cce;
  logic [4:0]    cfg_num_cand;
  logic [159:0]  cfg_cce_map;
  logic [511:0]  cfg_cand;
  logic [15:0]   cfg_scr_id;
  logic [15:0]   cfg_scr_rnti;
  logic [15:0]   cfg_crc_rnti;

  logic          reg_phase;
  logic          req_tgl;
  logic          req_we;
  logic [15:0]   req_addr;
  logic [31:0]   req_wdata;
  logic          ack_tgl;
  logic          ack_err;
  logic [31:0]   ack_rdata;
  logic [4:1]    evt_irq;

  logic          ev_drop = 1'b0;
  logic          ev_skip = 1'b0;
  logic          ev_slot_empty = 1'b0;
  logic          ev_done = 1'b0;
  logic          ev_fail = 1'b0;
  logic          ev_late = 1'b0;
  logic          ev_slot_done = 1'b0;
  logic          rr_busy = 1'b0;
  logic          dec_busy = 1'b0;
  logic          xt_busy = 1'b0;
  logic          busy;
  logic [31:0]   cycle;

  logic [2:0]    rq_count;
  logic [31:0]   rq_info;
  logic [31:0]   rq_metric;
  logic [31:0]   rq_time;
  logic [159:0]  rq_pay;
  logic          rq_pop;

  logic          mk_req;
  logic          mk_we;
  logic [8:0]    mk_addr;
  logic [31:0]   mk_wdata;
  logic          mk_ack = 1'b0;
  logic [31:0]   mk_rdata = '0;
  logic          sf_req;
  logic          sf_we;
  logic [5:0]    sf_addr;
  logic [27:0]   sf_wdata;
  logic          sf_ack = 1'b0;
  logic [31:0]   sf_rdata = '0;

  scr_regbank u_regbank (
    .clk           (aclk),
    .rst_n         (reg_rst_n),
    .scan_en       (1'b0),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .irq           (irq),
    .cfg_enable    (cfg_enable),
    .cfg_num_cce   (cfg_num_cce),
    .cfg_num_cand  (cfg_num_cand),
    .cfg_cce_map   (cfg_cce_map),
    .cfg_cand      (cfg_cand),
    .cfg_scr_id    (cfg_scr_id),
    .cfg_scr_rnti  (cfg_scr_rnti),
    .cfg_crc_rnti  (cfg_crc_rnti),
    .reg_phase     (reg_phase),
    .req_tgl       (req_tgl),
    .req_we        (req_we),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack_tgl       (ack_tgl),
    .ack_err       (ack_err),
    .ack_rdata     (ack_rdata),
    .evt_irq       (evt_irq),
    .core_rst_n    (core_rst_n),
    .busy          (busy),
    .rq_count      (rq_count)
  );

  scr_core_bridge u_core_bridge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .reg_phase     (reg_phase),
    .req_tgl       (req_tgl),
    .req_we        (req_we),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack_tgl       (ack_tgl),
    .ack_err       (ack_err),
    .ack_rdata     (ack_rdata),
    .evt_irq       (evt_irq),
    .ev_drop       (ev_drop),
    .ev_skip       (ev_skip),
    .ev_slot_empty (ev_slot_empty),
    .ev_done       (ev_done),
    .ev_fail       (ev_fail),
    .ev_late       (ev_late),
    .ev_slot_done  (ev_slot_done),
    .rr_busy       (rr_busy),
    .dec_busy      (dec_busy),
    .xt_busy       (xt_busy),
    .busy          (busy),
    .cycle         (cycle),
    .rq_count      (rq_count),
    .rq_info       (rq_info),
    .rq_metric     (rq_metric),
    .rq_time       (rq_time),
    .rq_pay        (rq_pay),
    .rq_pop        (rq_pop),
    .mk_req        (mk_req),
    .mk_we         (mk_we),
    .mk_addr       (mk_addr),
    .mk_wdata      (mk_wdata),
    .mk_ack        (mk_ack),
    .mk_rdata      (mk_rdata),
    .sf_req        (sf_req),
    .sf_we         (sf_we),
    .sf_addr       (sf_addr),
    .sf_wdata      (sf_wdata),
    .sf_ack        (sf_ack),
    .sf_rdata      (sf_rdata)
  );

  // Mask and schedule responders
  // Each takes a request, answers after a chosen delay, and checks that the
  // request fields are held meanwhile. The memories keep their contents
  // through a core reset, the schedule valid flags do not.
  logic [31:0] mask_memory [512];
  logic [27:0] sched_memory [64];
  logic [63:0] sched_valid = '0;
  int          mask_delay = 2;
  int          sched_delay = 2;
  int          mask_actions = 0;
  int          sched_actions = 0;
  int          pop_actions = 0;
  bit          mask_busy = 1'b0;
  bit          sched_busy = 1'b0;
  bit          mask_fire = 1'b0;
  bit          sched_fire = 1'b0;
  bit          pop_fire = 1'b0;
  int          mask_wait;
  int          sched_wait;
  logic        mask_we_held;
  logic [8:0]  mask_addr_held;
  logic [31:0] mask_wdata_held;
  logic        sched_we_held;
  logic [5:0]  sched_addr_held;
  logic [27:0] sched_wdata_held;

  initial begin
    for (int i = 0; i < 512; i++) begin
      mask_memory[i] = '0;
    end
    for (int i = 0; i < 64; i++) begin
      sched_memory[i] = '0;
    end
  end

  always @(negedge clk) begin
    if (!core_rst_n) begin
      mask_busy = 1'b0;
      mask_fire = 1'b0;
    end else if (mask_busy) begin
      if (mk_req) begin
        fail("mask request while one is open");
      end
      if (mk_we !== mask_we_held || mk_addr !== mask_addr_held || mk_wdata !== mask_wdata_held) begin
        fail("mask request fields changed before the acknowledge");
      end
      if (mask_wait == 0) begin
        mask_busy = 1'b0;
        mask_fire = 1'b1;
        mask_actions++;
      end else begin
        mask_wait--;
      end
    end else if (mk_req) begin
      mask_busy = 1'b1;
      mask_wait = mask_delay;
      mask_we_held = mk_we;
      mask_addr_held = mk_addr;
      mask_wdata_held = mk_wdata;
    end
  end

  always @(negedge clk) begin
    if (!core_rst_n) begin
      sched_busy = 1'b0;
      sched_fire = 1'b0;
      sched_valid = '0;
    end else if (sched_busy) begin
      if (sf_req) begin
        fail("schedule request while one is open");
      end
      if (sf_we !== sched_we_held || sf_addr !== sched_addr_held || sf_wdata !== sched_wdata_held) begin
        fail("schedule request fields changed before the acknowledge");
      end
      if (sched_wait == 0) begin
        sched_busy = 1'b0;
        sched_fire = 1'b1;
        sched_actions++;
      end else begin
        sched_wait--;
      end
    end else if (sf_req) begin
      sched_busy = 1'b1;
      sched_wait = sched_delay;
      sched_we_held = sf_we;
      sched_addr_held = sf_addr;
      sched_wdata_held = sf_wdata;
    end
  end

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    mk_ack = mask_fire;
    if (mask_fire) begin
      mask_fire = 1'b0;
      mk_rdata = mask_memory[mask_addr_held];
      if (mask_we_held) begin
        mask_memory[mask_addr_held] = mask_wdata_held;
      end
    end
    sf_ack = sched_fire;
    if (sched_fire) begin
      sched_fire = 1'b0;
      sf_rdata = {sched_valid[sched_addr_held], 3'b000, sched_memory[sched_addr_held]};
      if (sched_we_held) begin
        sched_memory[sched_addr_held] = sched_wdata_held;
        sched_valid[sched_addr_held] = 1'b1;
      end
    end
  end

  // Result queue model
  logic [255:0] queue_words [$];

  task automatic show_queue_head();
    rq_count = 3'(queue_words.size());
    if (queue_words.size() > 0) begin
      rq_info = queue_words[0][31:0];
      rq_metric = queue_words[0][63:32];
      rq_time = queue_words[0][95:64];
      rq_pay = queue_words[0][255:96];
    end else begin
      rq_info = 32'hdead_0001;
      rq_metric = 32'hdead_0002;
      rq_time = 32'hdead_0003;
      rq_pay = {5{32'hdead_0004}};
    end
  endtask

  initial begin
    show_queue_head();
  end

  always @(negedge clk) begin
    if (!core_rst_n) begin
      queue_words.delete();
      show_queue_head();
    end else if (rq_pop) begin
      pop_actions++;
      if (queue_words.size() == 0) begin
        fail("pop of an empty result queue");
      end else begin
        pop_fire = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    #1;
    if (pop_fire) begin
      pop_fire = 1'b0;
      void'(queue_words.pop_front());
      show_queue_head();
    end
  end

  task automatic push_record(input logic [31:0] seed_word);
    logic [255:0] record;
    for (int j = 0; j < 8; j++) begin
      record[32*j +: 32] = seed_word ^ (32'h0101_0101 * (j + 1));
    end
    @(posedge clk);
    #(DRIVE_DELAY);
    queue_words.push_back(record);
    show_queue_head();
  endtask

  // Event injection
  // Pulses are driven for one core cycle. The counter model counts those
  // that the bridge samples out of reset.
  int event_count [7];
  bit events_running = 1'b0;
  int event_rate = 8;

  task automatic pulse_event(input int kind);
    @(posedge clk);
    #(DRIVE_DELAY);
    case (kind)
      0: ev_done = 1'b1;
      1: ev_fail = 1'b1;
      2: ev_late = 1'b1;
      3: ev_drop = 1'b1;
      4: ev_skip = 1'b1;
      5: ev_slot_done = 1'b1;
      default: ev_slot_empty = 1'b1;
    endcase
    @(posedge clk);
    #(DRIVE_DELAY);
    {ev_done, ev_fail, ev_late, ev_drop, ev_skip, ev_slot_done, ev_slot_empty} = '0;
  endtask

  bit generator_active = 1'b0;

  always @(posedge clk) begin
    #(DRIVE_DELAY + 1);
    if (generator_active && !events_running) begin
      {ev_done, ev_fail, ev_late, ev_drop, ev_skip, ev_slot_done, ev_slot_empty} = '0;
    end
    generator_active = events_running;
    if (events_running) begin
      {ev_done, ev_fail, ev_late, ev_drop, ev_skip, ev_slot_done, ev_slot_empty} = '0;
      for (int kind = 0; kind < 7; kind++) begin
        if (($urandom % event_rate) == 0) begin
          case (kind)
            0: ev_done = 1'b1;
            1: ev_fail = 1'b1;
            2: ev_late = 1'b1;
            3: ev_drop = 1'b1;
            4: ev_skip = 1'b1;
            5: ev_slot_done = 1'b1;
            default: ev_slot_empty = 1'b1;
          endcase
        end
      end
    end
  end

  // Event delivery check
  // An event sampled at core edge E must reach the register bank at the
  // first shared edge after E, in a pulse that is high only in a cycle that
  // ends on a shared edge. Right after a register reset the phase is not yet
  // known, so delivery may come later there.
  longint outstanding [4][$];
  longint settle_edge = 0;
  int     delivered [4];
  bit     reg_rst_seen = 1'b0;
  logic [4:1] event_bits;

  always @(negedge clk) begin
    longint closing_edge;
    closing_edge = core_edge + 1;
    event_bits = {ev_slot_done | ev_slot_empty, ev_fail, ev_late, ev_drop};

    if (!reg_rst_n) begin
      reg_rst_seen = 1'b1;
    end else if (reg_rst_seen) begin
      reg_rst_seen = 1'b0;
      settle_edge = closing_edge + 6;
    end

    if (!edge_is_shared(closing_edge)) begin
      if (evt_irq !== 4'b0000 && reg_rst_n && core_edge > 40) begin
        fail($sformatf("interrupt pulse %b in a cycle that ends on an unshared edge", evt_irq));
      end
    end else if (reg_rst_n) begin
      for (int i = 0; i < 4; i++) begin
        bit has_old;
        bit has_late;
        has_old = 1'b0;
        has_late = 1'b0;
        foreach (outstanding[i][k]) begin
          if (outstanding[i][k] <= closing_edge - 1) begin
            has_old = 1'b1;
          end
          if (outstanding[i][k] <= closing_edge - 3) begin
            has_late = 1'b1;
          end
        end
        if (closing_edge >= settle_edge && has_late) begin
          fail($sformatf("interrupt %0d missed its shared edge", i + 1));
        end
        if (evt_irq[i + 1] === 1'b1) begin
          if (!has_old) begin
            fail($sformatf("interrupt %0d delivered without an event", i + 1));
          end
          delivered[i]++;
        end else if (closing_edge >= settle_edge && has_old) begin
          fail($sformatf("interrupt %0d not delivered at the first shared edge", i + 1));
        end
        while (outstanding[i].size() > 0 && outstanding[i][0] <= closing_edge - 1
               && (evt_irq[i + 1] === 1'b1 || closing_edge >= settle_edge)) begin
          void'(outstanding[i].pop_front());
        end
      end
    end

    for (int i = 0; i < 4; i++) begin
      if (outstanding[i].size() > 0 && outstanding[i][0] < closing_edge - 16) begin
        fail($sformatf("interrupt %0d lost", i + 1));
        outstanding[i].delete();
      end
    end

    if (!core_rst_n || !reg_rst_n) begin
      for (int i = 0; i < 4; i++) begin
        outstanding[i].delete();
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (event_bits[i + 1]) begin
          outstanding[i].push_back(closing_edge);
        end
      end
    end

    if (core_rst_n) begin
      if (ev_done) event_count[0]++;
      if (ev_fail) event_count[1]++;
      if (ev_late) event_count[2]++;
      if (ev_drop) event_count[3]++;
      if (ev_skip) event_count[4]++;
    end else begin
      for (int k = 0; k < 7; k++) begin
        event_count[k] = 0;
      end
    end
  end

  // AXI master
  // Each channel starts just after a register edge. Outputs of the slave are
  // looked at in the middle of the cycle, which is what the next edge takes.
  // A register reset aborts every channel.
  int aw_lead = 0;
  int w_lead = 0;
  int b_stall = 0;
  int r_stall = 0;
  bit abort_axi = 1'b0;

  task automatic axi_address_write(input logic [15:0] addr);
    @(posedge aclk);
    repeat (aw_lead) @(posedge aclk);
    #(DRIVE_DELAY);
    awvalid = 1'b1;
    awaddr = addr;
    forever begin
      @(negedge aclk);
      if (awready || abort_axi) begin
        break;
      end
    end
    @(posedge aclk);
    #(DRIVE_DELAY);
    awvalid = 1'b0;
    awaddr = 16'hxxxx;
  endtask

  task automatic axi_data_write(input logic [31:0] data, input logic [3:0] strb);
    @(posedge aclk);
    repeat (w_lead) @(posedge aclk);
    #(DRIVE_DELAY);
    wvalid = 1'b1;
    wdata = data;
    wstrb = strb;
    forever begin
      @(negedge aclk);
      if (wready || abort_axi) begin
        break;
      end
    end
    @(posedge aclk);
    #(DRIVE_DELAY);
    wvalid = 1'b0;
    wdata = 32'hxxxx_xxxx;
    wstrb = 4'hx;
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    resp = 2'bxx;
    fork
      axi_address_write(addr);
      axi_data_write(data, strb);
    join
    repeat (b_stall) @(posedge aclk);
    #(DRIVE_DELAY);
    bready = 1'b1;
    forever begin
      @(negedge aclk);
      if (abort_axi) begin
        break;
      end
      if (bvalid) begin
        resp = bresp;
        break;
      end
    end
    @(posedge aclk);
    #(DRIVE_DELAY);
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    resp = 2'bxx;
    data = 'x;
    @(posedge aclk);
    #(DRIVE_DELAY);
    arvalid = 1'b1;
    araddr = addr;
    forever begin
      @(negedge aclk);
      if (arready || abort_axi) begin
        break;
      end
    end
    @(posedge aclk);
    #(DRIVE_DELAY);
    arvalid = 1'b0;
    araddr = 16'hxxxx;
    repeat (r_stall) @(posedge aclk);
    #(DRIVE_DELAY);
    rready = 1'b1;
    forever begin
      @(negedge aclk);
      if (abort_axi) begin
        break;
      end
      if (rvalid) begin
        data = rdata;
        resp = rresp;
        break;
      end
    end
    @(posedge aclk);
    #(DRIVE_DELAY);
    rready = 1'b0;
  endtask

  // Request toggles
  int   request_toggles = 0;
  logic request_before_edge = 1'b0;

  always @(negedge aclk) begin
    if (req_tgl !== request_before_edge) begin
      request_toggles++;
    end
    request_before_edge = req_tgl;
  end

  // AXI protocol checks
  logic bvalid_before;
  logic rvalid_before;
  logic [1:0] bresp_before;
  logic [1:0] rresp_before;
  logic [31:0] rdata_before;
  logic bready_before;
  logic rready_before;

  always @(negedge aclk) begin
    if (reg_rst_n) begin
      if (bvalid_before && !bready_before && (!bvalid || bresp !== bresp_before)) begin
        fail("write response changed before it was taken");
      end
      if (rvalid_before && !rready_before && (!rvalid || rresp !== rresp_before || rdata !== rdata_before)) begin
        fail("read response changed before it was taken");
      end
    end
    bvalid_before = bvalid;
    rvalid_before = rvalid;
    bresp_before = bresp;
    rresp_before = rresp;
    rdata_before = rdata;
    bready_before = bready;
    rready_before = rready;
  end

  // Register model
  logic [31:0] reg_model [64];

  function automatic logic [31:0] field_mask(input int index);
    if (index >= 32 && index < 48) begin
      return 32'hff0f_1fff;
    end
    if (index >= 16 && index < 24) begin
      return 32'h1f1f_1f1f;
    end
    case (index)
      1: return 32'h0000_0001;
      4: return 32'h0000_001f;
      5: return 32'h0000_003f;
      6: return 32'h0000_001f;
      7, 8, 9: return 32'h0000_ffff;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  task automatic clear_reg_model();
    for (int i = 0; i < 64; i++) begin
      reg_model[i] = '0;
    end
  endtask

  task automatic check_cfg_outputs(input string where);
    logic [159:0] map_expected;
    logic [511:0] cand_expected;
    for (int j = 0; j < 32; j++) begin
      map_expected[5*j +: 5] = reg_model[16 + j / 4][8 * (j % 4) +: 5];
    end
    for (int j = 0; j < 16; j++) begin
      cand_expected[32*j +: 32] = reg_model[32 + j];
    end
    if (cfg_enable !== reg_model[1][0] || cfg_num_cce !== reg_model[5][5:0]
        || cfg_num_cand !== reg_model[6][4:0] || cfg_scr_id !== reg_model[7][15:0]
        || cfg_scr_rnti !== reg_model[8][15:0] || cfg_crc_rnti !== reg_model[9][15:0]
        || cfg_cce_map !== map_expected || cfg_cand !== cand_expected
        || u_regbank.irq_enable !== reg_model[4][4:0]) begin
      fail({"configuration outputs differ from the model ", where});
    end
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              input logic [1:0] expected, input string what);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp !== expected) begin
      fail($sformatf("%s: write 0x%04h gave %b, expected %b", what, addr, resp, expected));
    end
    if (resp == 2'b00 && addr < 16'h0100) begin
      reg_model[addr[7:2]] = (reg_model[addr[7:2]] & ~strobe_mask(strb))
                             | (data & strobe_mask(strb) & field_mask(int'(addr[7:2])));
    end
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected_data,
                             input logic [1:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== expected || data !== expected_data) begin
      fail($sformatf("%s: read 0x%04h gave %08h/%b, expected %08h/%b", what, addr, data, resp,
                     expected_data, expected));
    end
  endtask

  // Resets
  task automatic reset_both();
    rst_pin_n = 1'b0;
    aresetn_pin = 1'b0;
    repeat (16) @(posedge clk);
    #(DRIVE_DELAY + 200);
    rst_pin_n = 1'b1;
    aresetn_pin = 1'b1;
    repeat (12) @(posedge clk);
    clear_reg_model();
  endtask

  task automatic pulse_core_reset(input int low_cycles);
    #(DRIVE_DELAY + 150);
    rst_pin_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(DRIVE_DELAY + 150);
    rst_pin_n = 1'b1;
  endtask

  task automatic wait_core_out_of_reset();
    while (!core_rst_n) begin
      @(posedge clk);
    end
    @(posedge aclk);
    @(posedge aclk);
  endtask

  // Checks
  task automatic test_identity();
    expect_read(16'h0000, 32'h5343_0001, 2'b00, "ID");
    for (int index = 0; index < 48; index++) begin
      if (field_mask(index) != 0) begin
        expect_read(16'(index * 4), 32'h0, 2'b00, "reset value");
      end
    end
    check_cfg_outputs("after reset");
  endtask

  task automatic test_config_registers();
    int indices [$];
    for (int index = 0; index < 48; index++) begin
      if (field_mask(index) != 0 && index != 3) begin
        indices.push_back(index);
      end
    end
    for (int round = 0; round < 3; round++) begin
      foreach (indices[k]) begin
        logic [3:0] strb;
        strb = (round == 0) ? 4'hf : 4'($urandom);
        expect_write(16'(indices[k] * 4), $urandom, strb, 2'b00, "configuration write");
      end
      check_cfg_outputs($sformatf("round %0d", round));
      foreach (indices[k]) begin
        expect_read(16'(indices[k] * 4), reg_model[indices[k]], 2'b00, "configuration read back");
      end
    end
    expect_write(16'h0080, 32'hffff_ffff, 4'hf, 2'b00, "unlisted bits");
    expect_read(16'h0080, 32'hff0f_1fff, 2'b00, "unlisted bits read 0");
    check_cfg_outputs("unlisted bits");
  endtask

  task automatic test_errors();
    int masks_before;
    int scheds_before;
    int pops_before;
    logic [31:0] ctrl_before;
    masks_before = mask_actions;
    scheds_before = sched_actions;
    pops_before = pop_actions;
    ctrl_before = reg_model[1];

    expect_write(16'h0006, 32'h1, 4'hf, 2'b10, "misaligned write");
    expect_write(16'h0005, 32'h1, 4'hf, 2'b10, "misaligned write");
    expect_read(16'h0002, 32'h0, 2'b10, "misaligned read");
    expect_read(16'h0803, 32'h0, 2'b10, "misaligned window read");
    expect_write(16'h1001, 32'h1, 4'hf, 2'b10, "misaligned window write");
    begin
      logic [15:0] unmapped [16] = '{16'h0028, 16'h003c, 16'h0060, 16'h007c, 16'h00c0, 16'h00fc,
                                      16'h0118, 16'h011c, 16'h0144, 16'h0200, 16'h07fc, 16'h0900,
                                      16'h0ffc, 16'h1800, 16'h2000, 16'hfffc};
      foreach (unmapped[k]) begin
        expect_read(unmapped[k], 32'h0, 2'b10, "unmapped read");
        expect_write(unmapped[k], 32'h1, 4'hf, 2'b10, "unmapped write");
      end
    end
    begin
      logic [15:0] read_only [9] = '{16'h0000, 16'h0008, 16'h0100, 16'h0104, 16'h0110, 16'h0114,
                                     16'h0120, 16'h0128, 16'h013c};
      foreach (read_only[k]) begin
        expect_write(read_only[k], 32'hffff_ffff, 4'hf, 2'b10, "write to a read-only register");
      end
    end
    expect_read(16'h0140, 32'h0, 2'b10, "read of RQ_POP");
    expect_write(16'h0800, 32'h1, 4'h7, 2'b10, "schedule window with partial strobes");
    expect_write(16'h08fc, 32'h1, 4'h0, 2'b10, "schedule window with no strobes");
    expect_write(16'h1000, 32'h1, 4'he, 2'b10, "mask window with partial strobes");
    expect_write(16'h17fc, 32'h1, 4'h8, 2'b10, "mask window with partial strobes");
    expect_write(16'h0140, 32'h1, 4'hf, 2'b10, "RQ_POP on an empty queue");

    if (mask_actions != masks_before || sched_actions != scheds_before || pop_actions != pops_before) begin
      fail("an access that ended with SLVERR reached a unit");
    end
    expect_read(16'h0004, ctrl_before, 2'b00, "CTRL unchanged by failed writes");
    check_cfg_outputs("after errors");
  endtask

  task automatic test_channel_order();
    logic [1:0] resp;
    logic [31:0] data;
    int pairs [4][2] = '{'{0, 0}, '{0, 3}, '{3, 0}, '{1, 2}};
    foreach (pairs[k]) begin
      aw_lead = pairs[k][0];
      w_lead = pairs[k][1];
      b_stall = k;
      expect_write(16'h001c, 32'(k + 16'h1230), 4'hf, 2'b00, "address and data order");
      expect_read(16'h001c, reg_model[7], 2'b00, "address and data order");
    end
    aw_lead = 0;
    w_lead = 0;
    b_stall = 0;

    // Write and read pending together: the write is performed first
    for (int lead = 0; lead < 3; lead++) begin
      logic [31:0] value;
      value = 32'(16'h4000 + lead);
      fork
        begin
          w_lead = lead;
          axi_write(16'h0020, value, 4'hf, resp);
        end
        begin
          repeat (lead) @(posedge aclk);
          axi_read(16'h0020, data, resp);
        end
      join
      reg_model[8] = value & 32'hffff;
      if (data !== (value & 32'hffff)) begin
        fail($sformatf("read pending with a write returned %08h", data));
      end
    end
    w_lead = 0;

    // Response back-pressure
    r_stall = 5;
    b_stall = 5;
    expect_write(16'h0024, 32'h0000_beef, 4'hf, 2'b00, "stalled response");
    expect_read(16'h0024, 32'h0000_beef, 2'b00, "stalled response");
    expect_read(16'h0140, 32'h0, 2'b10, "stalled error response");
    b_stall = 0;
    expect_write(16'h1100, 32'h600d_cafe, 4'hf, 2'b00, "mask write before a stalled read");
    b_stall = 5;
    r_stall = 16;
    expect_read(16'h1100, 32'h600d_cafe, 2'b00, "stalled core response");
    r_stall = 0;
    b_stall = 0;
  endtask

  task automatic test_counters();
    logic [31:0] data;
    logic [1:0] resp;
    logic [31:0] first_cycle;
    logic [15:0] counter_address [5] = '{16'h0100, 16'h0104, 16'h0108, 16'h010c, 16'h0110};
    events_running = 1'b1;
    repeat (300) @(posedge clk);
    events_running = 1'b0;
    repeat (4) @(posedge clk);
    foreach (counter_address[k]) begin
      expect_read(counter_address[k], 32'(event_count[k] & 16'hffff), 2'b00, "counter");
    end
    axi_read(16'h0114, first_cycle, resp);
    repeat (40) @(posedge aclk);
    axi_read(16'h0114, data, resp);
    if (resp != 2'b00 || data - first_cycle < 80 || data - first_cycle > 100) begin
      fail($sformatf("CYCLE advanced by %0d over 80 core cycles plus the access", data - first_cycle));
    end

    // Wrap of a 16-bit counter
    @(posedge clk);
    #(DRIVE_DELAY);
    ev_skip = 1'b1;
    repeat (65536 + 3) @(posedge clk);
    #(DRIVE_DELAY);
    ev_skip = 1'b0;
    repeat (4) @(posedge clk);
    expect_read(16'h0110, 32'(event_count[4] & 16'hffff), 2'b00, "wrapped counter");
    if (event_count[4] < 65536) begin
      fail("wrap test did not wrap");
    end
  endtask

  task automatic test_result_queue();
    logic [255:0] expected;
    for (int j = 0; j < 8; j++) begin
      expect_read(16'(16'h0120 + 4 * j), 32'h0, 2'b00, "result queue empty");
    end
    for (int r = 0; r < 3; r++) begin
      push_record(32'h1000_0000 * (r + 1) + 32'h77);
    end
    for (int r = 0; r < 3; r++) begin
      expected = queue_words[0];
      expect_read(16'h0120, expected[31:0], 2'b00, "RQ_INFO");
      expect_read(16'h0124, expected[63:32], 2'b00, "RQ_METRIC");
      expect_read(16'h0128, expected[95:64], 2'b00, "RQ_TIME");
      for (int j = 0; j < 5; j++) begin
        expect_read(16'(16'h012c + 4 * j), expected[96 + 32*j +: 32], 2'b00, "RQ_PAY");
      end
      expect_read(16'h0008, {25'b0, 3'(3 - r), 4'b0000}, 2'b00, "STATUS result count");
      begin
        int pops_before;
        pops_before = pop_actions;
        expect_write(16'h0140, 32'h0, 4'hf, 2'b00, "RQ_POP");
        if (pop_actions != pops_before + 1) begin
          fail("RQ_POP did not pop exactly once");
        end
      end
    end
    expect_write(16'h0140, 32'h0, 4'hf, 2'b10, "RQ_POP after the last record");
    expect_read(16'h0008, 32'h0, 2'b00, "STATUS empty");
  endtask

  task automatic test_windows();
    logic [31:0] data;
    logic [1:0] resp;
    for (int k = 0; k < 24; k++) begin
      logic [15:0] address;
      logic [31:0] value;
      int masks_before;
      int scheds_before;
      mask_delay = $urandom_range(0, 9);
      sched_delay = $urandom_range(0, 9);
      masks_before = mask_actions;
      scheds_before = sched_actions;
      value = $urandom;
      if (k % 2 == 0) begin
        address = 16'h1000 + 16'(4 * $urandom_range(0, 511));
        expect_write(address, value, 4'hf, 2'b00, "mask write");
        if (mask_memory[address[10:2]] !== value) begin
          fail("mask write landed elsewhere");
        end
        expect_read(address, value, 2'b00, "mask read");
        if (mask_actions != masks_before + 2) begin
          fail("mask accesses not acted on exactly once");
        end
      end else begin
        address = 16'h0800 + 16'(4 * $urandom_range(0, 63));
        expect_write(address, value, 4'hf, 2'b00, "schedule write");
        expect_read(address, {1'b1, 3'b000, value[27:0]}, 2'b00, "schedule read");
        if (sched_actions != scheds_before + 2) begin
          fail("schedule accesses not acted on exactly once");
        end
      end
    end
    mask_delay = 2;
    sched_delay = 2;
  endtask

  task automatic test_status();
    expect_read(16'h0008, 32'h0, 2'b00, "STATUS idle");
    for (int k = 0; k < 3; k++) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      rr_busy = (k == 0);
      dec_busy = (k == 1);
      xt_busy = (k == 2);
      repeat (4) @(posedge clk);
      expect_read(16'h0008, 32'h1, 2'b00, "STATUS busy");
    end
    @(posedge clk);
    #(DRIVE_DELAY);
    {rr_busy, dec_busy, xt_busy} = '0;
    repeat (4) @(posedge clk);
    expect_read(16'h0008, 32'h0, 2'b00, "STATUS not busy");
  endtask

  // Interrupts: W1C, event against clear in one register cycle, level
  task automatic test_interrupts();
    logic [31:0] data;
    logic [1:0] resp;
    int collisions;
    expect_write(16'h0010, 32'h1f, 4'hf, 2'b00, "IRQ_ENABLE");
    expect_write(16'h000c, 32'h1e, 4'hf, 2'b00, "IRQ_STATUS clear all");
    repeat (4) @(posedge aclk);
    expect_read(16'h000c, 32'h0, 2'b00, "IRQ_STATUS clear");
    if (irq !== 1'b0) begin
      fail("irq high with nothing pending");
    end

    for (int kind = 0; kind < 7; kind++) begin
      logic [4:0] bit_expected;
      bit_expected = 5'(kind == 3) << 1 | 5'(kind == 2) << 2 | 5'(kind == 1) << 3
                     | 5'(kind == 5 || kind == 6) << 4;
      pulse_event(kind);
      repeat (3) @(posedge aclk);
      expect_read(16'h000c, {27'b0, bit_expected}, 2'b00, "IRQ_STATUS after one event");
      if (irq !== (bit_expected != 0)) begin
        fail("irq level does not follow IRQ_STATUS");
      end
      expect_write(16'h000c, {27'b0, bit_expected}, 4'hf, 2'b00, "IRQ_STATUS clear");
      expect_read(16'h000c, 32'h0, 2'b00, "IRQ_STATUS after clear");
    end

    // Clear with strobe 0 does nothing
    pulse_event(3);
    repeat (3) @(posedge aclk);
    expect_write(16'h000c, 32'h2, 4'he, 2'b00, "IRQ_STATUS clear without strobe");
    expect_read(16'h000c, 32'h2, 2'b00, "IRQ_STATUS kept");
    expect_write(16'h0010, 32'h1d, 4'hf, 2'b00, "IRQ_ENABLE without slot_drop");
    repeat (2) @(posedge aclk);
    if (irq !== 1'b0) begin
      fail("irq high with its cause disabled");
    end
    expect_write(16'h0010, 32'h1f, 4'hf, 2'b00, "IRQ_ENABLE");
    repeat (2) @(posedge aclk);
    if (irq !== 1'b1) begin
      fail("irq low with an enabled cause");
    end
    expect_write(16'h000c, 32'h2, 4'hf, 2'b00, "IRQ_STATUS clear");

    // Result level
    push_record(32'h55);
    repeat (3) @(posedge aclk);
    expect_read(16'h000c, 32'h1, 2'b00, "IRQ_STATUS result level");
    if (irq !== 1'b1) begin
      fail("irq low with a result pending");
    end
    expect_write(16'h000c, 32'h1, 4'hf, 2'b00, "result bit is not cleared by a write");
    expect_read(16'h000c, 32'h1, 2'b00, "IRQ_STATUS result level kept");
    expect_write(16'h0140, 32'h0, 4'hf, 2'b00, "RQ_POP");
    repeat (3) @(posedge aclk);
    if (irq !== 1'b0) begin
      fail("irq high after the result queue emptied");
    end

    // Sweep the event across the clear
    // The bit must end set if the event reaches the bank at the edge of the
    // clear or later, and clear if it came earlier.
    collisions = 0;
    for (int offset = 0; offset < 16; offset++) begin
      longint clear_edge;
      longint event_edge;
      pulse_event(1);
      repeat (3) @(posedge aclk);
      clear_edge = -1;
      event_edge = -1;
      fork
        expect_write(16'h000c, 32'h8, 4'hf, 2'b00, "IRQ_STATUS clear in the sweep");
        begin
          repeat (offset) @(posedge clk);
          pulse_event(1);
        end
        begin
          repeat (80) begin
            @(negedge clk);
            if (edge_is_shared(core_edge + 1)) begin
              if (u_regbank.cfg_write && u_regbank.wr_irq_status) begin
                clear_edge = core_edge + 1;
              end
              if (evt_irq[3]) begin
                event_edge = core_edge + 1;
              end
            end
            if (clear_edge >= 0 && event_edge >= 0) begin
              break;
            end
          end
        end
      join
      repeat (3) @(posedge aclk);
      axi_read(16'h000c, data, resp);
      if (clear_edge < 0 || event_edge < 0) begin
        fail("sweep did not see both the clear and the event");
      end
      if (clear_edge == event_edge) begin
        collisions++;
      end
      if (data[3] !== (event_edge >= clear_edge)) begin
        fail($sformatf("IRQ_STATUS bit %b with the event at edge %0d and the clear at %0d", data[3],
                       event_edge, clear_edge));
      end
      expect_write(16'h000c, 32'h8, 4'hf, 2'b00, "IRQ_STATUS clear");
      repeat (3) @(posedge aclk);
      expect_read(16'h000c, 32'h0, 2'b00, "IRQ_STATUS clean");
    end
    if (collisions == 0) begin
      fail("the sweep never met the clear with an event");
    end
    $display("event against clear: %0d collisions in the sweep", collisions);
  endtask

  // Core reset during an access
  // The access either completes normally before the reset or ends with
  // SLVERR; a unit acts on it at most once, and access after the reset works.
  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0] resp;
    int ok_count;
    int error_count;
    ok_count = 0;
    error_count = 0;
    for (int offset = 0; offset < 28; offset++) begin
      int scheds_before;
      int masks_before;
      logic [15:0] address;
      logic [31:0] value;
      value = $urandom;
      sched_delay = 6;
      mask_delay = 6;
      scheds_before = sched_actions;
      masks_before = mask_actions;
      address = (offset % 2 == 0) ? 16'h0804 : 16'h1008;
      fork
        axi_write(address, value, 4'hf, resp);
        begin
          repeat (offset) @(posedge clk);
          pulse_core_reset(8);
        end
      join
      if (resp == 2'b00) begin
        ok_count++;
        if (sched_actions + mask_actions != scheds_before + masks_before + 1) begin
          fail("write completed without exactly one action");
        end
      end else begin
        error_count++;
        if (sched_actions + mask_actions > scheds_before + masks_before + 1) begin
          fail("failed write acted more than once");
        end
      end
      wait_core_out_of_reset();
      sched_delay = 2;
      mask_delay = 2;
      expect_write(address, ~value, 4'hf, 2'b00, "write after a core reset");
      if (offset % 2 == 0) begin
        expect_read(address, {1'b1, 3'b000, ~value[27:0]}, 2'b00, "read after a core reset");
      end else begin
        expect_read(address, ~value, 2'b00, "read after a core reset");
      end
      if (!events_running) begin
        expect_read(16'h0100, 32'h0, 2'b00, "counter after a core reset");
      end
    end
    $display("core reset sweep: %0d completed, %0d SLVERR", ok_count, error_count);
    if (ok_count == 0 || error_count == 0) begin
      fail("core reset sweep did not cover both outcomes");
    end

    // Access while the core is in reset: SLVERR at once, no request
    #(DRIVE_DELAY + 150);
    rst_pin_n = 1'b0;
    repeat (6) @(posedge clk);
    begin
      int toggles_before;
      toggles_before = request_toggles;
      expect_read(16'h0100, 32'h0, 2'b10, "counter read in core reset");
      expect_write(16'h0800, 32'h1, 4'hf, 2'b10, "schedule write in core reset");
      expect_read(16'h0008, 32'h2, 2'b00, "STATUS core_reset");
      if (request_toggles != toggles_before) begin
        fail("request issued while the core was in reset");
      end
    end
    #(DRIVE_DELAY + 150);
    rst_pin_n = 1'b1;
    wait_core_out_of_reset();
    expect_read(16'h0008, 32'h0, 2'b00, "STATUS after core reset");
  endtask

  // Register reset alone in the middle of a core access
  task automatic test_register_reset();
    logic [31:0] data;
    logic [1:0] resp;
    for (int offset = 0; offset < 24; offset++) begin
      logic [31:0] value;
      int counts_before;
      value = $urandom;
      mask_delay = (offset % 4 < 2) ? 8 : 44;
      expect_write(16'h0014, 32'h5, 4'hf, 2'b00, "NUM_CCE before register reset");
      pulse_event(3);
      counts_before = event_count[3];
      fork
        axi_write(16'h1010, value, 4'hf, resp);
        begin
          repeat (offset) @(posedge clk);
          #(DRIVE_DELAY + 150);
          aresetn_pin = 1'b0;
          abort_axi = 1'b1;
          repeat (8) @(posedge aclk);
          #(DRIVE_DELAY + 150);
          aresetn_pin = 1'b1;
        end
      join
      abort_axi = 1'b0;
      repeat (4) @(posedge aclk);
      clear_reg_model();
      check_cfg_outputs("after register reset");
      expect_read(16'h0014, 32'h0, 2'b00, "NUM_CCE after register reset");
      if (!events_running) begin
        expect_read(16'h000c, 32'h0, 2'b00, "IRQ_STATUS after register reset");
        expect_read(16'h010c, 32'(counts_before & 16'hffff), 2'b00, "counter kept by register reset");
      end
      mask_delay = 1;
      expect_write(16'h1014, ~value, 4'hf, 2'b00, "mask write after register reset");
      expect_read(16'h1014, ~value, 2'b00, "mask read after register reset");
    end
    mask_delay = 2;
  endtask

  // Watchdog
  initial begin
    #(longint'(CORE_PERIOD) * 400000);
    $error("watchdog expired");
    $finish;
  end

  initial begin
    reset_both();
    $display("identity");
    test_identity();
    $display("configuration");
    test_config_registers();
    $display("errors");
    test_errors();
    $display("channel order");
    test_channel_order();
    $display("counters");
    test_counters();
    $display("result queue");
    test_result_queue();
    $display("windows");
    test_windows();
    $display("status");
    test_status();
    $display("interrupts");
    test_interrupts();
    $display("core reset");
    test_core_reset();
    $display("register reset");
    test_register_reset();
    $display("background events");
    events_running = 1'b1;
    event_rate = 3;
    test_windows();
    test_core_reset();
    test_register_reset();
    events_running = 1'b0;

    for (int i = 0; i < 4; i++) begin
      $display("interrupt %0d: %0d deliveries", i + 1, delivered[i]);
    end
    if (errors == 0) begin
      $display("PASS tb_regbank_bridge phase %0d", phase);
    end else begin
      $error("tb_regbank_bridge: %0d failures", errors);
    end
    $finish;
  end

endmodule
