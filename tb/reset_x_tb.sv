// Four-state reset from an unknown power-up state, with one register read after it
`timescale 1ns / 1ps

module reset_x_tb;

  localparam int OUTPUTS = 11;
  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 500;

  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;

  logic        smp_ready;
  logic        dec_valid;
  logic [31:0] dec_data;
  logic        dec_first;
  logic        dec_last;
  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic [7:0]  scan_out;

  kvtr_engine dut (
    .clk        (clk),
    .cfg_clk    (cfg_clk),
    .rst_n      (rst_n),
    .cfg_rst_n  (cfg_rst_n),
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
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr (axi_araddr),
    .axi_arprot (3'd0),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .axi_rdata  (axi_rdata),
    .axi_rresp  (axi_rresp),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // Control outputs, two bits each, with their clock domain and handshake role
  logic [1:0] value [OUTPUTS];
  logic       on_cfg_clk [OUTPUTS];
  logic       handshake [OUTPUTS];

  assign value[0] = {1'b0, smp_ready};
  assign value[1] = {1'b0, dec_valid};
  assign value[2] = {1'b0, dec_first};
  assign value[3] = {1'b0, dec_last};
  assign value[4] = {1'b0, axi_awready};
  assign value[5] = {1'b0, axi_wready};
  assign value[6] = {1'b0, axi_bvalid};
  assign value[7] = {1'b0, axi_arready};
  assign value[8] = {1'b0, axi_rvalid};
  assign value[9] = axi_bresp;
  assign value[10] = axi_rresp;

  function automatic [8*12-1:0] output_name(input int index);
    case (index)
      0:       output_name = "smp_ready";
      1:       output_name = "dec_valid";
      2:       output_name = "dec_first";
      3:       output_name = "dec_last";
      4:       output_name = "axi_awready";
      5:       output_name = "axi_wready";
      6:       output_name = "axi_bvalid";
      7:       output_name = "axi_arready";
      8:       output_name = "axi_rvalid";
      9:       output_name = "axi_bresp";
      default: output_name = "axi_rresp";
    endcase
  endfunction

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      on_cfg_clk[i] = i >= 4;
      handshake[i] = i <= 1 || (i >= 4 && i <= 8);
    end
  end

  // Clocks
  // cfg_clk toggles on every clk rising edge, so it is divided and edge-aligned.
  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #6.667;
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #6.666;
      clk = 1'b0;
    end
  end

  // Edges counted per reset
  // Edge n after assertion is the nth rising edge with the reset low from time zero,
  // and edge n after release is the nth rising edge after the reset rises.
  int core_edge;
  int cfg_edge;
  int core_release_edge;
  int cfg_release_edge;

  initial begin
    core_edge = 0;
    cfg_edge = 0;
    core_release_edge = 0;
    cfg_release_edge = 0;
  end

  always @(posedge clk) begin
    core_edge <= core_edge + 1;
    if (rst_n === 1'b1) begin
      core_release_edge <= core_release_edge + 1;
    end
  end

  always @(posedge cfg_clk) begin
    cfg_edge <= cfg_edge + 1;
    if (cfg_rst_n === 1'b1) begin
      cfg_release_edge <= cfg_release_edge + 1;
    end
  end

  // Resets low from time zero for their minimum length, released between edges
  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge cfg_clk);
        @(negedge clk);
        cfg_rst_n = 1'b1;
      end
    join
  end

  // Checks at every clk edge
  real known_from [OUTPUTS];
  int  unknown_count [OUTPUTS];
  real first_unknown [OUTPUTS];
  int  busy_count [OUTPUTS];
  real first_busy [OUTPUTS];
  int  samples;

  initial begin
    samples = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      known_from[i] = -1.0;
      unknown_count[i] = 0;
      first_unknown[i] = -1.0;
      busy_count[i] = 0;
      first_busy[i] = -1.0;
    end
  end

  // A sample at a rising edge is taken before the edge acts, so every sample sees the
  // state after exactly as many edges as the counters hold.
  task automatic check_outputs();
    int edge_count;
    int release_count;
    bit known;
    for (int i = 0; i < OUTPUTS; i++) begin
      edge_count = on_cfg_clk[i] ? cfg_edge : core_edge;
      release_count = on_cfg_clk[i] ? cfg_release_edge : core_release_edge;
      known = (^value[i]) !== 1'bx;

      if (!known) begin
        known_from[i] = -1.0;
      end else if (known_from[i] < 0.0) begin
        known_from[i] = $realtime;
      end

      // Known once the logic has left reset at release edge 3
      if (release_count >= 3 && !known) begin
        unknown_count[i]++;
        if (first_unknown[i] < 0.0) begin
          first_unknown[i] = $realtime;
        end
      end

      // Handshakes low from assertion edge 3 until release edge 3
      if (handshake[i] && edge_count >= 3 && release_count <= 2 && value[i] !== 2'b00) begin
        busy_count[i]++;
        if (first_busy[i] < 0.0) begin
          first_busy[i] = $realtime;
        end
      end
    end
  endtask

  always @(posedge clk) begin
    check_outputs();
    samples++;
  end

  always @(negedge clk) begin
    check_outputs();
    samples++;
  end

  // Register read in the first cycle after the configuration reset
  logic [31:0] expected_id;
  int          read_accept_edge;
  int          read_data_edge;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  bit          accepted;
  bit          returned;

  initial begin
    if (!$value$plusargs("id=%h", expected_id)) begin
      expected_id = 32'h4B56_0106;
    end
    read_accept_edge = -1;
    read_data_edge = -1;
    read_data = 'x;
    read_response = 'x;
    axi_arvalid = 1'b0;
    axi_araddr = 12'h000;
    axi_rready = 1'b0;

    wait (cfg_release_edge == RESET_CYCLES - 1);
    @(negedge clk);
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    for (int cycle = 0; cycle < 8 && read_data_edge < 0; cycle++) begin
      @(posedge cfg_clk);
      accepted = axi_arvalid && axi_arready === 1'b1;
      returned = axi_rready && axi_rvalid === 1'b1;
      if (accepted) begin
        read_accept_edge = cfg_release_edge + 1;
      end
      if (returned) begin
        read_data_edge = cfg_release_edge + 1;
        read_data = axi_rdata;
        read_response = axi_rresp;
      end
      @(negedge clk);
      if (accepted) begin
        axi_arvalid = 1'b0;
      end
      if (returned) begin
        axi_rready = 1'b0;
      end
    end
  end

  // Run and report
  initial begin
    wait (core_release_edge >= RESET_CYCLES && cfg_release_edge >= RESET_CYCLES);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);

    $display("samples %0d, last at %0.3f ns", samples, $realtime);
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("output %0s known_from %0.3f unknown %0d first_unknown %0.3f busy_in_reset %0d first_busy %0.3f",
               output_name(i), known_from[i], unknown_count[i], first_unknown[i], busy_count[i], first_busy[i]);
    end
    $display("read address 0x000 accepted_at_edge %0d data_at_edge %0d data %h expected %h response %b",
             read_accept_edge, read_data_edge, read_data, expected_id, read_response);
    $finish;
  end

endmodule
