// AXI4-Lite registers: staging and active banks, STATUS and COUNT.
// The banks on cfg_clk are cleared synchronously and clocked only when written.
// STATUS and COUNT belong to the core clock, and a STATUS write reaches them
// as a clear pulse of one clk cycle, with a flag set in that cycle kept.
module kvtr_axil_regs #(
  parameter int NUM_PHASES = 8
) (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_handshake_enable,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic [15:0] active_ratio,
  output logic [4:0]  active_start,
  output logic [23:0] active_levels,
  output logic [3:0]  active_shift,

  input  logic        stray_event,
  input  logic        marker_event,
  input  logic        long_event,
  input  logic        short_event,
  input  logic        accepted_event,
  input  logic        emitted_event,
  input  logic        busy
);

  localparam logic [31:0] ID_VALUE = {16'h4B56, 8'h01, 8'(NUM_PHASES)};
  localparam logic [15:0] RATIO_RESET = 16'(4096 * NUM_PHASES);
  localparam logic [23:0] LEVELS_RESET = 24'h4000C0;
  localparam logic [3:0]  SHIFT_RESET = 4'd5;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_RATIO = 10'h001;
  localparam logic [9:0] ADDR_START = 10'h002;
  localparam logic [9:0] ADDR_LEVELS = 10'h003;
  localparam logic [9:0] ADDR_SHIFT = 10'h004;
  localparam logic [9:0] ADDR_COMMIT = 10'h005;
  localparam logic [9:0] ADDR_ACTIVE_RATIO = 10'h008;
  localparam logic [9:0] ADDR_ACTIVE_START = 10'h009;
  localparam logic [9:0] ADDR_ACTIVE_LEVELS = 10'h00A;
  localparam logic [9:0] ADDR_ACTIVE_SHIFT = 10'h00B;
  localparam logic [9:0] ADDR_STATUS = 10'h00C;
  localparam logic [9:0] ADDR_COUNT = 10'h00D;

  // Write channel
  logic write_ready;
  logic write_response;
  logic write_fire;
  logic [9:0] write_word;

  assign axi_awready = write_ready & cfg_handshake_enable;
  assign axi_wready = write_ready & cfg_handshake_enable;
  assign axi_bvalid = write_response & cfg_handshake_enable;
  assign axi_bresp = 2'b00;
  assign write_fire = axi_awready & axi_awvalid & axi_wvalid;
  assign write_word = axi_awaddr[11:2];

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_ready <= ~write_ready & axi_awvalid & axi_wvalid & ~write_response;
      if (write_fire) begin
        write_response <= 1'b1;
      end else if (axi_bvalid && axi_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  // Byte lanes of the write data
  function automatic logic [31:0] merge(input logic [31:0] old_value);
    logic [31:0] value;
    value = old_value;
    for (int b = 0; b < 4; b++) begin
      if (axi_wstrb[b]) begin
        value[8*b +: 8] = axi_wdata[8*b +: 8];
      end
    end
    return value;
  endfunction

  // Staging bank
  logic [15:0] ratio;
  logic [4:0]  start;
  logic [23:0] levels;
  logic [3:0]  shift;
  logic        commit;

  assign commit = write_fire & (write_word == ADDR_COMMIT) & axi_wstrb[0] & axi_wdata[0];

  for (genvar r = 0; r < 4; r++) begin : g_staging
    logic staging_clk;
    logic written;

    assign written = write_fire & (write_word == ADDR_RATIO + 10'(r));

    kvtr_clock_gate u_gate (
      .clk        (cfg_clk),
      .enable     (written | ~cfg_rst_n),
      .test_enable(scan_en),
      .gated_clk  (staging_clk)
    );

    if (r == 0) begin : g_ratio
      always_ff @(posedge staging_clk) begin
        ratio <= cfg_rst_n ? 16'(merge({16'd0, ratio})) : RATIO_RESET;
      end
    end else if (r == 1) begin : g_start
      always_ff @(posedge staging_clk) begin
        start <= cfg_rst_n ? 5'(merge({27'd0, start})) : 5'd0;
      end
    end else if (r == 2) begin : g_levels
      always_ff @(posedge staging_clk) begin
        levels <= cfg_rst_n ? 24'(merge({8'd0, levels})) : LEVELS_RESET;
      end
    end else begin : g_shift
      always_ff @(posedge staging_clk) begin
        shift <= cfg_rst_n ? 4'(merge({28'd0, shift})) : SHIFT_RESET;
      end
    end
  end

  // Active bank
  logic active_clk;

  kvtr_clock_gate u_active_gate (
    .clk        (cfg_clk),
    .enable     (commit | ~cfg_rst_n),
    .test_enable(scan_en),
    .gated_clk  (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!cfg_rst_n) begin
      active_ratio <= RATIO_RESET;
      active_start <= '0;
      active_levels <= LEVELS_RESET;
      active_shift <= SHIFT_RESET;
    end else begin
      active_ratio <= ratio;
      active_start <= start;
      active_levels <= levels;
      active_shift <= shift;
    end
  end

  // STATUS clear request, held for one cfg_clk cycle
  logic       clear_pending;
  logic [3:0] clear_mask;
  logic       clear_write;
  logic       mask_clk;

  assign clear_write = write_fire & (write_word == ADDR_STATUS) & axi_wstrb[0];

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= clear_write;
    end
  end

  kvtr_clock_gate u_mask_gate (
    .clk        (cfg_clk),
    .enable     (clear_write | ~cfg_rst_n),
    .test_enable(scan_en),
    .gated_clk  (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    clear_mask <= cfg_rst_n ? axi_wdata[3:0] : 4'd0;
  end

  // STATUS and COUNT on clk
  // The clear pulse is the first clk cycle of the request, because cfg_clk
  // rises with every other clk edge and requests are never back to back.
  logic        clear_seen;
  logic        clear_pulse;
  logic [3:0]  flags;
  logic [3:0]  flag_set;
  logic [15:0] accepted_count;
  logic [15:0] emitted_count;
  logic        status_clk;

  assign clear_pulse = clear_pending & ~clear_seen;
  assign flag_set = {stray_event, marker_event, long_event, short_event};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= clear_pending;
    end
  end

  kvtr_clock_gate u_status_gate (
    .clk        (clk),
    .enable     (clear_pulse | (|flag_set) | accepted_event | emitted_event),
    .test_enable(scan_en),
    .gated_clk  (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
      accepted_count <= '0;
      emitted_count <= '0;
    end else begin
      flags <= (flags & ~(clear_pulse ? clear_mask : 4'd0)) | flag_set;
      accepted_count <= accepted_count + {15'd0, accepted_event};
      emitted_count <= emitted_count + {15'd0, emitted_event};
    end
  end

  // Read channel
  logic        read_valid;
  logic        read_fire;
  logic [31:0] read_value;
  logic        read_clk;

  assign axi_arready = ~read_valid & cfg_handshake_enable;
  assign axi_rvalid = read_valid & cfg_handshake_enable;
  assign axi_rresp = 2'b00;
  assign read_fire = axi_arready & axi_arvalid;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      read_valid <= 1'b0;
    end else if (read_fire) begin
      read_valid <= 1'b1;
    end else if (axi_rvalid && axi_rready) begin
      read_valid <= 1'b0;
    end
  end

  always_comb begin
    case (axi_araddr[11:2])
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_RATIO:         read_value = {16'd0, ratio};
      ADDR_START:         read_value = {27'd0, start};
      ADDR_LEVELS:        read_value = {8'd0, levels};
      ADDR_SHIFT:         read_value = {28'd0, shift};
      ADDR_ACTIVE_RATIO:  read_value = {16'd0, active_ratio};
      ADDR_ACTIVE_START:  read_value = {27'd0, active_start};
      ADDR_ACTIVE_LEVELS: read_value = {8'd0, active_levels};
      ADDR_ACTIVE_SHIFT:  read_value = {28'd0, active_shift};
      ADDR_STATUS:        read_value = {23'd0, busy, 4'd0, flags};
      ADDR_COUNT:         read_value = {emitted_count, accepted_count};
      default:            read_value = '0;
    endcase
  end

  kvtr_clock_gate u_read_gate (
    .clk        (cfg_clk),
    .enable     (read_fire),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      axi_rdata <= '0;
    end else begin
      axi_rdata <= read_value;
    end
  end

endmodule
