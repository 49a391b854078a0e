// Add-compare-select unit of one trellis state.
// The six candidates (predecessor metric plus branch metric) are compared in
// all fifteen pairs at once, modulo 2^11, and the pairwise results are ANDed
// into a one-hot winner that steers an AND-OR select. Ties go to the lowest
// candidate number, and a sector's first symbol starts every predecessor at zero.
module kvtr_acs (
  input  logic        clk,
  input  logic        first,
  input  logic [65:0] pred_metrics,
  input  logic [13:0] branch_metrics,
  output logic [10:0] metric,
  output logic [2:0]  decision
);

  logic [10:0] candidate [6];
  logic [5:0]  below [6];
  logic [5:0]  win;
  logic [10:0] next_metric;
  logic [2:0]  next_decision;

  // Candidates
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      logic [10:0] start;
      start = first ? 11'd0 : pred_metrics[11*c +: 11];
      candidate[c] = start + 11'(branch_metrics[7*(c%2) +: 7]);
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
        logic [10:0] difference;
        difference = candidate[a] - candidate[b];
        below[a][b] = difference[10];
      end
    end
  end

  // One-hot winner
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      win[c] = 1'b1;
      for (int j = 0; j < c; j++) begin
        win[c] &= below[c][j];
      end
      for (int j = c + 1; j < 6; j++) begin
        win[c] &= ~below[j][c];
      end
    end
  end

  // Select
  always_comb begin
    next_metric = '0;
    for (int c = 0; c < 6; c++) begin
      next_metric |= {11{win[c]}} & candidate[c];
    end
    next_decision[0] = win[1] | win[3] | win[5];
    next_decision[1] = win[2] | win[3];
    next_decision[2] = win[4] | win[5];
  end

  always_ff @(posedge clk) begin
    metric <= next_metric;
    decision <= next_decision;
  end

endmodule
