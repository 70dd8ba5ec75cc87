// Beam schedule: command timing, flags, request order and meeting cases
module tb_beam_sched;

  localparam int CORE_PERIOD = 1050;
  localparam int DRIVE_DELAY = 100;
  localparam int ACK_LIMIT = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int edge_count = 0;
  int errors = 0;

  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Unit under test
  logic sym_strobe = 1'b0;
  logic [3:0] sym_index = 4'h0;
  logic [7:0] sym_slot = 8'h0;
  logic beam_valid;
  logic [7:0] beam_id;
  logic [3:0] beam_bh;
  logic [5:0] beam_gain;
  logic beam_ul;
  logic beam_fwd;
  logic [7:0] beam_tag;
  logic sw_req = 1'b0;
  logic [5:0] sw_addr = 6'h0;
  logic [27:0] sw_data = 28'h0;
  logic sw_ack;
  logic [7:0] cur_slot;
  logic sf_req = 1'b0;
  logic sf_we = 1'b0;
  logic [5:0] sf_addr = 6'h0;
  logic [27:0] sf_wdata = 28'h0;
  logic sf_ack;
  logic [31:0] sf_rdata;

  scr_beam_sched dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .sym_strobe (sym_strobe),
    .sym_index  (sym_index),
    .sym_slot   (sym_slot),
    .beam_valid (beam_valid),
    .beam_id    (beam_id),
    .beam_bh    (beam_bh),
    .beam_gain  (beam_gain),
    .beam_ul    (beam_ul),
    .beam_fwd   (beam_fwd),
    .beam_tag   (beam_tag),
    .sw_req     (sw_req),
    .sw_addr    (sw_addr),
    .sw_data    (sw_data),
    .sw_ack     (sw_ack),
    .cur_slot   (cur_slot),
    .sf_req     (sf_req),
    .sf_we      (sf_we),
    .sf_addr    (sf_addr),
    .sf_wdata   (sf_wdata),
    .sf_ack     (sf_ack),
    .sf_rdata   (sf_rdata)
  );

  logic [27:0] beam_entry;

  assign beam_entry = {beam_tag, beam_fwd, beam_ul, beam_gain, beam_bh, beam_id};

  // The command is sampled at the 4th edge after the strobe and at no other.
  a_command_latency: assert property (@(posedge clk) disable iff (!rst_n) beam_valid |-> $past(sym_strobe, 4))
  else begin
    $display("ERROR: edge %0d beam command not at the 4th edge after a strobe", edge_count);
    errors++;
  end

  // Reference. Each edge is replayed two edges late, when every request that
  // landed at it has been acknowledged: an extraction or firmware write lands at
  // the edge that samples its acknowledge, a firmware read at the edge two before
  // the one that samples sf_ack, and a strobe reads at the edge after the one that
  // sampled it. Its command is then due at the next edge.
  logic [27:0] ref_entry [64];
  bit ref_valid [64];
  bit ref_known [64];
  bit strobe_line [3];
  logic [5:0] strobe_addr_line [3];
  bit sw_line [3];
  logic [5:0] sw_addr_line [3];
  logic [27:0] sw_data_line [3];
  bit sf_line [3];
  bit sf_landed;
  logic [5:0] sf_landed_addr;
  logic [27:0] sf_landed_data;
  logic [5:0] sf_addr_line [3];
  logic [27:0] sf_data_line [3];
  bit expect_command;
  logic [27:0] expect_entry;
  logic [27:0] last_command = 28'h0;
  bit command_seen = 1'b0;
  bit sf_read_pending = 1'b0;
  bit sf_write_pending = 1'b0;
  logic [5:0] sf_addr_pending;
  logic [27:0] sf_data_pending;
  int commands = 0;
  int sw_writes = 0;
  int sf_accesses = 0;
  logic [31:0] last_read;

  task automatic reference_reset();
    // Writes that landed before the reset keep their data, but not their flag
    for (int i = 1; i >= 0; i--) begin
      if (sw_line[i]) begin
        ref_entry[sw_addr_line[i]] = sw_data_line[i];
        ref_known[sw_addr_line[i]] = 1'b1;
      end
      if (sf_line[i]) begin
        ref_entry[sf_addr_line[i]] = sf_data_line[i];
        ref_known[sf_addr_line[i]] = 1'b1;
      end
    end
    for (int e = 0; e < 64; e++) begin
      ref_valid[e] = 1'b0;
    end
    for (int i = 0; i < 3; i++) begin
      strobe_line[i] = 1'b0;
      sw_line[i] = 1'b0;
      sf_line[i] = 1'b0;
    end
    expect_command = 1'b0;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      reference_reset();
    end else begin
      // Beam command of this edge
      if (beam_valid != expect_command) begin
        $display("ERROR: edge %0d beam_valid %0d, expected %0d", edge_count, beam_valid, expect_command);
        errors++;
      end else if (beam_valid && beam_entry != expect_entry) begin
        $display("ERROR: edge %0d beam command %07x, expected %07x", edge_count, beam_entry, expect_entry);
        errors++;
      end
      if (beam_valid) begin
        last_command = beam_entry;
        command_seen = 1'b1;
        commands++;
      end else if (command_seen && beam_entry != last_command) begin
        $display("ERROR: edge %0d beam fields changed without a command", edge_count);
        errors++;
      end
      expect_command = 1'b0;

      // Replay of the edge two back: the strobe's read first, then the writes
      if (strobe_line[2]) begin
        expect_command = ref_valid[strobe_addr_line[2]];
        expect_entry = ref_entry[strobe_addr_line[2]];
        ref_valid[strobe_addr_line[2]] = 1'b0;
      end
      if (sw_line[1]) begin
        ref_entry[sw_addr_line[1]] = sw_data_line[1];
        ref_valid[sw_addr_line[1]] = 1'b1;
        ref_known[sw_addr_line[1]] = 1'b1;
      end
      if (sf_line[1]) begin
        ref_entry[sf_addr_line[1]] = sf_data_line[1];
        ref_valid[sf_addr_line[1]] = 1'b1;
        ref_known[sf_addr_line[1]] = 1'b1;
      end
      sf_landed = 1'b0;
      if (sf_ack) begin
        if (sf_write_pending) begin
          sf_landed = 1'b1;
          sf_landed_addr = sf_addr_pending;
          sf_landed_data = sf_data_pending;
        end else if (sf_read_pending) begin
          last_read = sf_rdata;
          if (sf_rdata[31:28] != {ref_valid[sf_addr_pending], 3'b000}
              || (ref_known[sf_addr_pending] && sf_rdata[27:0] != ref_entry[sf_addr_pending])) begin
            $display("ERROR: edge %0d firmware read %02x gives %08x, expected %0d %07x", edge_count,
                     sf_addr_pending, sf_rdata, ref_valid[sf_addr_pending], ref_entry[sf_addr_pending]);
            errors++;
          end
        end else begin
          $display("ERROR: sf_ack without a request");
          errors++;
        end
        sf_accesses++;
      end

      // Delay lines
      for (int i = 2; i > 0; i--) begin
        strobe_line[i] = strobe_line[i - 1];
        strobe_addr_line[i] = strobe_addr_line[i - 1];
        sw_line[i] = sw_line[i - 1];
        sw_addr_line[i] = sw_addr_line[i - 1];
        sw_data_line[i] = sw_data_line[i - 1];
        sf_line[i] = sf_line[i - 1];
        sf_addr_line[i] = sf_addr_line[i - 1];
        sf_data_line[i] = sf_data_line[i - 1];
      end
      strobe_line[0] = sym_strobe;
      strobe_addr_line[0] = {sym_slot[1:0], sym_index};
      sf_line[0] = sf_landed;
      sf_addr_line[0] = sf_landed_addr;
      sf_data_line[0] = sf_landed_data;
      sw_line[0] = sw_req && sw_ack;
      sw_addr_line[0] = sw_addr;
      sw_data_line[0] = sw_data;
      if (sw_req && sw_ack) begin
        sw_writes++;
      end
      if (sw_ack && !sw_req) begin
        $display("ERROR: sw_ack without a request");
        errors++;
      end
    end
  end

  // Current slot
  logic [7:0] slot_seen = 8'h0;

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_seen <= 8'h0;
    end else begin
      if (cur_slot != slot_seen) begin
        $display("ERROR: cur_slot %0d, expected %0d", cur_slot, slot_seen);
        errors++;
      end
      if (sym_strobe) begin
        slot_seen <= sym_slot;
      end
    end
  end

  // Drivers
  task automatic step();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  int last_strobe = -100;

  task automatic strobe(int slot, int symbol);
    while (edge_count - last_strobe < 8) begin
      step();
    end
    sym_strobe = 1'b1;
    sym_slot = 8'(slot);
    sym_index = 4'(symbol);
    last_strobe = edge_count;
    step();
    sym_strobe = 1'b0;
  endtask

  // Extraction write: raised now, dropped after its acknowledge
  task automatic extraction_write(logic [5:0] addr, logic [27:0] data);
    int waited;
    sw_req = 1'b1;
    sw_addr = addr;
    sw_data = data;
    waited = 0;
    do begin
      step();
      waited++;
    end while (sw_ack !== 1'b1);
    step();
    sw_req = 1'b0;
    if (waited > ACK_LIMIT) begin
      $display("ERROR: extraction write waited %0d cycles", waited);
      errors++;
    end
  endtask

  // Firmware access: a pulse, then wait for the acknowledge
  task automatic firmware_start(bit write, logic [5:0] addr, logic [27:0] data);
    sf_req = 1'b1;
    sf_we = write;
    sf_addr = addr;
    sf_wdata = data;
    sf_read_pending = !write;
    sf_write_pending = write;
    sf_addr_pending = addr;
    sf_data_pending = data;
  endtask

  task automatic firmware_finish();
    int waited;
    step();
    sf_req = 1'b0;
    sf_we = 1'b0;
    sf_addr = 6'h0;
    sf_wdata = 28'h0;
    waited = 0;
    while (sf_ack !== 1'b1) begin
      step();
      waited++;
      if (waited > 20) begin
        $display("ERROR: firmware access not acknowledged");
        errors++;
        break;
      end
    end
    step();
    sf_read_pending = 1'b0;
    sf_write_pending = 1'b0;
  endtask

  task automatic firmware(bit write, logic [5:0] addr, logic [27:0] data);
    firmware_start(write, addr, data);
    firmware_finish();
  endtask

  task automatic expect_read(logic [5:0] addr, bit valid, logic [27:0] data);
    firmware(1'b0, addr, 28'h0);
    if (last_read[31] != valid || (valid && last_read[27:0] != data) || last_read[30:28] != 3'b000) begin
      $display("ERROR: SCHED %02x reads %08x, expected valid %0d %07x", addr, last_read, valid, data);
      errors++;
    end
  endtask

  function automatic logic [5:0] address(int slot, int symbol);
    return {2'(slot), 4'(symbol)};
  endfunction

  task automatic quiet(int cycles);
    repeat (cycles) step();
  endtask

  // Random traffic
  task automatic random_traffic(int cycles, int seed_offset);
    fork
      begin
        repeat (cycles / 10) begin
          quiet($urandom_range(12));
          strobe($urandom_range(255), $urandom_range(15));
        end
      end
      begin
        repeat (cycles / 6) begin
          quiet($urandom_range(5));
          extraction_write(address($urandom_range(3), $urandom_range(15)), 28'($urandom));
        end
      end
      begin
        repeat (cycles / 8) begin
          quiet($urandom_range(5));
          firmware(1'($urandom_range(1)), address($urandom_range(3), $urandom_range(15)), 28'($urandom));
        end
      end
    join
    quiet(10 + seed_offset);
  endtask

  initial begin
    int seed;
    logic [5:0] entry;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    repeat (8) step();
    rst_n = 1'b1;

    // A strobe right after reset finds nothing
    strobe(5, 3);
    quiet(8);
    expect_read(address(1, 3), 1'b0, 28'h0);

    // Invalid entry, valid entry, then the same entry again
    entry = address(2, 7);
    strobe(2, 7);
    extraction_write(entry, 28'hA5C3E17);
    expect_read(entry, 1'b1, 28'hA5C3E17);
    strobe(6, 7);
    quiet(8);
    expect_read(entry, 1'b0, 28'hA5C3E17);
    strobe(6, 7);
    quiet(8);

    // Firmware write sets the flag, and the strobe applies and clears it
    firmware(1'b1, address(3, 13), 28'h1234567);
    expect_read(address(3, 13), 1'b1, 28'h1234567);
    strobe(3, 13);
    quiet(8);
    expect_read(address(3, 13), 1'b0, 28'h1234567);

    // An extraction write that meets the strobe lands after the read
    entry = address(0, 4);
    extraction_write(entry, 28'h0000AAA);
    quiet(8);
    sym_strobe = 1'b1;
    sym_slot = 8'd4;
    sym_index = 4'd4;
    last_strobe = edge_count;
    sw_req = 1'b1;
    sw_addr = entry;
    sw_data = 28'h0000BBB;
    step();
    sym_strobe = 1'b0;
    while (sw_ack !== 1'b1) begin
      step();
    end
    step();
    sw_req = 1'b0;
    quiet(8);
    if (last_command != 28'h0000AAA) begin
      $display("ERROR: strobe that met a write applied %07x", last_command);
      errors++;
    end
    expect_read(entry, 1'b1, 28'h0000BBB);
    strobe(8, 4);
    quiet(8);
    if (last_command != 28'h0000BBB) begin
      $display("ERROR: the write that met a strobe was not applied next time");
      errors++;
    end

    // The same with a firmware write
    entry = address(1, 0);
    firmware(1'b1, entry, 28'h00000C1);
    quiet(8);
    strobe_with_firmware(1, 0, 1'b1, entry, 28'h00000C2);
    quiet(8);
    if (last_command != 28'h00000C1) begin
      $display("ERROR: strobe that met a firmware write applied %07x", last_command);
      errors++;
    end
    expect_read(entry, 1'b1, 28'h00000C2);

    // A firmware read that meets the strobe sees the flag cleared
    strobe_with_firmware(5, 0, 1'b0, entry, 28'h0);
    if (last_read != {4'h0, 28'h00000C2}) begin
      $display("ERROR: firmware read that met a strobe returned %08x", last_read);
      errors++;
    end
    quiet(8);

    // Extraction and firmware waiting together: firmware's value stays
    entry = address(2, 9);
    firmware_start(1'b1, entry, 28'h00000F1);
    sw_req = 1'b1;
    sw_addr = entry;
    sw_data = 28'h00000E1;
    fork
      firmware_finish();
      begin
        while (!(sw_ack === 1'b1)) begin
          step();
        end
        step();
        sw_req = 1'b0;
      end
    join
    quiet(4);
    expect_read(entry, 1'b1, 28'h00000F1);
    strobe(6, 9);
    quiet(8);
    if (last_command != 28'h00000F1) begin
      $display("ERROR: extraction write landed after firmware's");
      errors++;
    end

    // Random traffic against the reference
    for (int round = 0; round < 4; round++) begin
      random_traffic(3000, round);
    end

    // Reset clears every flag
    for (int e = 0; e < 64; e++) begin
      firmware(1'b1, 6'(e), 28'(e));
    end
    rst_n = 1'b0;
    repeat (8) step();
    rst_n = 1'b1;
    for (int e = 0; e < 64; e++) begin
      expect_read(6'(e), 1'b0, 28'h0);
    end
    for (int e = 0; e < 64; e += 7) begin
      strobe(e >> 4, e & 15);
    end
    quiet(10);

    $display("%0d commands, %0d extraction writes, %0d firmware accesses, %0d errors", commands, sw_writes,
             sf_accesses, errors);
    if (commands == 0 || errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

  // Strobe and firmware request raised in the same cycle
  task automatic strobe_with_firmware(int slot, int symbol, bit write, logic [5:0] addr, logic [27:0] data);
    while (edge_count - last_strobe < 8) begin
      step();
    end
    sym_strobe = 1'b1;
    sym_slot = 8'(slot);
    sym_index = 4'(symbol);
    last_strobe = edge_count;
    firmware_start(write, addr, data);
    fork
      begin
        step();
        sym_strobe = 1'b0;
      end
      firmware_finish();
    join
  endtask

endmodule
