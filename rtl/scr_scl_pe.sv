// Processing element of the list decoder, f or g on sign-magnitude LLRs
module scr_scl_pe (
  input  logic [7:0] a,
  input  logic [7:0] b,
  input  logic       partial_sum,
  input  logic       g_op,
  output logic [7:0] y
);

  logic [6:0] a_mag;
  logic [6:0] b_mag;
  logic       a_sign_g;
  logic       a_smaller;
  logic       same_sign;
  logic [7:0] total;
  logic [6:0] f_mag;
  logic [6:0] g_mag;
  logic       f_sign;
  logic       g_sign;
  logic [6:0] y_mag;
  logic       f_zero;
  logic       g_zero;

  assign a_mag = a[6:0];
  assign b_mag = b[6:0];
  assign a_smaller = a_mag < b_mag;

  // Min-sum f
  assign f_mag = a_smaller ? a_mag : b_mag;
  assign f_sign = a[7] ^ b[7];

  // Saturating g, b plus or minus a
  assign a_sign_g = a[7] ^ partial_sum;
  assign same_sign = a_sign_g == b[7];
  assign total = {1'b0, a_mag} + {1'b0, b_mag};

  always_comb begin
    if (same_sign) begin
      g_mag = total[7] ? 7'h7f : total[6:0];
      g_sign = b[7];
    end else if (a_smaller) begin
      g_mag = b_mag - a_mag;
      g_sign = b[7];
    end else begin
      g_mag = a_mag - b_mag;
      g_sign = a_sign_g;
    end
  end

  // Zero is always positive, so the sign bit is the hard decision. The zero
  // test looks at the inputs to keep it off the adder's path.
  assign f_zero = a_mag == 7'd0 || b_mag == 7'd0;
  assign g_zero = same_sign ? (a_mag == 7'd0 && b_mag == 7'd0) : a_mag == b_mag;
  assign y_mag = g_op ? g_mag : f_mag;
  assign y = {g_op ? (g_sign && !g_zero) : (f_sign && !f_zero), y_mag};

endmodule
