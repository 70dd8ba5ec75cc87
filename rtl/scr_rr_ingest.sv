// LLR ingest into the two slot buffers
//
// The port is registered first, and each beat is written into its slot buffer
// one cycle after it was taken, at the word given by its count. The beat with
// llr_last closes the CORESET if the count matches NUM_CCE and drops it
// otherwise. After 512 beats without llr_last the CORESET is dropped and the
// beats up to the next llr_last are discarded. Only the ready flop looks at
// llr_valid and llr_last as they arrive, so that ready can fall in the cycle
// after a closing beat.
module scr_rr_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Beat port
  input  logic        llr_valid,
  output logic        llr_ready,
  input  logic [63:0] llr_data,
  input  logic        llr_last,
  input  logic [7:0]  llr_slot,
  input  logic [5:0]  cfg_num_cce,

  // Buffer state
  input  logic        release_en,
  input  logic        release_buf,
  output logic [1:0]  closed,
  output logic [7:0]  slot_num0,
  output logic [7:0]  slot_num1,

  // Buffer write
  output logic        wr_en,
  output logic        wr_buf,
  output logic [8:0]  wr_addr,
  output logic [63:0] wr_data,

  output logic        ev_drop
);

  localparam logic [9:0] LAST_WORD = 10'd511;

  // Port registers
  logic        valid_q;
  logic        ready_q;
  logic        beat_ready_q;
  logic [63:0] data_q;
  logic        last_q;
  logic [7:0]  slot_q;
  logic        port_clk;

  scr_clock_gate u_port_gate (
    .clk     (clk),
    .en      (ready_q),
    .test_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    data_q <= llr_data;
    last_q <= llr_last;
    slot_q <= llr_slot;
  end

  // Beat count
  logic [9:0]  count_q;
  logic        discard_q;
  logic        in_buf_q;
  logic [1:0]  closed_q;
  logic [10:0] needed;
  logic [10:0] last_beat_q;
  logic        take;
  logic        write;
  logic        at_needed;
  logic        at_limit;
  logic        close;
  logic        drop;

  assign needed = (({5'd0, cfg_num_cce} << 4) + ({5'd0, cfg_num_cce} << 3)
                   + ({5'd0, cfg_num_cce} << 1) + {5'd0, cfg_num_cce} + 11'd1) >> 1;

  always_ff @(posedge clk) begin
    last_beat_q <= needed - 11'd1;
  end

  assign take = valid_q && beat_ready_q;
  assign write = take && !discard_q;
  assign at_needed = {1'b0, count_q} == last_beat_q;
  assign at_limit = count_q == LAST_WORD;
  assign close = write && last_q && at_needed;
  assign drop = write && (last_q ? !at_needed : at_limit);

  // Next state
  logic [9:0] count_d;
  logic       discard_d;
  logic       in_buf_d;
  logic [1:0] closed_d;

  always_comb begin
    count_d = count_q;
    discard_d = discard_q;
    if (take) begin
      if (discard_q) begin
        discard_d = !last_q;
      end else if (last_q || at_limit) begin
        count_d = '0;
        discard_d = !last_q;
      end else begin
        count_d = count_q + 10'd1;
      end
    end
  end

  assign in_buf_d = in_buf_q ^ close;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      closed_d[b] = closed_q[b];
      if (close && in_buf_q == 1'(b)) begin
        closed_d[b] = 1'b1;
      end
      if (release_en && release_buf == 1'(b)) begin
        closed_d[b] = 1'b0;
      end
    end
  end

  // Ready
  // The beat taken at this edge is counted only in the next cycle, so a
  // closing beat is recognised here from the port and ready then follows the
  // other buffer.
  logic close_ok;
  logic ready_open;
  logic ready_close;
  logic next_closes;

  assign close_ok = !discard_d && {1'b0, count_d} == last_beat_q;
  assign ready_open = !closed_d[in_buf_d];
  assign ready_close = !closed_d[!in_buf_d];
  assign next_closes = llr_valid && llr_last && ready_q && close_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      beat_ready_q <= 1'b0;
      ready_q <= 1'b1;
      count_q <= '0;
      discard_q <= 1'b0;
      in_buf_q <= 1'b0;
      closed_q <= '0;
    end else begin
      valid_q <= llr_valid;
      beat_ready_q <= ready_q;
      ready_q <= next_closes ? ready_close : ready_open;
      count_q <= count_d;
      discard_q <= discard_d;
      in_buf_q <= in_buf_d;
      closed_q <= closed_d;
    end
  end

  // Slot numbers
  logic slot0_clk;
  logic slot1_clk;

  scr_clock_gate u_slot0_gate (
    .clk     (clk),
    .en      (close && !in_buf_q),
    .test_en (scan_en),
    .gclk    (slot0_clk)
  );

  scr_clock_gate u_slot1_gate (
    .clk     (clk),
    .en      (close && in_buf_q),
    .test_en (scan_en),
    .gclk    (slot1_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot_num0 <= slot_q;
  end

  always_ff @(posedge slot1_clk) begin
    slot_num1 <= slot_q;
  end

  // Buffer write, -128 taken as -127
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      wr_data[8*i +: 8] = data_q[8*i +: 8];
      if (data_q[8*i +: 8] == 8'h80) begin
        wr_data[8*i +: 8] = 8'h81;
      end
    end
  end

  assign wr_en = write;
  assign wr_buf = in_buf_q;
  assign wr_addr = count_q[8:0];

  assign llr_ready = ready_q;
  assign closed = closed_q;
  assign ev_drop = drop;

endmodule
