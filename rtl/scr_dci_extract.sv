// DCI extraction: traceback memories, traceback and CRC, fields and result queue
//
// The decoder fills the two traceback banks in turn, and a bank stays busy from its
// dec_done until traceback has read it for the last time. A dec_done that arrives
// while traceback is still on the other bank waits as a pending job, whose dec_*
// fields the decoder holds, because it can start nothing until a bank is free.
module scr_dci_extract (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Traceback and hand-off
  input  logic         tb_we,
  input  logic         tb_bank,
  input  logic [7:0]   tb_addr,
  input  logic [31:0]  tb_wdata,
  output logic [1:0]   tb_bank_busy,
  input  logic         dec_done,
  input  logic         dec_bank,
  input  logic [127:0] dec_metric,
  input  logic [7:0]   dec_k,
  input  logic [3:0]   dec_cand,
  input  logic [7:0]   dec_slot,
  input  logic [15:0]  dec_crc_rnti,
  input  logic         dec_last,

  // Schedule writes
  output logic         sw_req,
  output logic [5:0]   sw_addr,
  output logic [27:0]  sw_data,
  input  logic         sw_ack,
  input  logic [7:0]   cur_slot,

  // Result queue
  output logic [2:0]   rq_count,
  output logic [31:0]  rq_info,
  output logic [31:0]  rq_metric,
  output logic [31:0]  rq_time,
  output logic [159:0] rq_pay,
  input  logic         rq_pop,
  input  logic [31:0]  cycle,

  // Events and status
  output logic         ev_done,
  output logic         ev_fail,
  output logic         ev_late,
  output logic         ev_slot_done,
  output logic         xt_busy
);

  // Traceback memories
  logic rd_en;
  logic rd_bank;
  logic [7:0] rd_addr;
  logic [31:0] rd_data;
  logic [31:0] bank_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic write;
    logic read;

    assign write = tb_we && tb_bank == 1'(b);
    assign read = rd_en && rd_bank == 1'(b);

    scr_sram_256x32 u_traceback_ram (
      .clk   (clk),
      .ce    (write || read),
      .we    (write),
      .addr  (write ? tb_addr : rd_addr),
      .wdata (tb_wdata),
      .rdata (bank_rdata[b])
    );
  end

  assign rd_data = bank_rdata[rd_bank];

  // Pending job and bank state
  logic job_pending;
  logic job_take;
  logic release_bank;
  logic [1:0] bank_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_pending <= 1'b0;
      bank_busy <= 2'b00;
    end else begin
      if (dec_done) begin
        job_pending <= 1'b1;
      end else if (job_take) begin
        job_pending <= 1'b0;
      end
      for (int b = 0; b < 2; b++) begin
        if (dec_done && dec_bank == 1'(b)) begin
          bank_busy[b] <= 1'b1;
        end else if (release_bank && rd_bank == 1'(b)) begin
          bank_busy[b] <= 1'b0;
        end
      end
    end
  end

  assign tb_bank_busy = bank_busy;

  // Traceback
  logic post_idle;
  logic hand_start;
  logic hand_pass;
  logic [3:0] hand_cand;
  logic [7:0] hand_slot;
  logic hand_last;
  logic [7:0] hand_k;
  logic [15:0] hand_metric;
  logic [2:0] hand_rank;
  logic pay_we;
  logic [7:0] pay_pos;
  logic pay_bit;
  logic pay_done;
  logic traceback_busy;

  scr_xt_traceback u_traceback (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .job_pending  (job_pending),
    .job_take     (job_take),
    .dec_bank     (dec_bank),
    .dec_metric   (dec_metric),
    .dec_k        (dec_k),
    .dec_cand     (dec_cand),
    .dec_slot     (dec_slot),
    .dec_crc_rnti (dec_crc_rnti),
    .dec_last     (dec_last),
    .rd_en        (rd_en),
    .rd_bank      (rd_bank),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .release_bank (release_bank),
    .post_idle    (post_idle),
    .hand_start   (hand_start),
    .hand_pass    (hand_pass),
    .hand_cand    (hand_cand),
    .hand_slot    (hand_slot),
    .hand_last    (hand_last),
    .hand_k       (hand_k),
    .hand_metric  (hand_metric),
    .hand_rank    (hand_rank),
    .pay_we       (pay_we),
    .pay_pos      (pay_pos),
    .pay_bit      (pay_bit),
    .pay_done     (pay_done),
    .busy         (traceback_busy)
  );

  // Fields, schedule writes and posting
  logic queue_full;
  logic push;
  logic [3:0] push_cand;
  logic [2:0] push_rank;
  logic push_side;
  logic push_late;
  logic [7:0] push_slot;
  logic [7:0] push_tag;
  logic [15:0] push_metric;
  logic [7:0] push_k;
  logic [139:0] push_payload;

  scr_xt_post u_post (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .idle         (post_idle),
    .hand_start   (hand_start),
    .hand_pass    (hand_pass),
    .hand_cand    (hand_cand),
    .hand_slot    (hand_slot),
    .hand_last    (hand_last),
    .hand_k       (hand_k),
    .hand_metric  (hand_metric),
    .hand_rank    (hand_rank),
    .pay_we       (pay_we),
    .pay_pos      (pay_pos),
    .pay_bit      (pay_bit),
    .pay_done     (pay_done),
    .cur_slot     (cur_slot),
    .sw_req       (sw_req),
    .sw_addr      (sw_addr),
    .sw_data      (sw_data),
    .sw_ack       (sw_ack),
    .queue_full   (queue_full),
    .push         (push),
    .push_cand    (push_cand),
    .push_rank    (push_rank),
    .push_side    (push_side),
    .push_late    (push_late),
    .push_slot    (push_slot),
    .push_tag     (push_tag),
    .push_metric  (push_metric),
    .push_k       (push_k),
    .push_payload (push_payload),
    .ev_done      (ev_done),
    .ev_fail      (ev_fail),
    .ev_late      (ev_late),
    .ev_slot_done (ev_slot_done)
  );

  scr_xt_result_queue u_result_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (push),
    .push_cand    (push_cand),
    .push_rank    (push_rank),
    .push_side    (push_side),
    .push_late    (push_late),
    .push_slot    (push_slot),
    .push_tag     (push_tag),
    .push_metric  (push_metric),
    .push_k       (push_k),
    .push_payload (push_payload),
    .cycle        (cycle),
    .full         (queue_full),
    .rq_count     (rq_count),
    .rq_info      (rq_info),
    .rq_metric    (rq_metric),
    .rq_time      (rq_time),
    .rq_pay       (rq_pay),
    .rq_pop       (rq_pop)
  );

  assign xt_busy = dec_done || job_pending || traceback_busy || !post_idle;

endmodule
