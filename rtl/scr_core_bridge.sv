// Core side of the register crossing. A change of the request toggle starts
// one access, which is answered with a toggle of our own once it is done:
// counters and result-queue reads at once, mask and schedule accesses after
// their unit acknowledges. Unit events are counted here and collected into
// interrupt pulses that are high only in a core cycle ending on a shared edge,
// found from the register-domain phase flop.
module scr_core_bridge (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          reg_rst_n,

  input  logic          reg_phase,
  input  logic          req_tgl,
  input  logic          req_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]   req_wdata,
  output logic          ack_tgl,
  output logic          ack_err,
  output logic [31:0]   ack_rdata,
  output logic [4:1]    evt_irq,

  input  logic          ev_drop,
  input  logic          ev_skip,
  input  logic          ev_slot_empty,
  input  logic          ev_done,
  input  logic          ev_fail,
  input  logic          ev_late,
  input  logic          ev_slot_done,
  input  logic          rr_busy,
  input  logic          dec_busy,
  input  logic          xt_busy,
  output logic          busy,
  output logic [31:0]   cycle,

  input  logic [2:0]    rq_count,
  input  logic [31:0]   rq_info,
  input  logic [31:0]   rq_metric,
  input  logic [31:0]   rq_time,
  input  logic [159:0]  rq_pay,
  output logic          rq_pop,

  output logic          mk_req,
  output logic          mk_we,
  output logic [8:0]    mk_addr,
  output logic [31:0]   mk_wdata,
  input  logic          mk_ack,
  input  logic [31:0]   mk_rdata,

  output logic          sf_req,
  output logic          sf_we,
  output logic [5:0]    sf_addr,
  output logic [27:0]   sf_wdata,
  input  logic          sf_ack,
  input  logic [31:0]   sf_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    WAIT_MASK,
    WAIT_SCHED
  } state_t;

  // Request capture
  logic        req_tgl_q;
  logic        req_seen;
  logic        pending;
  state_t      state;
  logic        op_we;
  logic [12:2] op_addr;
  logic [31:0] op_wdata;

  always_ff @(posedge clk) begin
    req_tgl_q <= req_tgl;
  end

  assign pending = req_tgl_q != req_seen;

  // The register bank decodes the whole address and forwards only mapped
  // core-domain accesses, so bits 15..13 and 1..0 are not needed here.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      op_we <= req_we;
      op_addr <= req_addr[12:2];
      op_wdata <= req_wdata;
    end
  end

  // Counters
  logic [15:0] done_count;
  logic [15:0] fail_count;
  logic [15:0] late_count;
  logic [15:0] drop_count;
  logic [15:0] skip_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count <= '0;
      fail_count <= '0;
      late_count <= '0;
      drop_count <= '0;
      skip_count <= '0;
      cycle <= '0;
    end else begin
      done_count <= done_count + 16'(ev_done);
      fail_count <= fail_count + 16'(ev_fail);
      late_count <= late_count + 16'(ev_late);
      drop_count <= drop_count + 16'(ev_drop);
      skip_count <= skip_count + 16'(ev_skip);
      cycle <= cycle + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= rr_busy | dec_busy | xt_busy;
    end
  end

  // Read data of counters and the result-queue head
  logic [31:0] read_data;
  logic        queue_empty;

  assign queue_empty = rq_count == 3'd0;

  always_comb begin
    read_data = '0;
    case (op_addr[6:2])
      5'd0: read_data[15:0] = done_count;
      5'd1: read_data[15:0] = fail_count;
      5'd2: read_data[15:0] = late_count;
      5'd3: read_data[15:0] = drop_count;
      5'd4: read_data[15:0] = skip_count;
      5'd5: read_data = cycle;
      5'd8: read_data = queue_empty ? '0 : rq_info;
      5'd9: read_data = queue_empty ? '0 : rq_metric;
      5'd10: read_data = queue_empty ? '0 : rq_time;
      5'd11: read_data = queue_empty ? '0 : rq_pay[31:0];
      5'd12: read_data = queue_empty ? '0 : rq_pay[63:32];
      5'd13: read_data = queue_empty ? '0 : rq_pay[95:64];
      5'd14: read_data = queue_empty ? '0 : rq_pay[127:96];
      5'd15: read_data = queue_empty ? '0 : rq_pay[159:128];
      default: read_data = '0;
    endcase
  end

  // Access sequence
  // While either domain is in reset, the seen and answer toggles follow the
  // request toggle, so nothing is acted on late and a request in flight is
  // answered with an error. A request answered before the reset keeps its
  // answer. An access that is waiting on its unit when the
  // register domain resets still completes there. Its late answer carries the
  // toggle value of the reset, which a new request never matches.
  logic op_mask;
  logic op_sched;

  assign op_mask = op_addr[12];
  assign op_sched = op_addr[11];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      mk_req <= 1'b0;
      sf_req <= 1'b0;
      rq_pop <= 1'b0;
      req_seen <= req_tgl;
      ack_tgl <= req_tgl;
      ack_err <= ack_err || ack_tgl != req_tgl;
    end else begin
      mk_req <= 1'b0;
      sf_req <= 1'b0;
      rq_pop <= 1'b0;

      case (state)
        IDLE: begin
          if (pending) begin
            req_seen <= req_tgl_q;
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (op_mask) begin
            mk_req <= 1'b1;
            state <= WAIT_MASK;
          end else if (op_sched) begin
            sf_req <= 1'b1;
            state <= WAIT_SCHED;
          end else begin
            rq_pop <= op_we & ~queue_empty;
            ack_tgl <= req_seen;
            ack_err <= op_we & queue_empty;
            state <= IDLE;
          end
        end
        WAIT_MASK: begin
          if (mk_ack) begin
            ack_tgl <= req_seen;
            ack_err <= 1'b0;
            state <= IDLE;
          end
        end
        WAIT_SCHED: begin
          if (sf_ack) begin
            ack_tgl <= req_seen;
            ack_err <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      if (!reg_rst_n) begin
        req_seen <= req_tgl;
        ack_tgl <= req_tgl;
        ack_err <= ack_err || ack_tgl != req_tgl;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXECUTE && !op_mask && !op_sched) begin
      ack_rdata <= read_data;
    end else if (state == WAIT_MASK && mk_ack) begin
      ack_rdata <= mk_rdata;
    end else if (state == WAIT_SCHED && sf_ack) begin
      ack_rdata <= sf_rdata;
    end
  end

  assign mk_we = op_we;
  assign mk_addr = op_addr[10:2];
  assign mk_wdata = op_wdata;
  assign sf_we = op_we;
  assign sf_addr = op_addr[7:2];
  assign sf_wdata = op_wdata[27:0];

  // Interrupt events
  // Before edge E, phase_prev and phase_prev2 differ only if E - 3 was a
  // shared edge, and then so is E + 1. Loading the pulse at E makes it high
  // for exactly the cycle that ends on E + 1.
  logic       phase_q;
  logic       phase_prev;
  logic       phase_prev2;
  logic       deliver;
  logic [4:1] events;
  logic [4:1] held;

  always_ff @(posedge clk) begin
    phase_q <= reg_phase;
    phase_prev <= phase_q;
    phase_prev2 <= phase_prev;
  end

  assign deliver = phase_prev != phase_prev2;
  assign events = {ev_slot_done | ev_slot_empty, ev_fail, ev_late, ev_drop};

  always_ff @(posedge clk) begin
    if (!rst_n || !reg_rst_n) begin
      held <= '0;
      evt_irq <= '0;
    end else if (deliver) begin
      held <= '0;
      evt_irq <= held | events;
    end else begin
      held <= held | events;
      evt_irq <= '0;
    end
  end

endmodule
