// Wrapper of one 1024x8 kit macro: port 0 writes only, port 1 reads only
module kvtr_sram_1024x8 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [7:0]  write_data,

  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [7:0]  read_data
);

  logic write_clk;
  logic read_clk;

  // One gate per port, because the macro draws power on every clock edge
  kvtr_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_enable),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  kvtr_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_enable),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_mem (
    .clk0  (write_clk),
    .csb0  (~write_enable),
    .web0  (1'b0),
    .wmask0(1'b1),
    .addr0 (write_address),
    .din0  (write_data),
    .dout0 (),
    .clk1  (read_clk),
    .csb1  (~read_enable),
    .addr1 (read_address),
    .dout1 (read_data)
  );

endmodule
