// Reset synchronizer with a handshake enable one cycle ahead of the logic reset
module kvtr_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic handshake_enable,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic handshake_q;
  logic logic_q;

  // Two-stage synchronizer
  always_ff @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  // The handshake drops on the edge that stage2 falls and the logic one edge
  // later, while on release both leave reset on the same edge.
  always_ff @(posedge clk) begin
    handshake_q <= stage1 & stage2;
    logic_q <= stage2;
  end

  // Test mode bypass
  assign handshake_enable = test_mode ? reset_n_in : handshake_q;
  assign rst_n = test_mode ? reset_n_in : logic_q;

endmodule
