// Traceback from the best end state of each survivor half.
// One survivor word is read a cycle from symbol 511 down, and each captured
// word gives the bit and phase of the current state and its predecessor. The
// symbols are packed eight to a word and written to the reorder slot from
// word 63 down.
module kvtr_traceback #(
  parameter int NUM_PHASES = 8
) (
  input  logic                            clk_core,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            best_valid,
  input  logic                            best_last,
  input  logic [$clog2(2*NUM_PHASES)-1:0] best_state,

  input  logic                            slot_free,
  output logic                            trace_start,
  output logic                            trace_released,
  output logic                            trace_written,

  output logic                            read_enable,
  output logic [9:0]                      read_address,
  input  logic                            decisions_valid,
  input  logic [6*NUM_PHASES-1:0]         decisions,

  output logic                            ro_write_enable,
  output logic [7:0]                      ro_write_address,
  output logic [31:0]                     ro_write_data
);

  localparam int P = NUM_PHASES;
  localparam int W = $clog2(2 * P);

  // End state of each half
  logic [W-1:0] end_state [2];
  logic [1:0]   end_valid;
  logic         end_half;
  logic         end_clk;
  logic         end_capture;

  assign end_capture = best_valid & best_last;

  kvtr_clock_gate u_end_gate (
    .clk        (clk_core),
    .enable     (end_capture),
    .test_enable(scan_en),
    .gated_clk  (end_clk)
  );

  always_ff @(posedge end_clk) begin
    end_state[end_half] <= best_state;
  end

  // Read sequence
  logic       reading;
  logic       emitting;
  logic       trace_half;
  logic [8:0] read_index;
  logic [1:0] slot;

  assign trace_start = ~reading & ~emitting & end_valid[trace_half] & slot_free;
  assign trace_released = reading & (read_index == 9'd0);
  assign read_enable = reading;
  assign read_address = {trace_half, read_index};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      end_valid <= '0;
      end_half <= 1'b0;
      reading <= 1'b0;
      emitting <= 1'b0;
      trace_half <= 1'b0;
      read_index <= '0;
      slot <= '0;
    end else begin
      if (end_capture) begin
        end_valid[end_half] <= 1'b1;
        end_half <= ~end_half;
      end
      if (trace_start) begin
        end_valid[trace_half] <= 1'b0;
        reading <= 1'b1;
        emitting <= 1'b1;
        read_index <= 9'd511;
      end else if (reading) begin
        read_index <= read_index - 9'd1;
        if (read_index == 9'd0) begin
          reading <= 1'b0;
          trace_half <= ~trace_half;
        end
      end
      if (trace_written) begin
        emitting <= 1'b0;
        slot <= slot + 2'd1;
      end
    end
  end

  // State walk
  logic [W-1:0] state;
  logic [W-1:0] previous_state;
  logic [2:0]   decision;
  logic [2:0]   label;
  logic [4:0]   label_sum;
  logic [2:0]   previous_label;
  logic [8:0]   emitted;
  logic [31:0]  assembly;
  logic         walk_clk;

  assign label = 3'(state >> 1);
  assign decision = decisions[3*state +: 3];

  always_comb begin
    label_sum = {2'd0, label} + {3'd0, decision[2:1]} + 5'(P - 1);
    if (label_sum >= 5'(2 * P)) begin
      previous_label = 3'(label_sum - 5'(2 * P));
    end else if (label_sum >= 5'(P)) begin
      previous_label = 3'(label_sum - 5'(P));
    end else begin
      previous_label = 3'(label_sum);
    end
    previous_state = W'({previous_label, decision[0]});
  end

  kvtr_clock_gate u_walk_gate (
    .clk        (clk_core),
    .enable     (trace_start | decisions_valid),
    .test_enable(scan_en),
    .gated_clk  (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (trace_start) begin
      state <= end_state[trace_half];
      emitted <= '0;
    end else begin
      state <= previous_state;
      emitted <= emitted + 9'd1;
      assembly <= {assembly[27:0], label, state[0]};
    end
  end

  // Reorder writes, one word per eight symbols
  logic word_done;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      word_done <= 1'b0;
    end else begin
      word_done <= decisions_valid & (emitted[2:0] == 3'd7);
    end
  end

  logic address_clk;

  kvtr_clock_gate u_address_gate (
    .clk        (clk_core),
    .enable     (decisions_valid & (emitted[2:0] == 3'd7)),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    ro_write_address <= {slot, ~emitted[8:3]};
  end

  assign ro_write_enable = word_done;
  assign ro_write_data = assembly;
  assign trace_written = word_done & (ro_write_address[5:0] == 6'd0);

endmodule
