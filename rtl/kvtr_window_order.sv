// Window order for the best-state search.
// The best-state tree sees window position n of each symbol at index 2n + b,
// counted from the centre slot, so that its ties to the lowest index fall in
// window order. Both states of a phase share one window position, so their
// compare is made on the metrics as they leave the ACS array, and only the
// winner of each pair is rotated into window order, by a select that is
// decoded a cycle ahead. The winner comes back as a window position, which
// the shift tracker uses as it is and the traceback gets turned back into a
// state.
module kvtr_window_order #(
  parameter int NUM_PHASES = 8
) (
  input  logic                            clk_core,

  input  logic [2:0]                      in_rotate,
  input  logic [22*NUM_PHASES-1:0]        in_path_metrics,
  output logic [12*NUM_PHASES-1:0]        ordered_winners,

  input  logic [$clog2(2*NUM_PHASES)-1:0] ordered_best,
  output logic [$clog2(2*NUM_PHASES)-1:0] best_state
);

  localparam int P = NUM_PHASES;
  localparam int W = $clog2(2 * P);
  localparam int HALF = P / 2;

  // Shift of each symbol from E1 to E8
  // Stage 5 is E6 and stage 7 is E8. The pipeline never stalls, so a plain
  // delay line keeps the shift beside its symbol.
  logic [2:0] rotate_line [7];

  always_ff @(posedge clk_core) begin
    rotate_line[0] <= in_rotate;
    for (int i = 1; i < 7; i++) begin
      rotate_line[i] <= rotate_line[i-1];
    end
  end

  // Label at window position n is (n + floor(P/2) + s) mod P
  function automatic logic [2:0] add_mod(input logic [2:0] a, input logic [2:0] b);
    logic [3:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 4'(P)) ? 3'(sum - 4'(P)) : sum[2:0];
  endfunction

  // Rotation select at E6, one-hot, decoded from stage 4 a cycle early
  logic [P-1:0] select_e6;
  logic [2:0]   offset_e8;

  always_ff @(posedge clk_core) begin
    for (int a = 0; a < P; a++) begin
      select_e6[a] <= (add_mod(rotate_line[3], 3'(HALF)) == 3'(a));
    end
  end

  assign offset_e8 = add_mod(rotate_line[6], 3'(HALF));

  // Modulo compare, bit 10 of x - y
  function automatic logic less_than(input logic [10:0] x, input logic [10:0] y);
    logic [10:0] difference;
    difference = x - y;
    return difference[10];
  endfunction

  // Pair winners by phase, state 2p + 1 only when strictly less
  logic [11:0] pair_winner [P];

  always_comb begin
    for (int p = 0; p < P; p++) begin
      if (less_than(in_path_metrics[22*p+11 +: 11], in_path_metrics[22*p +: 11])) begin
        pair_winner[p] = {1'b1, in_path_metrics[22*p+11 +: 11]};
      end else begin
        pair_winner[p] = {1'b0, in_path_metrics[22*p +: 11]};
      end
    end
  end

  // Winners in window order
  always_comb begin
    for (int n = 0; n < P; n++) begin
      ordered_winners[12*n +: 12] = '0;
      for (int a = 0; a < P; a++) begin
        ordered_winners[12*n +: 12] = ordered_winners[12*n +: 12] |
                                      ({12{select_e6[a]}} & pair_winner[(n + a) % P]);
      end
    end
  end

  // Winner back to a state
  assign best_state = W'({add_mod(3'(ordered_best >> 1), offset_e8), ordered_best[0]});

endmodule
