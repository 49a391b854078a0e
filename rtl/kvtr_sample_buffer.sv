// Sample buffer: input stream, two sector halves and the forward-pass reads.
// The input front applies the sector rules and writes each kept beat into the
// macro of its half, with the settings taken at the sector's first beat. A
// forward pass walks the reference position of one half, one symbol a cycle,
// after a prime read of its first word, and the window register at E1 aligns
// five samples out of the read word and the word held from the symbol before.
module kvtr_sample_buffer #(
  parameter int NUM_PHASES = 8
) (
  input  logic        clk,
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        handshake_next,
  input  logic        scan_en,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [31:0] smp_data,
  input  logic        smp_first,
  input  logic        smp_last,

  input  logic [15:0] active_ratio,
  input  logic [4:0]  active_start,
  input  logic [23:0] active_levels,
  input  logic [3:0]  active_shift,

  output logic [1:0]  sb_write_enable,
  output logic [7:0]  sb_write_address,
  output logic [31:0] sb_write_data,
  output logic [1:0]  sb_read_enable,
  output logic [7:0]  sb_read_address,
  input  logic [31:0] sb0_read_data,
  input  logic [31:0] sb1_read_data,

  input  logic        pass_start,
  input  logic        pass_half,
  input  logic        shift_up,
  input  logic        shift_down,
  input  logic [2:0]  shift_rotate,
  output logic        gen_free,
  output logic        gen_restart,
  output logic        gen_advance,
  output logic        gen_steer,
  output logic [1:0]  half_full,
  output logic        sector_open,
  output logic        write_pending,

  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [39:0] out_window,
  output logic [2:0]  out_frac,
  output logic [2:0]  out_rotate,
  output logic [23:0] out_levels,
  output logic [3:0]  out_shift,

  output logic        stray_event,
  output logic        marker_event,
  output logic        long_event,
  output logic        short_event,
  output logic        accepted_event
);

  localparam int P = NUM_PHASES;

  // Input front
  logic       input_half;
  logic [8:0] beat_count;
  logic [8:0] half_beats [2];
  logic       accept;
  logic       in_sector;
  logic [8:0] beat_index;
  logic       keep;
  logic       complete;
  logic [1:0] half_full_next;
  logic       input_half_next;
  logic       end_pass;
  logic       g_half;
  logic       front_clk;
  logic       length_clk;
  logic       ready_q;

  assign smp_ready = ready_q;
  assign accept = smp_valid & smp_ready;
  assign in_sector = accept & (smp_first | sector_open);
  assign beat_index = smp_first ? 9'd0 : beat_count;
  assign keep = in_sector & ~beat_index[8];
  assign complete = in_sector & smp_last;

  always_comb begin
    half_full_next = half_full;
    if (end_pass) begin
      half_full_next[g_half] = 1'b0;
    end
    if (complete) begin
      half_full_next[input_half] = 1'b1;
    end
    input_half_next = complete ? ~input_half : input_half;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_half <= 1'b0;
      half_full <= '0;
      sector_open <= 1'b0;
      beat_count <= '0;
      write_pending <= 1'b0;
      stray_event <= 1'b0;
      marker_event <= 1'b0;
      long_event <= 1'b0;
      accepted_event <= 1'b0;
    end else begin
      input_half <= input_half_next;
      half_full <= half_full_next;
      if (in_sector) begin
        sector_open <= ~smp_last;
        beat_count <= beat_index[8] ? 9'd256 : beat_index + 9'd1;
      end
      write_pending <= keep;
      stray_event <= accept & ~smp_first & ~sector_open;
      marker_event <= accept & smp_first & sector_open;
      long_event <= complete & beat_index[8];
      accepted_event <= complete;
    end
  end

  // Ready flip-flop
  // It is not cleared with the logic, since on release both leave reset on
  // the same edge. The handshake's next value holds it low through reset.
  always_ff @(posedge clk) begin
    ready_q <= handshake_next & ~half_full_next[input_half_next];
  end

  // Kept beat, written to its macro on the next edge
  kvtr_clock_gate u_front_gate (
    .clk        (clk),
    .enable     (keep),
    .test_enable(scan_en),
    .gated_clk  (front_clk)
  );

  logic write_half;

  always_ff @(posedge front_clk) begin
    sb_write_data <= smp_data;
    sb_write_address <= beat_index[7:0];
    write_half <= input_half;
  end

  assign sb_write_enable[0] = write_pending & ~write_half;
  assign sb_write_enable[1] = write_pending & write_half;

  // Sector lengths
  kvtr_clock_gate u_length_gate (
    .clk        (clk),
    .enable     (complete),
    .test_enable(scan_en),
    .gated_clk  (length_clk)
  );

  always_ff @(posedge length_clk) begin
    half_beats[input_half] <= beat_index[8] ? 9'd256 : beat_index + 9'd1;
  end

  // Settings of each half, taken at the first beat
  logic [1:0]  settings_clk;
  logic [15:0] ratio0;
  logic [15:0] ratio1;
  logic [4:0]  start0;
  logic [4:0]  start1;
  logic [23:0] levels0;
  logic [23:0] levels1;
  logic [3:0]  shift0;
  logic [3:0]  shift1;

  kvtr_clock_gate u_settings0_gate (
    .clk        (clk),
    .enable     (accept & smp_first & ~input_half),
    .test_enable(scan_en),
    .gated_clk  (settings_clk[0])
  );

  kvtr_clock_gate u_settings1_gate (
    .clk        (clk),
    .enable     (accept & smp_first & input_half),
    .test_enable(scan_en),
    .gated_clk  (settings_clk[1])
  );

  always_ff @(posedge settings_clk[0]) begin
    ratio0 <= active_ratio;
    start0 <= active_start;
    levels0 <= active_levels;
    shift0 <= active_shift;
  end

  always_ff @(posedge settings_clk[1]) begin
    ratio1 <= active_ratio;
    start1 <= active_start;
    levels1 <= active_levels;
    shift1 <= active_shift;
  end

  // Position generator (G)
  logic        g_prime;
  logic        g_valid;
  logic        g_first;
  logic        g_last;
  logic [8:0]  g_index;
  logic [11:0] g_base;
  logic [2:0]  g_phase;
  logic [11:0] g_fraction;
  logic        g_active;
  logic        g_step;
  logic        generator_clk;
  logic [5:0]  start_position;
  logic [11:0] start_base;
  logic [2:0]  start_phase;
  logic [16:0] fraction_sum;
  logic [5:0]  phase_sum;
  logic [5:0]  phase_biased;
  logic [11:0] next_base;
  logic [2:0]  next_phase;

  assign g_active = g_prime | g_valid;
  assign g_step = g_valid & ~g_last;
  assign end_pass = g_valid & g_last;
  assign gen_free = ~g_active | end_pass;
  assign gen_restart = g_prime;
  assign gen_advance = g_step;
  assign gen_steer = g_index >= 9'd11;

  // Window of symbol 0: START = P + floor(P/2) + EXTRA less the starting
  // shift of floor(P/2), in 1/P sample
  always_comb begin
    start_position = 6'(P) + {1'b0, (pass_half ? start1 : start0)};
    start_base = 12'(start_position / 6'(P));
    start_phase = 3'(start_position % 6'(P));
  end

  // Next position: fraction carry plus the window step, biased by P so that
  // a step of -1 from phase 0 stays positive
  always_comb begin
    fraction_sum = {5'd0, g_fraction} + {1'b0, (g_half ? ratio1 : ratio0)};
    phase_sum = {3'd0, g_phase} + {1'b0, fraction_sum[16:12]} + 6'(P);
    if (shift_up) begin
      phase_biased = phase_sum + 6'd1;
    end else if (shift_down) begin
      phase_biased = phase_sum - 6'd1;
    end else begin
      phase_biased = phase_sum;
    end
    next_base = g_base + 12'(phase_biased / 6'(P)) - 12'd1;
    next_phase = 3'(phase_biased % 6'(P));
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      g_prime <= 1'b0;
      g_valid <= 1'b0;
      g_first <= 1'b0;
      g_last <= 1'b0;
    end else if (pass_start) begin
      g_prime <= 1'b1;
      g_valid <= 1'b0;
      g_first <= 1'b0;
      g_last <= 1'b0;
    end else if (g_prime) begin
      g_prime <= 1'b0;
      g_valid <= 1'b1;
      g_first <= 1'b1;
      g_last <= 1'b0;
    end else if (g_step) begin
      g_first <= 1'b0;
      g_last <= g_index == 9'd510;
    end else begin
      g_valid <= 1'b0;
      g_first <= 1'b0;
      g_last <= 1'b0;
    end
  end

  kvtr_clock_gate u_generator_gate (
    .clk        (clk_core),
    .enable     (pass_start | g_step),
    .test_enable(scan_en),
    .gated_clk  (generator_clk)
  );

  always_ff @(posedge generator_clk) begin
    if (pass_start) begin
      g_half <= pass_half;
      g_index <= '0;
      g_base <= start_base;
      g_phase <= start_phase;
      g_fraction <= '0;
    end else begin
      g_index <= g_index + 9'd1;
      g_base <= next_base;
      g_phase <= next_phase;
      g_fraction <= fraction_sum[11:0];
    end
  end

  // Read address (E0): the word above the window, or the window's low word
  // for the prime read
  logic [11:0] low_sample;
  logic [9:0]  low_word;
  logic [12:0] sample_limit;
  logic [12:0] read_top;
  logic [10:0] half_samples;

  assign low_sample = g_base - 12'd1;
  assign low_word = low_sample[11:2];
  assign sb_read_enable[0] = g_active & ~g_half;
  assign sb_read_enable[1] = g_active & g_half;
  assign sb_read_address = low_word[7:0] + {7'd0, ~g_prime};
  assign half_samples = {half_beats[g_half], 2'b00};
  assign sample_limit = {2'b00, half_samples} - {1'b0, low_sample};
  assign read_top = {1'b0, g_base} + 13'd2 + {12'd0, g_phase != 3'd0};

  // E0 side registers
  logic       e0_valid;
  logic       e0_prime;
  logic       e0_first;
  logic       e0_last;
  logic       e0_half;
  logic [1:0] e0_offset;
  logic       e0_advance;
  logic [4:0] e0_mask;
  logic [2:0] e0_phase;
  logic [2:0] e0_rotate;
  logic [9:0] e0_word;
  logic       e0_clk;
  logic       pass_short;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      e0_valid <= 1'b0;
      e0_prime <= 1'b0;
      e0_first <= 1'b0;
      e0_last <= 1'b0;
      pass_short <= 1'b0;
      short_event <= 1'b0;
    end else begin
      e0_valid <= g_valid;
      e0_prime <= g_prime;
      e0_first <= g_first;
      e0_last <= g_last;
      if (g_prime) begin
        pass_short <= 1'b0;
      end else if (g_valid && read_top >= {2'b00, half_samples}) begin
        pass_short <= 1'b1;
      end
      short_event <= end_pass & (pass_short | (read_top >= {2'b00, half_samples}));
    end
  end

  kvtr_clock_gate u_e0_gate (
    .clk        (clk_core),
    .enable     (g_active),
    .test_enable(scan_en),
    .gated_clk  (e0_clk)
  );

  always_ff @(posedge e0_clk) begin
    e0_half <= g_half;
    e0_offset <= low_sample[1:0];
    e0_advance <= g_first | (low_word != e0_word);
    e0_word <= low_word;
    e0_phase <= g_phase;
    e0_rotate <= shift_rotate;
    for (int i = 0; i < 5; i++) begin
      e0_mask[i] <= $signed(sample_limit) > 13'(i);
    end
  end

  // Window register (E1)
  logic [31:0] read_word;
  logic [31:0] held_low;
  logic [31:0] held_high;
  logic [31:0] low_word_data;
  logic [63:0] pair;
  logic [39:0] window_next;
  logic        e1_half;
  logic        e1_clk;

  assign read_word = e0_half ? sb1_read_data : sb0_read_data;
  assign low_word_data = e0_advance ? held_high : held_low;
  assign pair = {read_word, low_word_data};

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      window_next[8*i +: 8] = pair[8*(i + int'(e0_offset)) +: 8] & {8{e0_mask[i]}};
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= e0_valid;
      out_first <= e0_first;
      out_last <= e0_last;
    end
  end

  kvtr_clock_gate u_window_gate (
    .clk        (clk_core),
    .enable     (e0_valid | e0_prime),
    .test_enable(scan_en),
    .gated_clk  (e1_clk)
  );

  always_ff @(posedge e1_clk) begin
    held_low <= low_word_data;
    held_high <= read_word;
    out_window <= window_next;
    out_frac <= e0_phase;
    out_rotate <= e0_rotate;
    e1_half <= e0_half;
  end

  assign out_levels = e1_half ? levels1 : levels0;
  assign out_shift = e1_half ? shift1 : shift0;

endmodule
