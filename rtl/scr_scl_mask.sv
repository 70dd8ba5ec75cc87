// Frozen-mask memory of the list decoder. The decoder's reads go first and
// land in the mask register. A firmware write reads the 256-bit word and
// writes it back in the next cycle with one lane replaced, because the
// memory has no write mask.
module scr_scl_mask (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic [5:0]   load_word,
  output logic [255:0] mask,
  output logic         ready,
  input  logic         mk_req,
  input  logic         mk_we,
  input  logic [8:0]   mk_addr,
  input  logic [31:0]  mk_wdata,
  output logic         mk_ack,
  output logic [31:0]  mk_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_DECODER,
    PORT_FIRMWARE
  } port_e;

  port_e        state;
  logic         decoder_pending;
  logic [5:0]   decoder_word;
  logic         firmware_pending;
  logic         firmware_we;
  logic [8:0]   firmware_addr;
  logic [31:0]  firmware_data;
  logic         loaded;
  logic         issue_decoder;
  logic         issue_firmware;
  logic         ce;
  logic         we;
  logic [5:0]   addr;
  logic [255:0] wdata;
  logic [255:0] rdata;
  logic         mask_gclk;

  assign issue_decoder = state == PORT_IDLE && decoder_pending;
  assign issue_firmware = state == PORT_IDLE && !decoder_pending && firmware_pending;

  // Memory port
  // A firmware write is taken at the edge that also answers it, and never while
  // the core is in reset, so an access cut by a core reset leaves no trace.
  assign ce = issue_decoder || issue_firmware || (state == PORT_FIRMWARE && firmware_we && rst_n);
  assign we = state == PORT_FIRMWARE && rst_n;
  assign mk_ack = state == PORT_FIRMWARE;
  assign mk_rdata = rdata[32 * firmware_addr[2:0] +: 32];
  assign addr = issue_decoder ? decoder_word : firmware_addr[8:3];

  // Lane insert by a loop over the lanes, because one front end misreads a part
  // select on the left whose offset is a signal.
  always_comb begin
    wdata = rdata;
    for (int lane = 0; lane < 8; lane++) begin
      if (firmware_addr[2:0] == 3'(lane)) begin
        wdata[32 * lane +: 32] = firmware_data;
      end
    end
  end

  scr_sram_64x256 u_mem (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  // Requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PORT_IDLE;
      decoder_pending <= 1'b0;
      firmware_pending <= 1'b0;
      loaded <= 1'b0;
      ready <= 1'b0;
    end else begin
      loaded <= 1'b0;
      ready <= (ready || loaded) && !load;
      if (load) begin
        decoder_pending <= 1'b1;
      end else if (issue_decoder) begin
        decoder_pending <= 1'b0;
      end
      if (mk_req) begin
        firmware_pending <= 1'b1;
      end else if (issue_firmware) begin
        firmware_pending <= 1'b0;
      end
      case (state)
        PORT_IDLE: begin
          if (issue_decoder) begin
            state <= PORT_DECODER;
          end else if (issue_firmware) begin
            state <= PORT_FIRMWARE;
          end
        end
        PORT_DECODER: begin
          loaded <= 1'b1;
          state <= PORT_IDLE;
        end
        default: begin
          state <= PORT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      decoder_word <= load_word;
    end
    if (mk_req) begin
      firmware_we <= mk_we;
      firmware_addr <= mk_addr;
      firmware_data <= mk_wdata;
    end
  end

  // Mask register, ready one cycle after it loads so that lookups have settled
  scr_clock_gate u_gate (
    .clk     (clk),
    .en      (state == PORT_DECODER),
    .test_en (scan_en),
    .gclk    (mask_gclk)
  );

  always_ff @(posedge mask_gclk) begin
    mask <= rdata;
  end

endmodule
