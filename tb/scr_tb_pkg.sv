// Register map, record decoding and random numbers for the testbenches
package scr_tb_pkg;

  // Register-domain addresses
  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_CTRL       = 16'h0004;
  localparam logic [15:0] ADDR_STATUS     = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] ADDR_NUM_CCE    = 16'h0014;
  localparam logic [15:0] ADDR_NUM_CAND   = 16'h0018;
  localparam logic [15:0] ADDR_SCR_ID     = 16'h001C;
  localparam logic [15:0] ADDR_SCR_RNTI   = 16'h0020;
  localparam logic [15:0] ADDR_CRC_RNTI   = 16'h0024;
  localparam logic [15:0] ADDR_CCE_MAP    = 16'h0040;
  localparam logic [15:0] ADDR_CAND       = 16'h0080;

  // Core-domain addresses
  localparam logic [15:0] ADDR_DONE_COUNT = 16'h0100;
  localparam logic [15:0] ADDR_FAIL_COUNT = 16'h0104;
  localparam logic [15:0] ADDR_LATE_COUNT = 16'h0108;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h010C;
  localparam logic [15:0] ADDR_SKIP_COUNT = 16'h0110;
  localparam logic [15:0] ADDR_CYCLE      = 16'h0114;
  localparam logic [15:0] ADDR_RQ_INFO    = 16'h0120;
  localparam logic [15:0] ADDR_RQ_METRIC  = 16'h0124;
  localparam logic [15:0] ADDR_RQ_TIME    = 16'h0128;
  localparam logic [15:0] ADDR_RQ_PAY     = 16'h012C;
  localparam logic [15:0] ADDR_RQ_POP     = 16'h0140;
  localparam logic [15:0] ADDR_SCHED      = 16'h0800;
  localparam logic [15:0] ADDR_MASK       = 16'h1000;

  localparam logic [31:0] ID_VALUE = 32'h5343_0001;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // IRQ_STATUS bits
  localparam int IRQ_RESULT    = 0;
  localparam int IRQ_SLOT_DROP = 1;
  localparam int IRQ_DCI_LATE  = 2;
  localparam int IRQ_CRC_FAIL  = 3;
  localparam int IRQ_SLOT_DONE = 4;

  // Writable bits of the register-domain registers
  function automatic logic [31:0] writable_bits(logic [15:0] address);
    if (address == ADDR_CTRL) return 32'h0000_0001;
    if (address == ADDR_IRQ_ENABLE) return 32'h0000_001F;
    if (address == ADDR_NUM_CCE) return 32'h0000_003F;
    if (address == ADDR_NUM_CAND) return 32'h0000_001F;
    if (address == ADDR_SCR_ID || address == ADDR_SCR_RNTI || address == ADDR_CRC_RNTI)
      return 32'h0000_FFFF;
    if (address >= ADDR_CCE_MAP && address <= ADDR_CCE_MAP + 16'h1C) return 32'h1F1F_1F1F;
    if (address >= ADDR_CAND && address <= ADDR_CAND + 16'h3C) return 32'hFF0F_1FFF;
    return 32'h0;
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // xorshift32
  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] x;
    x = (state == 32'h0) ? 32'h1234_5678 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // Payload bit a[i], with the five RQ_PAY words as {PAY0, PAY1, PAY2, PAY3, PAY4}
  function automatic logic [31:0] payload_field(logic [159:0] payload, int start, int width);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < width; i++) value = {value[30:0], payload[159 - start - i]};
    return value;
  endfunction

  // Schedule writes of a posted record: a side-control DCI that is not late
  // writes up to six entries at {target slot mod 4, symbol}.
  function automatic int record_writes(logic [31:0] info, logic [31:0] metric,
                                       logic [159:0] payload,
                                       output logic [5:0][5:0] addresses,
                                       output logic [5:0][27:0] entries);
    int count;
    int a_len;
    int entry_count;
    int symbol;
    int base;
    logic [7:0] target;
    logic [27:0] entry;
    count = 0;
    addresses = '0;
    entries = '0;
    if (!info[7] || info[8]) return 0;
    a_len = int'(metric[23:16]) - 24;
    entry_count = (a_len >= 28) ? (a_len - 8) / 20 : 0;
    target = info[23:16] + 8'd1 + 8'(payload_field(payload, 2, 2));
    for (int m = 0; m < entry_count && m < 6; m++) begin
      symbol = int'(payload_field(payload, 4, 4)) + m;
      if (symbol > 13) continue;
      base = 8 + 20 * m;
      entry[27:20] = info[31:24];
      entry[19] = payload_field(payload, base + 19, 1) != 0;
      entry[18] = payload_field(payload, base + 18, 1) != 0;
      entry[17:12] = 6'(payload_field(payload, base + 12, 6));
      entry[11:8] = 4'(payload_field(payload, base + 8, 4));
      entry[7:0] = 8'(payload_field(payload, base, 8));
      addresses[count] = {target[1:0], 4'(symbol)};
      entries[count] = entry;
      count++;
    end
    return count;
  endfunction

endpackage
