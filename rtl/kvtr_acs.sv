// Add-compare-select unit of one trellis state. The six candidates (predecessor
// metric plus branch metric) are compared in all fifteen pairs at once, modulo
// 2^11, and the pairwise results form a one-hot winner, ties going to the
// lowest candidate, that steers an AND-OR select. On a sector's first symbol
// every predecessor counts as zero.
module kvtr_acs (
  input  logic        clk,
  input  logic        first,
  input  logic [65:0] pred_metrics,
  input  logic [13:0] branch_metrics,
  output logic [10:0] metric,
  output logic [2:0]  decision
);

  logic [10:0] branch [2];
  logic [10:0] candidate [6];
  logic [5:0]  below [6];
  logic [5:0]  win;
  logic        first_odd;
  logic [10:0] first_metric;
  logic [10:0] next_metric;
  logic [2:0]  next_decision;

  // Modulo compare, bit 10 of x - y
  function automatic logic less_than(input logic [10:0] x, input logic [10:0] y);
    logic [10:0] difference;
    difference = x - y;
    return difference[10];
  endfunction

  // Candidates
  always_comb begin
    branch[0] = {4'd0, branch_metrics[6:0]};
    branch[1] = {4'd0, branch_metrics[13:7]};
    for (int c = 0; c < 6; c++) begin
      candidate[c] = pred_metrics[11*c +: 11] + branch[c % 2];
    end
  end

  // Pairwise modulo compare
  // below[a][b] is set when candidate a is less than candidate b.
  always_comb begin
    for (int a = 0; a < 6; a++) begin
      below[a] = '0;
    end
    for (int a = 1; a < 6; a++) begin
      for (int b = 0; b < a; b++) begin
        below[a][b] = less_than(candidate[a], candidate[b]);
      end
    end
  end

  // One-hot winner
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      win[c] = ~first;
      for (int j = 0; j < c; j++) begin
        win[c] &= below[c][j];
      end
      for (int j = c + 1; j < 6; j++) begin
        win[c] &= ~below[j][c];
      end
    end
  end

  // First symbol of a sector
  // With every predecessor at zero, candidate 0 or 1 wins on the branch
  // metrics alone. We form that result aside and merge it into the select,
  // so the sector start adds no gate in front of the compares.
  always_comb begin
    first_odd = less_than(branch[1], branch[0]);
    first_metric = first_odd ? branch[1] : branch[0];
  end

  // Select
  always_comb begin
    next_metric = {11{first}} & first_metric;
    for (int c = 0; c < 6; c++) begin
      next_metric |= {11{win[c]}} & candidate[c];
    end
    next_decision[0] = win[1] | win[3] | win[5] | (first & first_odd);
    next_decision[1] = win[2] | win[3];
    next_decision[2] = win[4] | win[5];
  end

  always_ff @(posedge clk) begin
    metric <= next_metric;
    decision <= next_decision;
  end

endmodule
