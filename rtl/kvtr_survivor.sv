// Survivor memory ports: E7 decision writes and traceback read capture.
// Half h of every macro holds one sector, decisions of symbol k at address
// 512h + k, and the halves alternate from sector to sector.
module kvtr_survivor #(
  parameter int NUM_PHASES = 8,
  parameter int MACROS = (6 * NUM_PHASES + 7) / 8
) (
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    in_valid,
  input  logic                    in_first,
  input  logic [6*NUM_PHASES-1:0] in_decisions,

  input  logic                    read_enable,
  input  logic [9:0]              read_address,
  output logic                    read_valid,
  output logic [6*NUM_PHASES-1:0] read_decisions,

  output logic                    sv_write_enable,
  output logic [9:0]              sv_write_address,
  output logic [8*MACROS-1:0]     sv_write_data,
  output logic                    sv_read_enable,
  output logic [9:0]              sv_read_address,
  input  logic [8*MACROS-1:0]     sv_read_data
);

  localparam int BITS = 6 * NUM_PHASES;

  // Write address of the symbol at E6
  logic       write_half;
  logic [8:0] write_symbol;
  logic       half_now;
  logic [8:0] symbol_now;

  assign half_now = in_first ? ~write_half : write_half;
  assign symbol_now = in_first ? 9'd0 : write_symbol;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      write_half <= 1'b1;
      write_symbol <= '0;
    end else if (in_valid) begin
      write_half <= half_now;
      write_symbol <= symbol_now + 9'd1;
    end
  end

  assign sv_write_enable = in_valid;
  assign sv_write_address = {half_now, symbol_now};
  assign sv_write_data = (8 * MACROS)'(in_decisions);

  // Traceback reads
  logic read_pending;
  logic capture_clk;

  assign sv_read_enable = read_enable;
  assign sv_read_address = read_address;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pending <= read_enable;
      read_valid <= read_pending;
    end
  end

  kvtr_clock_gate u_capture_gate (
    .clk        (clk_core),
    .enable     (read_pending),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  // Read data arrives after the falling edge
  always_ff @(posedge capture_clk) begin
    read_decisions <= sv_read_data[BITS-1:0];
  end

endmodule
