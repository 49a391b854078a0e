// Kankakee-VTR joint timing-and-data Viterbi engine, top level
module kvtr_engine #(
  parameter int NUM_PHASES = 6
) (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [31:0] smp_data,
  input  logic        smp_first,
  input  logic        smp_last,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [31:0] dec_data,
  output logic        dec_first,
  output logic        dec_last,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic [2:0]  axi_awprot,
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
  input  logic [2:0]  axi_arprot,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int P = NUM_PHASES;
  localparam int W = $clog2(2 * P);
  localparam int SURVIVOR_MACROS = (6 * P + 7) / 8;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Resets
  logic core_handshake_enable;
  logic core_handshake_next;
  logic core_rst_n;
  logic cfg_handshake_enable;
  logic cfg_logic_rst_n;

  kvtr_reset_sync u_core_reset (
    .clk             (clk),
    .reset_n_in      (rst_n),
    .test_mode       (test_mode),
    .handshake_enable(core_handshake_enable),
    .handshake_next  (core_handshake_next),
    .rst_n           (core_rst_n)
  );

  kvtr_reset_sync u_cfg_reset (
    .clk             (cfg_clk),
    .reset_n_in      (cfg_rst_n),
    .test_mode       (test_mode),
    .handshake_enable(cfg_handshake_enable),
    .handshake_next  (),
    .rst_n           (cfg_logic_rst_n)
  );

  // Root clock gate
  logic root_enable;
  logic clk_core;

  kvtr_clock_gate u_root_gate (
    .clk        (clk),
    .enable     (root_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_core)
  );

  // Registers
  logic [15:0] active_ratio;
  logic [4:0]  active_start;
  logic [23:0] active_levels;
  logic [3:0]  active_shift;
  logic        stray_event;
  logic        marker_event;
  logic        long_event;
  logic        short_event;
  logic        accepted_event;
  logic        emitted_event;
  logic        busy;

  kvtr_axil_regs #(
    .NUM_PHASES(P)
  ) u_regs (
    .cfg_clk             (cfg_clk),
    .cfg_rst_n           (cfg_logic_rst_n),
    .cfg_handshake_enable(cfg_handshake_enable),
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .active_ratio        (active_ratio),
    .active_start        (active_start),
    .active_levels       (active_levels),
    .active_shift        (active_shift),
    .stray_event         (stray_event),
    .marker_event        (marker_event),
    .long_event          (long_event),
    .short_event         (short_event),
    .accepted_event      (accepted_event),
    .emitted_event       (emitted_event),
    .busy                (busy)
  );

  // Sample buffer
  logic [1:0]  sb_write_enable;
  logic [7:0]  sb_write_address;
  logic [31:0] sb_write_data;
  logic [1:0]  sb_read_enable;
  logic [7:0]  sb_read_address;
  logic [31:0] sb0_read_data;
  logic [31:0] sb1_read_data;
  logic        pass_start;
  logic        pass_half;
  logic        shift_up;
  logic        shift_down;
  logic [2:0]  shift_rotate;
  logic        gen_free;
  logic        gen_restart;
  logic        gen_advance;
  logic        gen_steer;
  logic [1:0]  half_full;
  logic        sector_open;
  logic        write_pending;
  logic        e1_valid;
  logic        e1_first;
  logic        e1_last;
  logic [39:0] e1_window;
  logic [2:0]  e1_frac;
  logic [2:0]  e1_rotate;
  logic [23:0] e1_levels;
  logic [3:0]  e1_shift;

  kvtr_sample_buffer #(
    .NUM_PHASES(P)
  ) u_sample_buffer (
    .clk             (clk),
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .handshake_next  (core_handshake_next),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .smp_data        (smp_data),
    .smp_first       (smp_first),
    .smp_last        (smp_last),
    .active_ratio    (active_ratio),
    .active_start    (active_start),
    .active_levels   (active_levels),
    .active_shift    (active_shift),
    .sb_write_enable (sb_write_enable),
    .sb_write_address(sb_write_address),
    .sb_write_data   (sb_write_data),
    .sb_read_enable  (sb_read_enable),
    .sb_read_address (sb_read_address),
    .sb0_read_data   (sb0_read_data),
    .sb1_read_data   (sb1_read_data),
    .pass_start      (pass_start),
    .pass_half       (pass_half),
    .shift_up        (shift_up),
    .shift_down      (shift_down),
    .shift_rotate    (shift_rotate),
    .gen_free        (gen_free),
    .gen_restart     (gen_restart),
    .gen_advance     (gen_advance),
    .gen_steer       (gen_steer),
    .half_full       (half_full),
    .sector_open     (sector_open),
    .write_pending   (write_pending),
    .out_valid       (e1_valid),
    .out_first       (e1_first),
    .out_last        (e1_last),
    .out_window      (e1_window),
    .out_frac        (e1_frac),
    .out_rotate      (e1_rotate),
    .out_levels      (e1_levels),
    .out_shift       (e1_shift),
    .stray_event     (stray_event),
    .marker_event    (marker_event),
    .long_event      (long_event),
    .short_event     (short_event),
    .accepted_event  (accepted_event)
  );

  kvtr_sram_256x32 u_sb0 (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .write_enable (sb_write_enable[0]),
    .write_address(sb_write_address),
    .write_data   (sb_write_data),
    .read_enable  (sb_read_enable[0]),
    .read_address (sb_read_address),
    .read_data    (sb0_read_data)
  );

  kvtr_sram_256x32 u_sb1 (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .write_enable (sb_write_enable[1]),
    .write_address(sb_write_address),
    .write_data   (sb_write_data),
    .read_enable  (sb_read_enable[1]),
    .read_address (sb_read_address),
    .read_data    (sb1_read_data)
  );

  // Interpolators (E1 to E3)
  logic           e3_valid;
  logic           e3_first;
  logic           e3_last;
  logic [8*P-1:0] e3_samples;
  logic [23:0]    e3_levels;
  logic [3:0]     e3_shift;

  kvtr_interp #(
    .NUM_PHASES(P)
  ) u_interp (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (e1_valid),
    .in_first   (e1_first),
    .in_last    (e1_last),
    .in_window  (e1_window),
    .in_frac    (e1_frac),
    .in_rotate  (e1_rotate),
    .in_levels  (e1_levels),
    .in_shift   (e1_shift),
    .out_valid  (e3_valid),
    .out_first  (e3_first),
    .out_last   (e3_last),
    .out_samples(e3_samples),
    .out_levels (e3_levels),
    .out_shift  (e3_shift)
  );

  // Branch metrics (E3 to E5)
  logic            e5_valid;
  logic            e5_first;
  logic            e5_last;
  logic [21*P-1:0] e5_metrics;

  kvtr_bmu #(
    .NUM_PHASES(P)
  ) u_bmu (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (e3_valid),
    .in_first   (e3_first),
    .in_last    (e3_last),
    .in_samples (e3_samples),
    .in_levels  (e3_levels),
    .in_shift   (e3_shift),
    .out_valid  (e5_valid),
    .out_first  (e5_first),
    .out_last   (e5_last),
    .out_metrics(e5_metrics)
  );

  // Add, compare, select (E5 to E6)
  logic            e6_valid;
  logic            e6_first;
  logic            e6_last;
  logic [6*P-1:0]  e6_decisions;
  logic [22*P-1:0] e6_path_metrics;

  kvtr_acs_array #(
    .NUM_PHASES(P)
  ) u_acs_array (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .in_valid        (e5_valid),
    .in_first        (e5_first),
    .in_last         (e5_last),
    .in_metrics      (e5_metrics),
    .out_valid       (e6_valid),
    .out_first       (e6_first),
    .out_last        (e6_last),
    .out_decisions   (e6_decisions),
    .out_path_metrics(e6_path_metrics)
  );

  // Best state (E6 to E8), searched in window order
  logic [12*P-1:0] e6_ordered_winners;
  logic            e8_valid;
  logic            e8_first;
  logic            e8_last;
  logic [W-1:0]    e8_position;
  logic [W-1:0]    e8_best;

  kvtr_window_order #(
    .NUM_PHASES(P)
  ) u_window_order (
    .clk_core            (clk_core),
    .in_rotate           (e1_rotate),
    .in_path_metrics     (e6_path_metrics),
    .ordered_winners     (e6_ordered_winners),
    .ordered_best        (e8_position),
    .best_state          (e8_best)
  );

  kvtr_best_state #(
    .NUM_PHASES(P)
  ) u_best_state (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .in_valid       (e6_valid),
    .in_first       (e6_first),
    .in_last        (e6_last),
    .in_winners     (e6_ordered_winners),
    .out_valid      (e8_valid),
    .out_first      (e8_first),
    .out_last       (e8_last),
    .out_best       (e8_position)
  );

  // Survivor memory
  logic                         trace_read_enable;
  logic [9:0]                   trace_read_address;
  logic                         trace_decisions_valid;
  logic [6*P-1:0]               trace_decisions;
  logic                         sv_write_enable;
  logic [9:0]                   sv_write_address;
  logic [8*SURVIVOR_MACROS-1:0] sv_write_data;
  logic                         sv_read_enable;
  logic [9:0]                   sv_read_address;
  logic [8*SURVIVOR_MACROS-1:0] sv_read_data;

  kvtr_survivor #(
    .NUM_PHASES(P),
    .MACROS    (SURVIVOR_MACROS)
  ) u_survivor (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .in_valid        (e6_valid),
    .in_first        (e6_first),
    .in_decisions    (e6_decisions),
    .read_enable     (trace_read_enable),
    .read_address    (trace_read_address),
    .read_valid      (trace_decisions_valid),
    .read_decisions  (trace_decisions),
    .sv_write_enable (sv_write_enable),
    .sv_write_address(sv_write_address),
    .sv_write_data   (sv_write_data),
    .sv_read_enable  (sv_read_enable),
    .sv_read_address (sv_read_address),
    .sv_read_data    (sv_read_data)
  );

  kvtr_sram_1024x8 u_sv0 (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .write_enable (sv_write_enable),
    .write_address(sv_write_address),
    .write_data   (sv_write_data[7:0]),
    .read_enable  (sv_read_enable),
    .read_address (sv_read_address),
    .read_data    (sv_read_data[7:0])
  );

  kvtr_sram_1024x8 u_sv1 (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .write_enable (sv_write_enable),
    .write_address(sv_write_address),
    .write_data   (sv_write_data[15:8]),
    .read_enable  (sv_read_enable),
    .read_address (sv_read_address),
    .read_data    (sv_read_data[15:8])
  );

  kvtr_sram_1024x8 u_sv2 (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .write_enable (sv_write_enable),
    .write_address(sv_write_address),
    .write_data   (sv_write_data[23:16]),
    .read_enable  (sv_read_enable),
    .read_address (sv_read_address),
    .read_data    (sv_read_data[23:16])
  );

  kvtr_sram_1024x8 u_sv3 (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .write_enable (sv_write_enable),
    .write_address(sv_write_address),
    .write_data   (sv_write_data[31:24]),
    .read_enable  (sv_read_enable),
    .read_address (sv_read_address),
    .read_data    (sv_read_data[31:24])
  );

  kvtr_sram_1024x8 u_sv4 (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .write_enable (sv_write_enable),
    .write_address(sv_write_address),
    .write_data   (sv_write_data[39:32]),
    .read_enable  (sv_read_enable),
    .read_address (sv_read_address),
    .read_data    (sv_read_data[39:32])
  );

  // Sixth macro only when 6P decision bits need it
  if (SURVIVOR_MACROS > 5) begin : g_sv5
    kvtr_sram_1024x8 u_sv5 (
      .clk          (clk_core),
      .scan_en      (scan_en),
      .write_enable (sv_write_enable),
      .write_address(sv_write_address),
      .write_data   (sv_write_data[47:40]),
      .read_enable  (sv_read_enable),
      .read_address (sv_read_address),
      .read_data    (sv_read_data[47:40])
    );
  end

  // Traceback and reorder memory
  logic        slot_free;
  logic        slot_filled;
  logic        trace_start;
  logic        trace_released;
  logic        trace_written;
  logic        ro_write_enable;
  logic [7:0]  ro_write_address;
  logic [31:0] ro_write_data;
  logic        ro_read_enable;
  logic [7:0]  ro_read_address;
  logic [31:0] ro_read_data;

  kvtr_traceback #(
    .NUM_PHASES(P)
  ) u_traceback (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .best_valid      (e8_valid),
    .best_last       (e8_last),
    .best_state      (e8_best),
    .slot_free       (slot_free),
    .trace_start     (trace_start),
    .trace_released  (trace_released),
    .trace_written   (trace_written),
    .read_enable     (trace_read_enable),
    .read_address    (trace_read_address),
    .decisions_valid (trace_decisions_valid),
    .decisions       (trace_decisions),
    .ro_write_enable (ro_write_enable),
    .ro_write_address(ro_write_address),
    .ro_write_data   (ro_write_data)
  );

  kvtr_sram_256x32 u_ro (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .write_enable (ro_write_enable),
    .write_address(ro_write_address),
    .write_data   (ro_write_data),
    .read_enable  (ro_read_enable),
    .read_address (ro_read_address),
    .read_data    (ro_read_data)
  );

  // Decision stream
  logic out_started;
  logic out_released;
  logic out_busy;

  kvtr_out_stream u_out_stream (
    .clk             (clk),
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .handshake_next  (core_handshake_next),
    .scan_en         (scan_en),
    .slot_filled     (slot_filled),
    .out_started     (out_started),
    .out_released    (out_released),
    .out_busy        (out_busy),
    .emitted_event   (emitted_event),
    .ro_read_enable  (ro_read_enable),
    .ro_read_address (ro_read_address),
    .ro_read_data    (ro_read_data),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .dec_data        (dec_data),
    .dec_first       (dec_first),
    .dec_last        (dec_last)
  );

  // Sector control
  kvtr_ctrl #(
    .NUM_PHASES(P)
  ) u_ctrl (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .gen_free      (gen_free),
    .gen_restart   (gen_restart),
    .gen_advance   (gen_advance),
    .gen_steer     (gen_steer),
    .half_full     (half_full),
    .sector_open   (sector_open),
    .write_pending (write_pending),
    .pass_start    (pass_start),
    .pass_half     (pass_half),
    .shift_up      (shift_up),
    .shift_down    (shift_down),
    .shift_rotate  (shift_rotate),
    .best_valid    (e8_valid),
    .best_position (e8_position),
    .trace_start   (trace_start),
    .trace_released(trace_released),
    .trace_written (trace_written),
    .out_started   (out_started),
    .out_released  (out_released),
    .out_busy      (out_busy),
    .core_events   (short_event | emitted_event),
    .slot_free     (slot_free),
    .slot_filled   (slot_filled),
    .busy          (busy),
    .root_enable   (root_enable)
  );

endmodule
