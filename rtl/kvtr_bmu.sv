// Branch-metric unit: squared errors of the P label samples against the three
// partial-response levels. The first edge registers partial products of each
// exact square, the second adds them, shifts the square right by the sector's
// SHIFT and saturates it to 7 bits. The shift is taken with the first symbol.
module kvtr_bmu #(
  parameter int NUM_PHASES = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     in_valid,
  input  logic                     in_first,
  input  logic                     in_last,
  input  logic [8*NUM_PHASES-1:0]  in_samples,
  input  logic [23:0]              in_levels,
  input  logic [3:0]               in_shift,

  output logic                     out_valid,
  output logic                     out_first,
  output logic                     out_last,
  output logic [21*NUM_PHASES-1:0] out_metrics
);

  localparam int P = NUM_PHASES;

  logic              valid_4;
  logic              first_4;
  logic              last_4;
  logic [8:0]        sample_wide [3*P];
  logic [8:0]        level_wide [3*P];
  logic [8:0]        error [3*P];
  logic [8:0]        negated [3*P];
  logic [7:0]        magnitude [3*P];
  logic [7:0]        next_high [3*P];
  logic [7:0]        next_middle [3*P];
  logic [7:0]        next_low [3*P];
  logic [7:0]        high [3*P];
  logic [7:0]        middle [3*P];
  logic [7:0]        low [3*P];
  logic [15:0]       square [3*P];
  logic [3:0]        shift_4;
  logic [15:0]       shifted [3*P];
  logic [21*P-1:0]   next_metrics;
  logic              data_clk_4;
  logic              data_clk_5;
  logic              settings_clk_4;

  // Flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
      first_4 <= 1'b0;
      last_4 <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      valid_4 <= in_valid;
      first_4 <= in_valid & in_first;
      last_4 <= in_valid & in_last;
      out_valid <= valid_4;
      out_first <= first_4;
      out_last <= last_4;
    end
  end

  kvtr_clock_gate u_gate_4 (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk_4)
  );

  kvtr_clock_gate u_gate_5 (
    .clk        (clk),
    .enable     (valid_4),
    .test_enable(scan_en),
    .gated_clk  (data_clk_5)
  );

  kvtr_clock_gate u_settings_gate_4 (
    .clk        (clk),
    .enable     (in_valid & in_first),
    .test_enable(scan_en),
    .gated_clk  (settings_clk_4)
  );

  // Squared errors
  // Metric 3p + v compares label p with level v. Both differences are formed
  // side by side to avoid a negation in series, and the magnitude 16a + b is
  // squared as three 4-bit products, a*a, a*b and b*b, that the next stage adds.
  always_comb begin
    for (int m = 0; m < 3 * P; m++) begin
      sample_wide[m] = {in_samples[8*(m/3)+7], in_samples[8*(m/3) +: 8]};
      level_wide[m] = {in_levels[8*(m%3)+7], in_levels[8*(m%3) +: 8]};
      error[m] = sample_wide[m] - level_wide[m];
      negated[m] = level_wide[m] - sample_wide[m];
      magnitude[m] = error[m][8] ? negated[m][7:0] : error[m][7:0];
      next_high[m] = magnitude[m][7:4] * magnitude[m][7:4];
      next_middle[m] = magnitude[m][7:4] * magnitude[m][3:0];
      next_low[m] = magnitude[m][3:0] * magnitude[m][3:0];
    end
  end

  always_ff @(posedge data_clk_4) begin
    high <= next_high;
    middle <= next_middle;
    low <= next_low;
  end

  always_ff @(posedge settings_clk_4) begin
    shift_4 <= in_shift;
  end

  // Shift and saturate
  always_comb begin
    for (int m = 0; m < 3 * P; m++) begin
      square[m] = {high[m], 8'd0} + {3'd0, middle[m], 5'd0} + {8'd0, low[m]};
      shifted[m] = square[m] >> shift_4;
      next_metrics[7*m +: 7] = (shifted[m] > 16'd127) ? 7'd127 : shifted[m][6:0];
    end
  end

  always_ff @(posedge data_clk_5) begin
    out_metrics <= next_metrics;
  end

endmodule
