// Rate recovery: ingest, slot buffers, gather and the candidate queue
//
// Ingest fills one slot buffer while rate recovery works on the other. For a
// closed buffer we write the scrambling chips above the CORESET, then walk the
// candidate list and build each well-formed candidate's queue words one at a
// time, gathering the LLRs of each word straight from the slot buffer.
module scr_rate_recovery (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // LLR input
  input  logic         llr_valid,
  output logic         llr_ready,
  input  logic [63:0]  llr_data,
  input  logic         llr_last,
  input  logic [7:0]   llr_slot,

  // Configuration
  input  logic         cfg_enable,
  input  logic [5:0]   cfg_num_cce,
  input  logic [4:0]   cfg_num_cand,
  input  logic [159:0] cfg_cce_map,
  input  logic [511:0] cfg_cand,
  input  logic [15:0]  cfg_scr_id,
  input  logic [15:0]  cfg_scr_rnti,
  input  logic [15:0]  cfg_crc_rnti,
  input  logic         reg_rst_n,

  // Candidate queue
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
  input  logic         cq_pop,

  // Events and status
  output logic         ev_drop,
  output logic         ev_skip,
  output logic         ev_slot_empty,
  output logic         rr_busy
);

  // Ingest
  logic        drop;
  logic [1:0]  closed;
  logic [7:0]  slot_num0;
  logic [7:0]  slot_num1;
  logic        release_en;
  logic        rr_buf;
  logic        ing_en;
  logic        ing_buf;
  logic [8:0]  ing_addr;
  logic [63:0] ing_data;

  scr_rr_ingest u_ingest (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .llr_valid   (llr_valid),
    .llr_ready   (llr_ready),
    .llr_data    (llr_data),
    .llr_last    (llr_last),
    .llr_slot    (llr_slot),
    .cfg_num_cce (cfg_num_cce),
    .release_en  (release_en),
    .release_buf (rr_buf),
    .closed      (closed),
    .slot_num0   (slot_num0),
    .slot_num1   (slot_num1),
    .wr_en       (ing_en),
    .wr_buf      (ing_buf),
    .wr_addr     (ing_addr),
    .wr_data     (ing_data),
    .ev_drop     (drop)
  );

  // Slot buffers
  logic        op_rd_en;
  logic [7:0]  op_addr_even;
  logic [7:0]  op_addr_odd;
  logic        gen_en;
  logic        gen_odd;
  logic [7:0]  gen_addr;
  logic [63:0] gen_data;
  logic [63:0] rd_even;
  logic [63:0] rd_odd;

  scr_rr_slot_buffers u_slot_buffers (
    .clk          (clk),
    .closed       (closed),
    .ing_en       (ing_en),
    .ing_buf      (ing_buf),
    .ing_addr     (ing_addr),
    .ing_data     (ing_data),
    .rr_buf       (rr_buf),
    .rd_en        (op_rd_en),
    .rd_addr_even (op_addr_even),
    .rd_addr_odd  (op_addr_odd),
    .gen_en       (gen_en),
    .gen_odd      (gen_odd),
    .gen_addr     (gen_addr),
    .gen_data     (gen_data),
    .rd_even      (rd_even),
    .rd_odd       (rd_odd)
  );

  // Scrambling sequence
  logic gold_start;
  logic gold_busy;

  scr_rr_gold u_gold (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (gold_start),
    .cfg_scr_id   (cfg_scr_id),
    .cfg_scr_rnti (cfg_scr_rnti),
    .busy         (gold_busy),
    .wr_en        (gen_en),
    .wr_odd       (gen_odd),
    .wr_addr      (gen_addr),
    .wr_data      (gen_data)
  );

  // Candidate list
  logic        dp_busy;
  logic        queue_full;
  logic        queue_empty;
  logic        launch;
  logic [2:0]  cand_agg;
  logic [4:0]  cand_cce;
  logic [4:0]  cand_mask;
  logic [3:0]  cand_logn;
  logic [7:0]  cand_k;
  logic [3:0]  cand_index;
  logic [7:0]  cand_slot;
  logic        commit;
  logic        commit_last;
  logic        skip;
  logic        slot_empty;

  scr_rr_control u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_enable    (cfg_enable),
    .reg_rst_n     (reg_rst_n),
    .cfg_num_cce   (cfg_num_cce),
    .cfg_num_cand  (cfg_num_cand),
    .cfg_cand      (cfg_cand),
    .closed        (closed),
    .slot_num0     (slot_num0),
    .slot_num1     (slot_num1),
    .rr_buf        (rr_buf),
    .release_en    (release_en),
    .gold_start    (gold_start),
    .gold_busy     (gold_busy),
    .dp_busy       (dp_busy),
    .queue_full    (queue_full),
    .launch        (launch),
    .cand_agg      (cand_agg),
    .cand_cce      (cand_cce),
    .cand_mask     (cand_mask),
    .cand_logn     (cand_logn),
    .cand_k        (cand_k),
    .cand_index    (cand_index),
    .cand_slot     (cand_slot),
    .commit        (commit),
    .commit_last   (commit_last),
    .ev_skip       (skip),
    .ev_slot_empty (slot_empty)
  );

  // Gather
  logic         word_written;
  logic         op_valid;
  logic         op_load;
  logic         op_end;
  logic         op_last;
  logic [3:0]   op_rotate;
  logic [7:0]   op_read_lanes;
  logic [7:0]   op_zero_lanes;
  logic [7:0]   op_full_lanes;
  logic [6:0]   op_chip;
  logic         op_first;
  logic [1:0]   op_group;
  logic [2:0]   chip_mask;
  logic         word_ready;
  logic [255:0] word;

  scr_rr_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (launch),
    .cand_agg      (cand_agg),
    .cand_cce      (cand_cce),
    .cand_logn     (cand_logn),
    .cand_k        (cand_k),
    .cfg_num_cce   (cfg_num_cce),
    .cfg_cce_map   (cfg_cce_map),
    .word_written  (word_written),
    .op_valid      (op_valid),
    .op_load       (op_load),
    .op_end        (op_end),
    .op_last       (op_last),
    .op_rd_en      (op_rd_en),
    .op_addr_even  (op_addr_even),
    .op_addr_odd   (op_addr_odd),
    .op_rotate     (op_rotate),
    .op_read_lanes (op_read_lanes),
    .op_zero_lanes (op_zero_lanes),
    .op_full_lanes (op_full_lanes),
    .op_chip       (op_chip),
    .op_first      (op_first),
    .op_group      (op_group),
    .chip_mask     (chip_mask)
  );

  scr_rr_gather u_gather (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .launch        (launch),
    .op_valid      (op_valid),
    .op_load       (op_load),
    .op_end        (op_end),
    .op_last       (op_last),
    .op_rd_en      (op_rd_en),
    .op_rotate     (op_rotate),
    .op_read_lanes (op_read_lanes),
    .op_zero_lanes (op_zero_lanes),
    .op_full_lanes (op_full_lanes),
    .op_chip       (op_chip),
    .op_first      (op_first),
    .op_group      (op_group),
    .chip_mask     (chip_mask),
    .rd_even       (rd_even),
    .rd_odd        (rd_odd),
    .word_ready    (word_ready),
    .word_written  (word_written),
    .word          (word),
    .dp_busy       (dp_busy)
  );

  // Queue
  scr_rr_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .launch       (launch),
    .cand_logn    (cand_logn),
    .cand_k       (cand_k),
    .cand_mask    (cand_mask),
    .cand_index   (cand_index),
    .cand_slot    (cand_slot),
    .cand_crc_rnti (cfg_crc_rnti),
    .commit       (commit),
    .commit_last  (commit_last),
    .full         (queue_full),
    .empty        (queue_empty),
    .word_ready   (word_ready),
    .word         (word),
    .word_written (word_written),
    .cq_valid     (cq_valid),
    .cq_logn      (cq_logn),
    .cq_k         (cq_k),
    .cq_mask      (cq_mask),
    .cq_cand      (cq_cand),
    .cq_slot      (cq_slot),
    .cq_crc_rnti  (cq_crc_rnti),
    .cq_last      (cq_last),
    .cq_rd_en     (cq_rd_en),
    .cq_rd_addr   (cq_rd_addr),
    .cq_rd_data   (cq_rd_data),
    .cq_pop       (cq_pop)
  );

  // Events and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_drop <= 1'b0;
      ev_skip <= 1'b0;
      ev_slot_empty <= 1'b0;
      rr_busy <= 1'b0;
    end else begin
      ev_drop <= drop;
      ev_skip <= skip;
      ev_slot_empty <= slot_empty;
      rr_busy <= closed != '0 || !queue_empty;
    end
  end

endmodule
