// Scan shift through all eight chains of the gate netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 4096;
  localparam real PERIOD = 40.0;

  logic              tester_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic        smp_ready;
  logic        dec_valid;
  logic [31:0] dec_data;
  logic        dec_first;
  logic        dec_last;
  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic [1:0]  axi_bresp;
  logic        axi_arready;
  logic        axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  // Shift mode: one tester clock on both clock ports, resets high
  kvtr_engine dut (
    .clk        (tester_clk),
    .cfg_clk    (tester_clk),
    .rst_n      (1'b1),
    .cfg_rst_n  (1'b1),
    .smp_valid  (1'b0),
    .smp_ready  (smp_ready),
    .smp_data   (32'd0),
    .smp_first  (1'b0),
    .smp_last   (1'b0),
    .dec_valid  (dec_valid),
    .dec_ready  (1'b0),
    .dec_data   (dec_data),
    .dec_first  (dec_first),
    .dec_last   (dec_last),
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_awaddr (12'd0),
    .axi_awprot (3'd0),
    .axi_wvalid (1'b0),
    .axi_wready (axi_wready),
    .axi_wdata  (32'd0),
    .axi_wstrb  (4'd0),
    .axi_bvalid (axi_bvalid),
    .axi_bready (1'b0),
    .axi_bresp  (axi_bresp),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_araddr (12'd0),
    .axi_arprot (3'd0),
    .axi_rvalid (axi_rvalid),
    .axi_rready (1'b0),
    .axi_rdata  (axi_rdata),
    .axi_rresp  (axi_rresp),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int                  lengths [CHAINS];
  int                  compared [CHAINS];
  int                  mismatches [CHAINS];
  int                  unknown [CHAINS];
  int                  first_miss [CHAINS];
  logic [15:0]         lfsr [CHAINS];
  logic [MAX_CYCLES-1:0] sent [CHAINS];
  int                  length;
  int                  cycles;
  int                  longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $display("error: no +length%0d", chain);
        $finish(1);
      end
      lengths[chain] = length;
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_miss[chain] = -1;
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1F35 + 1);
    end

    // Three chain lengths of shifting, so every chain is flushed twice
    cycles = 3 * longest;
    if (cycles > MAX_CYCLES || longest < 1) begin
      $display("error: %0d cycles do not fit the pattern store", cycles);
      $finish(1);
    end

    tester_clk = 1'b0;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #5;

      // Compare what left each chain, then drive its next bit
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== sent[chain][cycle - lengths[chain]]) begin
            mismatches[chain]++;
            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
              unknown[chain]++;
            end
            if (first_miss[chain] < 0) begin
              first_miss[chain] = cycle;
            end
          end
        end
        lfsr[chain] = {1'b0, lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'hB400 : 16'h0000);
        scan_in[chain] = lfsr[chain][0];
        sent[chain][cycle] = lfsr[chain][0];
      end

      #(PERIOD / 2 - 5) tester_clk = 1'b1;
      #(PERIOD / 2) tester_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d compared %0d mismatches %0d unknown %0d first_miss %0d",
               chain, lengths[chain], compared[chain], mismatches[chain], unknown[chain], first_miss[chain]);
    end
    $finish;
  end

endmodule
