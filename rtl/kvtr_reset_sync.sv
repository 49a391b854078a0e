// Reset synchronizer with a handshake enable one cycle ahead of the logic reset
module kvtr_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic handshake_enable,
  output logic handshake_next,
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

  // Only stage2 leaves the synchronizer. The handshake follows it one edge
  // later, and the logic stays out of reset while either is high, so on
  // assertion the handshake drops one edge ahead of the logic and on release
  // both leave reset on the same edge.
  always_ff @(posedge clk) begin
    handshake_q <= stage2;
    logic_q <= handshake_q | stage2;
  end

  // Test mode bypass
  // Port handshakes that leave the block from their own flip-flops take the
  // handshake register's next value, so they change on the same edges.
  assign handshake_enable = test_mode ? reset_n_in : handshake_q;
  assign handshake_next = test_mode ? reset_n_in : stage2;
  assign rst_n = test_mode ? reset_n_in : logic_q;

endmodule
