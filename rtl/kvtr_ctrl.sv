// Sector sequencing, window-shift tracking and idle gating.
// A forward pass starts when its sample half holds a complete sector and its
// survivor half has been read out by traceback. The window shift of each new
// symbol follows the best state of twelve symbols before, and the root clock
// gate stays open while any sector is held anywhere in the engine.
module kvtr_ctrl #(
  parameter int NUM_PHASES = 8
) (
  input  logic                          clk_core,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          gen_free,
  input  logic                          gen_restart,
  input  logic                          gen_advance,
  input  logic                          gen_steer,
  input  logic [1:0]                    half_full,
  input  logic                          sector_open,
  input  logic                          write_pending,
  output logic                          pass_start,
  output logic                          pass_half,
  output logic                          shift_up,
  output logic                          shift_down,
  output logic [2:0]                    shift_rotate,

  input  logic                          best_valid,
  input  logic [$clog2(2*NUM_PHASES)-1:0] best_position,

  input  logic                          trace_start,
  input  logic                          trace_released,
  input  logic                          trace_written,
  input  logic                          out_started,
  input  logic                          out_released,
  input  logic                          out_busy,
  input  logic                          core_events,
  output logic                          slot_free,
  output logic                          slot_filled,

  output logic                          busy,
  output logic                          root_enable
);

  localparam int P = NUM_PHASES;
  localparam int DEPTH = 11;
  localparam logic signed [6:0] UP_LIMIT = 7'(P / 2 + 1);
  localparam logic signed [6:0] DOWN_LIMIT = 7'(P / 2 - 2);

  // Survivor halves
  logic [1:0] survivor_busy;
  logic       release_half;

  assign pass_start = gen_free & half_full[pass_half] & ~survivor_busy[pass_half];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pass_half <= 1'b0;
      release_half <= 1'b0;
      survivor_busy <= '0;
    end else begin
      if (pass_start) begin
        pass_half <= ~pass_half;
        survivor_busy[pass_half] <= 1'b1;
      end
      if (trace_released) begin
        release_half <= ~release_half;
        survivor_busy[release_half] <= 1'b0;
      end
    end
  end

  // Reorder slots
  logic [2:0] slots_used;
  logic [2:0] slots_filled;

  assign slot_free = slots_used != 3'd4;
  assign slot_filled = slots_filled != 3'd0;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      slots_used <= '0;
      slots_filled <= '0;
    end else begin
      slots_used <= slots_used + {2'd0, trace_start} - {2'd0, out_released};
      slots_filled <= slots_filled + {2'd0, trace_written} - {2'd0, out_started};
    end
  end

  // Window shift history
  // Each entry keeps s modulo 32, enough for the difference to the current
  // shift, and the shift modulo P travels with the symbol as the rotation.
  localparam logic [4:0] SHIFT_START = 5'(32 - P / 2);
  localparam logic [2:0] ROTATE_START = 3'(P - P / 2);

  logic [4:0]        shift_wide;
  logic [4:0]        history [DEPTH];
  logic [2:0]        best_delayed [2];
  logic              history_clk;
  logic              best_clk;
  logic [3:0]        slot;
  logic [4:0]        shift_difference;
  logic signed [6:0] position;

  kvtr_clock_gate u_best_gate (
    .clk        (clk_core),
    .enable     (best_valid | gen_advance),
    .test_enable(scan_en),
    .gated_clk  (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_delayed[0] <= 3'(best_position >> 1);
    best_delayed[1] <= best_delayed[0];
  end

  // The best state comes as its window position n, counted from the centre
  // slot, so its slot in the window of symbol k - D is (n + floor(P/2)) mod P.
  always_comb begin
    slot = {1'b0, best_delayed[1]} + 4'(P / 2);
    if (slot >= 4'(P)) begin
      slot = slot - 4'(P);
    end
    shift_difference = history[DEPTH-1] - shift_wide;
    position = $signed({3'd0, slot}) + $signed({{2{shift_difference[4]}}, shift_difference});
    shift_up = gen_advance & gen_steer & (position >= UP_LIMIT);
    shift_down = gen_advance & gen_steer & (position <= DOWN_LIMIT);
  end

  kvtr_clock_gate u_history_gate (
    .clk        (clk_core),
    .enable     (gen_restart | gen_advance),
    .test_enable(scan_en),
    .gated_clk  (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history[0] <= shift_wide;
    for (int i = 1; i < DEPTH; i++) begin
      history[i] <= history[i-1];
    end
    if (gen_restart) begin
      shift_wide <= SHIFT_START;
      shift_rotate <= ROTATE_START;
    end else if (shift_up) begin
      shift_wide <= shift_wide + 5'd1;
      shift_rotate <= (shift_rotate == 3'(P - 1)) ? 3'd0 : shift_rotate + 3'd1;
    end else if (shift_down) begin
      shift_wide <= shift_wide - 5'd1;
      shift_rotate <= (shift_rotate == 3'd0) ? 3'(P - 1) : shift_rotate - 3'd1;
    end
  end

  // Busy and idle gating
  assign busy = sector_open | (|half_full) | (|survivor_busy) | (slots_used != 3'd0) | out_busy;
  // Event pulses on the gated clock need one more edge to clear
  assign root_enable = busy | write_pending | core_events;

endmodule
