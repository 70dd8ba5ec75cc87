// Scrambling sequence generator
//
// Both Gold registers advance 64 steps a cycle. After the 25 cycles that skip
// the first 1,600 steps, each cycle gives 64 chips c(64i) to c(64i + 63) as
// word i of the sequence store, 27 words for the longest candidate. The store
// is the slot buffer's words 432 to 458, above the longest CORESET.
module scr_rr_gold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [15:0] cfg_scr_id,
  // Bit 15 of SCR_RNTI falls out of c_init, which is taken modulo 2^31
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] cfg_scr_rnti,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        busy,
  output logic        wr_en,
  output logic        wr_odd,
  output logic [7:0]  wr_addr,
  output logic [63:0] wr_data
);

  localparam int STEP = 64;
  localparam logic [5:0] SKIP_CYCLES = 6'd25;
  localparam logic [5:0] LAST_CYCLE = 6'd51;
  localparam logic [7:0] STORE_BASE = 8'd216;

  logic        active_q;
  logic [5:0]  cycle_q;
  logic [30:0] x1_q;
  logic [30:0] x2_q;
  logic [30:0] c_init;
  logic [STEP+30:0] x1_run;
  logic [STEP+30:0] x2_run;
  logic [4:0]  word;

  assign c_init = {cfg_scr_rnti[14:0], cfg_scr_id};

  // Unrolled recurrences
  always_comb begin
    x1_run = '0;
    x2_run = '0;
    x1_run[30:0] = x1_q;
    x2_run[30:0] = x2_q;
    for (int j = 31; j < STEP + 31; j++) begin
      x1_run[j] = x1_run[j-28] ^ x1_run[j-31];
      x2_run[j] = x2_run[j-28] ^ x2_run[j-29] ^ x2_run[j-30] ^ x2_run[j-31];
    end
  end

  // Registers
  logic state_clk;

  scr_clock_gate u_state_gate (
    .clk     (clk),
    .en      (start || active_q),
    .test_en (scan_en),
    .gclk    (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (start) begin
      x1_q <= 31'd1;
      x2_q <= c_init;
    end else begin
      x1_q <= x1_run[STEP+30:STEP];
      x2_q <= x2_run[STEP+30:STEP];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      cycle_q <= '0;
    end else if (start) begin
      active_q <= 1'b1;
      cycle_q <= '0;
    end else if (active_q) begin
      active_q <= cycle_q != LAST_CYCLE;
      cycle_q <= cycle_q + 6'd1;
    end
  end

  // Store write
  assign word = 5'(cycle_q - SKIP_CYCLES);
  assign wr_en = active_q && cycle_q >= SKIP_CYCLES;
  assign wr_odd = word[0];
  assign wr_addr = STORE_BASE + {4'd0, word[4:1]};
  assign wr_data = x1_run[STEP-1:0] ^ x2_run[STEP-1:0];
  assign busy = active_q;

endmodule
