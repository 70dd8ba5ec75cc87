// Survivor selection of the list decoder. In the first cycle of an
// information leaf we form the 16 child metrics and compare every pair, in
// the second we count each child's rank and pick the child of rank r as new
// path r. Children of equal metric rank by their index c = 2p + u.
module scr_scl_sorter (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load,
  input  logic [7:0][15:0] metric,
  input  logic [7:0][15:0] penalized,
  input  logic [7:0]       hard,
  output logic [7:0][15:0] new_metric,
  output logic [7:0]       new_bit,
  output logic [7:0][7:0]  new_parent,
  output logic [7:0][15:0] new_child,
  output logic [31:0]      trace
);

  localparam int PAIRS = 120;

  logic                    gclk;
  logic [15:0][15:0]       child;
  logic [15:0][15:0]       child_q;
  logic [PAIRS-1:0]        not_above;
  logic [PAIRS-1:0]        not_above_q;
  logic [15:0][15:0]       beats;
  logic [15:0][3:0]        rank;

  scr_clock_gate u_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // Child metrics
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      child[2 * p] = hard[p] ? penalized[p] : metric[p];
      child[2 * p + 1] = hard[p] ? metric[p] : penalized[p];
    end
  end

  // Compare matrix, not_above for lower index x and higher index y: m(x) <= m(y)
  always_comb begin
    int n;
    n = 0;
    for (int x = 0; x < 16; x++) begin
      for (int y = x + 1; y < 16; y++) begin
        not_above[n] = child[x] <= child[y];
        n = n + 1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    child_q <= child;
    not_above_q <= not_above;
  end

  // beats[x][y]: child x ranks ahead of child y
  always_comb begin
    int n;
    n = 0;
    beats = '0;
    for (int x = 0; x < 16; x++) begin
      for (int y = x + 1; y < 16; y++) begin
        beats[x][y] = not_above_q[n];
        beats[y][x] = !not_above_q[n];
        n = n + 1;
      end
    end
  end

  // Rank and one-hot selection
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      rank[c] = '0;
      for (int x = 0; x < 16; x++) begin
        rank[c] = rank[c] + {3'd0, beats[x][c]};
      end
    end
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 16; c++) begin
        new_child[r][c] = rank[c] == 4'(r);
      end
    end
  end

  // New paths
  always_comb begin
    trace = '0;
    for (int r = 0; r < 8; r++) begin
      new_metric[r] = '0;
      new_bit[r] = 1'b0;
      for (int c = 0; c < 16; c++) begin
        new_metric[r] = new_metric[r] | ({16{new_child[r][c]}} & child_q[c]);
        new_bit[r] = new_bit[r] | (new_child[r][c] & c[0]);
      end
      for (int p = 0; p < 8; p++) begin
        new_parent[r][p] = new_child[r][2 * p] | new_child[r][2 * p + 1];
      end
      trace[4 * r + 3] = new_bit[r];
      for (int p = 0; p < 8; p++) begin
        trace[4 * r +: 3] = trace[4 * r +: 3] | ({3{new_parent[r][p]}} & 3'(p));
      end
    end
  end

endmodule
