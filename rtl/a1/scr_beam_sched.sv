// Beam schedule: schedule memory, valid flags and beam command, revision A1
//
// The strobe takes the macro in the cycle after the edge that sampled it, reads and
// clears the entry's valid flag, and the command leaves through two more registers
// so that the beam controller samples it at the 4th edge after the strobe. Writes
// wait for a free cycle, extraction's before firmware's. Requests are taken from
// registers, so a write or firmware read that arrives with a strobe lands after
// the strobe's read. Extraction may withdraw its request before the grant, and
// the grant needs the request still high. With sched_hold at 1 (CTRL bit 1, from the register clock,
// timed as one core cycle) the strobe leaves the entry's valid flag as it is; the
// value in the cycle after the edge that sampled the strobe decides.
module scr_beam_sched (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Symbol timing
  input  logic        sym_strobe,
  input  logic [3:0]  sym_index,
  input  logic [7:0]  sym_slot,

  // Beam command
  output logic        beam_valid,
  output logic [7:0]  beam_id,
  output logic [3:0]  beam_bh,
  output logic [5:0]  beam_gain,
  output logic        beam_ul,
  output logic        beam_fwd,
  output logic [7:0]  beam_tag,

  // Writes from extraction
  input  logic        sw_req,
  input  logic [5:0]  sw_addr,
  input  logic [27:0] sw_data,
  output logic        sw_ack,
  output logic [7:0]  cur_slot,

  // Firmware port
  input  logic        sf_req,
  input  logic        sf_we,
  input  logic [5:0]  sf_addr,
  input  logic [27:0] sf_wdata,
  output logic        sf_ack,
  output logic [31:0] sf_rdata,

  // Hold the schedule: a strobe leaves the valid flag set
  input  logic        sched_hold
);

  // Strobe
  logic strobe;
  logic [5:0] strobe_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe <= 1'b0;
      cur_slot <= 8'd0;
    end else begin
      strobe <= sym_strobe;
      if (sym_strobe) begin
        cur_slot <= sym_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sym_strobe) begin
      strobe_addr <= {sym_slot[1:0], sym_index};
    end
  end

  // Requests
  logic sw_pending;
  logic sf_pending;
  logic sf_write;
  logic [5:0] sf_addr_held;
  logic [27:0] sf_wdata_held;
  logic sf_clk;
  logic sw_grant;
  logic sf_grant;

  assign sw_grant = sw_pending && sw_req && !strobe;
  assign sf_grant = sf_pending && !sw_pending && !strobe;
  assign sw_ack = sw_grant;

  // sw_req is still high at the edge that takes its acknowledge, so the pending
  // flag skips that edge to avoid writing the entry twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sw_pending <= 1'b0;
      sf_pending <= 1'b0;
    end else begin
      sw_pending <= sw_req && !sw_grant;
      if (sf_req) begin
        sf_pending <= 1'b1;
      end else if (sf_grant) begin
        sf_pending <= 1'b0;
      end
    end
  end

  scr_clock_gate u_firmware_gate (
    .clk     (clk),
    .en      (sf_req),
    .test_en (scan_en),
    .gclk    (sf_clk)
  );

  always_ff @(posedge sf_clk) begin
    sf_write <= sf_we;
    sf_addr_held <= sf_addr;
    sf_wdata_held <= sf_wdata;
  end

  // Schedule memory
  logic ram_ce;
  logic ram_we;
  logic [5:0] ram_addr;
  logic [27:0] ram_wdata;
  logic [27:0] ram_rdata;

  assign ram_ce = strobe || sw_grant || sf_grant;
  // Writes are gated by the logic reset, and a firmware write is answered at the
  // edge that takes it, so an access cut by a core reset leaves no trace.
  assign ram_we = (sw_grant || (sf_grant && sf_write)) && rst_n;

  always_comb begin
    if (strobe) begin
      ram_addr = strobe_addr;
    end else if (sw_pending) begin
      ram_addr = sw_addr;
    end else begin
      ram_addr = sf_addr_held;
    end
  end

  assign ram_wdata = sw_pending ? sw_data : sf_wdata_held;

  scr_sram_64x28 u_schedule_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // Valid flags
  logic [63:0] valid;
  logic valid_read;
  logic flag;

  assign valid_read = valid[ram_addr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 64'h0;
    end else begin
      for (int e = 0; e < 64; e++) begin
        if (strobe && !sched_hold && strobe_addr == 6'(e)) begin
          valid[e] <= 1'b0;
        end else if (ram_we && ram_addr == 6'(e)) begin
          valid[e] <= 1'b1;
        end
      end
    end
  end

  // Read pipeline
  logic apply_read;
  logic firmware_read;
  logic firmware_read_done;
  logic apply;
  logic [27:0] entry;
  logic entry_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_read <= 1'b0;
      firmware_read <= 1'b0;
      firmware_read_done <= 1'b0;
      apply <= 1'b0;
      beam_valid <= 1'b0;
    end else begin
      apply_read <= strobe && valid_read;
      firmware_read <= sf_grant && !sf_write;
      firmware_read_done <= firmware_read;
      apply <= apply_read;
      beam_valid <= apply;
    end
  end

  always_ff @(posedge clk) begin
    if (sf_grant) begin
      flag <= valid_read;
    end
  end

  // Macro data is registered once for both readers. A firmware read never falls in
  // the cycle where a strobe's data arrives, because the strobe owns the macro then.
  scr_clock_gate u_entry_gate (
    .clk     (clk),
    .en      (apply_read || firmware_read),
    .test_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= ram_rdata;
  end

  assign sf_rdata = {flag, 3'b000, entry};
  assign sf_ack = (sf_grant && sf_write) || firmware_read_done;

  // Beam command
  logic beam_clk;

  scr_clock_gate u_beam_gate (
    .clk     (clk),
    .en      (apply),
    .test_en (scan_en),
    .gclk    (beam_clk)
  );

  always_ff @(posedge beam_clk) begin
    beam_tag <= entry[27:20];
    beam_fwd <= entry[19];
    beam_ul <= entry[18];
    beam_gain <= entry[17:12];
    beam_bh <= entry[11:8];
    beam_id <= entry[7:0];
  end

endmodule
