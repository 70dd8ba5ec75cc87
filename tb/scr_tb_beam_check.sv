// Beam command deadline, as concurrent assertions on the core clock
module scr_tb_beam_check (
  input  logic clk,
  input  logic rst_n,
  input  logic sym_strobe,
  input  logic expect_known,
  input  logic expect_valid,
  input  logic beam_valid,
  output int   failures
);
  timeunit 1ns;
  timeprecision 1ps;

  logic strobe_hit;
  logic strobe_miss;

  initial failures = 0;

  assign strobe_hit = sym_strobe && expect_known && expect_valid;
  assign strobe_miss = sym_strobe && expect_known && !expect_valid;

  // A valid entry is sampled high exactly at the 4th edge after the strobe edge.
  beam_on_time: assert property (@(posedge clk) disable iff (!rst_n)
      $past(strobe_hit, 4) |-> beam_valid)
    else begin
      failures++;
      $display("BENCH FAIL %t beam_valid not sampled high 4 edges after a strobe on a valid entry",
               $realtime);
    end

  beam_limit: assert property (@(posedge clk) disable iff (!rst_n)
      $past(strobe_hit, 5) |-> (beam_valid || $past(beam_valid) || $past(beam_valid, 2)
                                || $past(beam_valid, 3) || $past(beam_valid, 4)))
    else begin
      failures++;
      $display("BENCH FAIL %t no beam command within 5 edges of a strobe on a valid entry",
               $realtime);
    end

  beam_only_after_strobe: assert property (@(posedge clk) disable iff (!rst_n)
      beam_valid |-> $past(sym_strobe, 4))
    else begin
      failures++;
      $display("BENCH FAIL %t beam_valid without a strobe 4 edges before", $realtime);
    end

  beam_none_for_invalid: assert property (@(posedge clk) disable iff (!rst_n)
      $past(strobe_miss, 4) |-> !beam_valid)
    else begin
      failures++;
      $display("BENCH FAIL %t beam command from an entry that is not valid", $realtime);
    end

endmodule
