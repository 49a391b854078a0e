// Array of 2P add-compare-select units, one per state i = 2p + b.
// State (p, b) takes its six predecessors 2p' + b' with p' = p - 1, p, p + 1
// modulo P, and the branch metrics of label p at levels b and b + 1. The metric
// registers sit behind one stage clock gate, so they hold between symbols.
module kvtr_acs_array #(
  parameter int NUM_PHASES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    in_valid,
  input  logic                    in_first,
  input  logic                    in_last,
  input  logic [21*NUM_PHASES-1:0] in_metrics,

  output logic                    out_valid,
  output logic                    out_first,
  output logic                    out_last,
  output logic [6*NUM_PHASES-1:0]  out_decisions,
  output logic [22*NUM_PHASES-1:0] out_path_metrics
);

  localparam int P = NUM_PHASES;

  logic stage_clk;

  kvtr_clock_gate u_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_first <= in_valid & in_first;
      out_last <= in_valid & in_last;
    end
  end

  for (genvar i = 0; i < 2 * P; i++) begin : g_state
    localparam int LABEL = i / 2;
    localparam int BIT = i % 2;

    logic [65:0] pred_metrics;
    logic [13:0] branch_metrics;

    // Predecessors in decision order c = 2t + b'
    for (genvar c = 0; c < 6; c++) begin : g_pred
      localparam int PRED = 2 * ((LABEL + c / 2 - 1 + P) % P) + c % 2;
      assign pred_metrics[11*c +: 11] = out_path_metrics[11*PRED +: 11];
    end

    assign branch_metrics = in_metrics[7*(3*LABEL+BIT) +: 14];

    kvtr_acs u_acs (
      .clk           (stage_clk),
      .first         (in_first),
      .pred_metrics  (pred_metrics),
      .branch_metrics(branch_metrics),
      .metric        (out_path_metrics[11*i +: 11]),
      .decision      (out_decisions[3*i +: 3])
    );
  end

endmodule
