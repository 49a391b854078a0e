// Window order for the best-state search.
// The path metrics of each symbol are presented to kvtr_best_state rotated so
// that index 2n + b holds the state of window position n from the centre slot,
// so its ties to the lowest index fall in window order. The winner comes back
// as a window position, which the shift tracker uses as it is and the
// traceback gets turned back into a state.
module kvtr_window_order #(
  parameter int NUM_PHASES = 8
) (
  input  logic                            clk_core,

  input  logic [2:0]                      in_rotate,
  input  logic [22*NUM_PHASES-1:0]        in_path_metrics,
  output logic [22*NUM_PHASES-1:0]        ordered_path_metrics,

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

  logic [2:0] offset_e6;
  logic [2:0] offset_e8;

  assign offset_e6 = add_mod(rotate_line[4], 3'(HALF));
  assign offset_e8 = add_mod(rotate_line[6], 3'(HALF));

  // Metrics in window order
  always_comb begin
    for (int n = 0; n < P; n++) begin
      ordered_path_metrics[22*n +: 22] = '0;
      for (int a = 0; a < P; a++) begin
        if (offset_e6 == 3'(a)) begin
          ordered_path_metrics[22*n +: 22] = in_path_metrics[22*((n + a) % P) +: 22];
        end
      end
    end
  end

  // Winner back to a state
  assign best_state = W'({add_mod(3'(ordered_best >> 1), offset_e8), ordered_best[0]});

endmodule
