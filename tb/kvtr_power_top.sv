`timescale 1ns/1ps

// Testbench run that also writes a VCD of the engine for power analysis
module kvtr_power_top;

  kvtr_tb bench ();

  string vcd_file = "kvtr_power.vcd";
  int sectors_out = 0;

  // Start the dump at the end of the second decoded sector, ahead of the full-load window
  initial begin
    void'($value$plusargs("vcd=%s", vcd_file));
    $dumpfile(vcd_file);
    while (sectors_out < 2) begin
      @(posedge bench.clk);
      if (bench.dec_valid && bench.dec_ready && bench.dec_last) sectors_out++;
    end
    $dumpvars(0, bench.dut);
  end

endmodule
