// Two slot buffers of 512 words, each an even and an odd macro
//
// Word b of a buffer is in the macro of parity b[0] at address b[8:1], so any
// two neighbouring words can be read in one cycle. A free buffer belongs to
// ingest and a closed one to rate recovery, which reads word pairs and writes
// the scrambling sequence above the CORESET.
module scr_rr_slot_buffers (
  input  logic        clk,
  input  logic [1:0]  closed,

  // Ingest
  input  logic        ing_en,
  input  logic        ing_buf,
  input  logic [8:0]  ing_addr,
  input  logic [63:0] ing_data,

  // Rate recovery
  input  logic        rr_buf,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr_even,
  input  logic [7:0]  rd_addr_odd,
  input  logic        gen_en,
  input  logic        gen_odd,
  input  logic [7:0]  gen_addr,
  input  logic [63:0] gen_data,
  output logic [63:0] rd_even,
  output logic [63:0] rd_odd
);

  logic [63:0] rdata [2][2];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar p = 0; p < 2; p++) begin : g_parity
      logic       ing_ce;
      logic       rr_ce;
      logic       ce;
      logic       we;
      logic [7:0] addr;
      logic [63:0] wdata;

      assign ing_ce = ing_en && ing_buf == 1'(b) && ing_addr[0] == 1'(p);
      assign rr_ce = rr_buf == 1'(b) && (rd_en || (gen_en && gen_odd == 1'(p)));

      always_comb begin
        if (closed[b]) begin
          ce = rr_ce;
          we = gen_en;
          wdata = gen_data;
          if (gen_en) begin
            addr = gen_addr;
          end else if (p == 1) begin
            addr = rd_addr_odd;
          end else begin
            addr = rd_addr_even;
          end
        end else begin
          ce = ing_ce;
          we = 1'b1;
          wdata = ing_data;
          addr = ing_addr[8:1];
        end
      end

      scr_sram_256x64 u_sram (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (addr),
        .wdata (wdata),
        .rdata (rdata[b][p])
      );
    end
  end

  assign rd_even = rr_buf ? rdata[1][0] : rdata[0][0];
  assign rd_odd = rr_buf ? rdata[1][1] : rdata[0][1];

endmodule
