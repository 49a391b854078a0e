// Fixed-coefficient four-tap interpolators, one per phase fraction q = 0 to P-1.
// Interpolator q works on base N when q >= C and on N + 1 otherwise, so it taps
// window bytes 0 to 3 or 1 to 4. The first edge registers the two partial sums
// of each filter, the second the rounded and saturated sample, rotated so that
// label p takes interpolator (C + p - s) mod P.
module kvtr_interp #(
  parameter int NUM_PHASES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    in_valid,
  input  logic                    in_first,
  input  logic                    in_last,
  input  logic [39:0]             in_window,
  input  logic [2:0]              in_frac,
  input  logic [2:0]              in_rotate,
  input  logic [23:0]             in_levels,
  input  logic [3:0]              in_shift,

  output logic                    out_valid,
  output logic                    out_first,
  output logic                    out_last,
  output logic [8*NUM_PHASES-1:0] out_samples,
  output logic [23:0]             out_levels,
  output logic [3:0]              out_shift
);

  localparam int P = NUM_PHASES;

  // Cubic Lagrange coefficient times 64, rounded half away from zero
  function automatic int coefficient(input int q, input int tap);
    int numerator;
    int denominator;
    int magnitude;
    case (tap)
      0: numerator = -64 * q * (q - P) * (q - 2 * P);
      1: numerator = 64 * (q + P) * (q - P) * (q - 2 * P);
      2: numerator = -64 * (q + P) * q * (q - 2 * P);
      default: numerator = 64 * (q + P) * q * (q - P);
    endcase
    denominator = (tap == 0 || tap == 3) ? 6 * P * P * P : 2 * P * P * P;
    magnitude = (2 * (numerator < 0 ? -numerator : numerator) + denominator) / (2 * denominator);
    return numerator < 0 ? -magnitude : magnitude;
  endfunction

  logic               valid_2;
  logic               first_2;
  logic               last_2;
  logic signed [7:0]  tap [P][4];
  logic signed [15:0] next_low [P];
  logic signed [15:0] next_high [P];
  logic signed [15:0] sum_low [P];
  logic signed [15:0] sum_high [P];
  logic signed [15:0] sum [P];
  logic signed [7:0]  sample [P];
  logic [2:0]         next_rotate;
  logic [2:0]         rotate_2;
  logic [8*P-1:0]     next_samples;
  logic [23:0]        levels_2;
  logic [3:0]         shift_2;
  logic               data_clk_2;
  logic               data_clk_3;
  logic               settings_clk_2;
  logic               settings_clk_3;

  // Flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      first_2 <= 1'b0;
      last_2 <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      valid_2 <= in_valid;
      first_2 <= in_valid & in_first;
      last_2 <= in_valid & in_last;
      out_valid <= valid_2;
      out_first <= first_2;
      out_last <= last_2;
    end
  end

  kvtr_clock_gate u_gate_2 (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk_2)
  );

  kvtr_clock_gate u_gate_3 (
    .clk        (clk),
    .enable     (valid_2),
    .test_enable(scan_en),
    .gated_clk  (data_clk_3)
  );

  kvtr_clock_gate u_settings_gate_2 (
    .clk        (clk),
    .enable     (in_valid & in_first),
    .test_enable(scan_en),
    .gated_clk  (settings_clk_2)
  );

  kvtr_clock_gate u_settings_gate_3 (
    .clk        (clk),
    .enable     (first_2),
    .test_enable(scan_en),
    .gated_clk  (settings_clk_3)
  );

  // Partial sums
  always_comb begin
    for (int q = 0; q < P; q++) begin
      for (int t = 0; t < 4; t++) begin
        tap[q][t] = (q >= int'(in_frac)) ? in_window[8*t +: 8] : in_window[8*(t+1) +: 8];
      end
      next_low[q] = 16'(coefficient(q, 0) * tap[q][0] + coefficient(q, 1) * tap[q][1]);
      next_high[q] = 16'(coefficient(q, 2) * tap[q][2] + coefficient(q, 3) * tap[q][3]);
    end
    next_rotate = (in_frac >= in_rotate) ? in_frac - in_rotate : 3'(int'(in_frac) + P - int'(in_rotate));
  end

  always_ff @(posedge data_clk_2) begin
    sum_low <= next_low;
    sum_high <= next_high;
    rotate_2 <= next_rotate;
  end

  // Round and saturate
  always_comb begin
    for (int q = 0; q < P; q++) begin
      sum[q] = sum_low[q] + sum_high[q] + 16'sd32;
      if (sum[q] > 16'sd8191) begin
        sample[q] = 8'sd127;
      end else if (sum[q] < -16'sd8192) begin
        sample[q] = -8'sd128;
      end else begin
        sample[q] = sum[q][13:6];
      end
    end
  end

  // Rotate into label order
  always_comb begin
    for (int p = 0; p < P; p++) begin
      if (int'(rotate_2) + p >= P) begin
        next_samples[8*p +: 8] = sample[int'(rotate_2) + p - P];
      end else begin
        next_samples[8*p +: 8] = sample[int'(rotate_2) + p];
      end
    end
  end

  always_ff @(posedge data_clk_3) begin
    out_samples <= next_samples;
  end

  // Sector settings
  always_ff @(posedge settings_clk_2) begin
    levels_2 <= in_levels;
    shift_2 <= in_shift;
  end

  always_ff @(posedge settings_clk_3) begin
    out_levels <= levels_2;
    out_shift <= shift_2;
  end

endmodule
