// Candidate queue of 8 slots in two macros
//
// Slot s holds 16 words in macro s[0] from address 16 * s[2:1], so that the
// candidate being written is usually in the other macro from the head being
// decoded. The decoder's reads of the head always go first, and a queue word
// waits while the decoder reads the same macro.
module scr_rr_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Slots
  input  logic         launch,
  input  logic [3:0]   cand_logn,
  input  logic [7:0]   cand_k,
  input  logic [4:0]   cand_mask,
  input  logic [3:0]   cand_index,
  input  logic [7:0]   cand_slot,
  input  logic [15:0]  cand_crc_rnti,
  input  logic         commit,
  input  logic         commit_last,
  output logic         full,
  output logic         empty,

  // Word write
  input  logic         word_ready,
  input  logic [255:0] word,
  output logic         word_written,

  // Decoder
  output logic         cq_valid,
  output logic [3:0]   cq_logn,
  output logic [7:0]   cq_k,
  output logic [4:0]   cq_mask,
  output logic [3:0]   cq_cand,
  output logic [7:0]   cq_slot,
  output logic [15:0]  cq_crc_rnti,
  output logic         cq_last,
  input  logic         cq_rd_en,
  input  logic [3:0]   cq_rd_addr,
  output logic [255:0] cq_rd_data,
  input  logic         cq_pop
);

  logic [2:0] head_q;
  logic [2:0] tail_q;
  logic [2:0] fill_q;
  logic [3:0] count_q;
  logic [7:0] valid_q;
  logic [3:0] word_q;
  logic       pop;

  // Slot fields
  logic [3:0] logn [8];
  logic [7:0] k [8];
  logic [4:0] mask [8];
  logic [3:0] cand [8];
  logic [7:0] slot [8];
  logic [15:0] crc_rnti [8];
  logic       last [8];

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic       fields_clk;
    logic       last_clk;
    logic [3:0] logn_q;
    logic [7:0] k_q;
    logic [4:0] mask_q;
    logic [3:0] cand_q;
    logic [7:0] slot_q;
    logic [15:0] crc_rnti_q;
    logic       last_q;

    scr_clock_gate u_fields_gate (
      .clk     (clk),
      .en      (launch && tail_q == 3'(s)),
      .test_en (scan_en),
      .gclk    (fields_clk)
    );

    scr_clock_gate u_last_gate (
      .clk     (clk),
      .en      (commit && fill_q == 3'(s)),
      .test_en (scan_en),
      .gclk    (last_clk)
    );

    always_ff @(posedge fields_clk) begin
      logn_q <= cand_logn;
      k_q <= cand_k;
      mask_q <= cand_mask;
      cand_q <= cand_index;
      slot_q <= cand_slot;
      crc_rnti_q <= cand_crc_rnti;
    end

    always_ff @(posedge last_clk) begin
      last_q <= commit_last;
    end

    assign logn[s] = logn_q;
    assign k[s] = k_q;
    assign mask[s] = mask_q;
    assign cand[s] = cand_q;
    assign slot[s] = slot_q;
    assign crc_rnti[s] = crc_rnti_q;
    assign last[s] = last_q;
  end

  // Pointers
  assign pop = cq_pop && valid_q[head_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      fill_q <= '0;
      count_q <= '0;
      valid_q <= '0;
      word_q <= '0;
    end else begin
      if (launch) begin
        tail_q <= tail_q + 3'd1;
        fill_q <= tail_q;
        word_q <= '0;
      end else if (word_written) begin
        word_q <= word_q + 4'd1;
      end
      if (pop) begin
        head_q <= head_q + 3'd1;
      end
      count_q <= count_q + {3'd0, launch} - {3'd0, pop};
      for (int s = 0; s < 8; s++) begin
        if (commit && fill_q == 3'(s)) begin
          valid_q[s] <= 1'b1;
        end
        if (pop && head_q == 3'(s)) begin
          valid_q[s] <= 1'b0;
        end
      end
    end
  end

  assign full = count_q[3];
  assign empty = count_q == '0;

  // Macros
  logic         read_sel_q;
  logic [255:0] rdata [2];

  assign word_written = word_ready && !(cq_rd_en && head_q[0] == fill_q[0]);

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic       read;
    logic       write;
    logic [5:0] addr;

    assign read = cq_rd_en && head_q[0] == 1'(m);
    assign write = word_written && fill_q[0] == 1'(m);
    assign addr = read ? {head_q[2:1], cq_rd_addr} : {fill_q[2:1], word_q};

    scr_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (read || write),
      .we    (write),
      .addr  (addr),
      .wdata (word),
      .rdata (rdata[m])
    );
  end

  always_ff @(posedge clk) begin
    read_sel_q <= head_q[0];
  end

  assign cq_rd_data = read_sel_q ? rdata[1] : rdata[0];

  // Head
  assign cq_valid = valid_q[head_q];
  assign cq_logn = logn[head_q];
  assign cq_k = k[head_q];
  assign cq_mask = mask[head_q];
  assign cq_cand = cand[head_q];
  assign cq_slot = slot[head_q];
  assign cq_crc_rnti = crc_rnti[head_q];
  assign cq_last = last[head_q];

endmodule
