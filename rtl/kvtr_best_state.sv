// Pipelined arg-min over the 2P path metrics, with the modulo compare.
// Each level of the tree compares neighbours and keeps the right one only
// when it is strictly less, so ties go to the lowest state index. The first
// level, between the two states of each window position, arrives already
// decided from the window order. The first edge registers the winners of the
// second level (at most four), the second the result.
module kvtr_best_state #(
  parameter int NUM_PHASES = 8,
  localparam int W = $clog2(2 * NUM_PHASES)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     in_valid,
  input  logic                     in_first,
  input  logic                     in_last,
  input  logic [12*NUM_PHASES-1:0] in_winners,

  output logic                     out_valid,
  output logic                     out_first,
  output logic                     out_last,
  output logic [W-1:0]             out_best
);

  localparam int STATES = 2 * NUM_PHASES;
  localparam int HALF = (STATES + 1) / 2;
  localparam int QUARTER = (HALF + 1) / 2;

  logic             valid_7;
  logic             first_7;
  logic             last_7;
  logic [10:0]      metric_1 [HALF];
  logic [W-1:0]     index_1 [HALF];
  logic [10:0]      next_metric_2 [QUARTER];
  logic [W-1:0]     next_index_2 [QUARTER];
  logic [10:0]      metric_2 [QUARTER];
  logic [W-1:0]     index_2 [QUARTER];
  logic [10:0]      metric_3 [2];
  logic [W-1:0]     index_3 [2];
  logic [W-1:0]     next_best;
  logic             data_clk_7;
  logic             data_clk_8;

  // Modulo compare, bit 10 of x - y
  function automatic logic less_than(input logic [10:0] x, input logic [10:0] y);
    logic [10:0] difference;
    difference = x - y;
    return difference[10];
  endfunction

  // Flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_7 <= 1'b0;
      first_7 <= 1'b0;
      last_7 <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      valid_7 <= in_valid;
      first_7 <= in_valid & in_first;
      last_7 <= in_valid & in_last;
      out_valid <= valid_7;
      out_first <= first_7;
      out_last <= last_7;
    end
  end

  kvtr_clock_gate u_gate_7 (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk_7)
  );

  kvtr_clock_gate u_gate_8 (
    .clk        (clk),
    .enable     (valid_7),
    .test_enable(scan_en),
    .gated_clk  (data_clk_8)
  );

  // Second level
  // An odd entry at the end of a level passes through unchanged.
  always_comb begin
    for (int n = 0; n < HALF; n++) begin
      metric_1[n] = in_winners[12*n +: 11];
      index_1[n] = W'(2 * n + int'(in_winners[12*n+11]));
    end
    for (int n = 0; n < QUARTER; n++) begin
      if (2 * n + 1 < HALF && less_than(metric_1[2*n+1], metric_1[2*n])) begin
        next_metric_2[n] = metric_1[2*n+1];
        next_index_2[n] = index_1[2*n+1];
      end else begin
        next_metric_2[n] = metric_1[2*n];
        next_index_2[n] = index_1[2*n];
      end
    end
  end

  always_ff @(posedge data_clk_7) begin
    metric_2 <= next_metric_2;
    index_2 <= next_index_2;
  end

  // Last two levels
  always_comb begin
    for (int n = 0; n < 2; n++) begin
      if (2 * n + 1 < QUARTER && less_than(metric_2[2*n+1], metric_2[2*n])) begin
        metric_3[n] = metric_2[2*n+1];
        index_3[n] = index_2[2*n+1];
      end else begin
        metric_3[n] = metric_2[2*n];
        index_3[n] = index_2[2*n];
      end
    end
    if (less_than(metric_3[1], metric_3[0])) begin
      next_best = index_3[1];
    end else begin
      next_best = index_3[0];
    end
  end

  always_ff @(posedge data_clk_8) begin
    out_best <= next_best;
  end

endmodule
