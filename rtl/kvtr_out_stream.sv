// Decision stream from the reorder memory.
// A filled slot is read forward, one word a cycle while the three-entry skid
// buffer has room for everything in flight, so the macro's read latency never
// depends on dec_ready. The head entry drives the decision port.
module kvtr_out_stream (
  input  logic        clk,
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        handshake_next,
  input  logic        scan_en,

  input  logic        slot_filled,
  output logic        out_started,
  output logic        out_released,
  output logic        out_busy,
  output logic        emitted_event,

  output logic        ro_read_enable,
  output logic [7:0]  ro_read_address,
  input  logic [31:0] ro_read_data,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [31:0] dec_data,
  output logic        dec_first,
  output logic        dec_last
);

  // Slot reads
  logic       reading;
  logic [1:0] slot;
  logic [5:0] word;
  logic       in_flight;
  logic       flight_first;
  logic       flight_last;
  logic [1:0] count;
  logic       issue;

  assign out_started = ~reading & slot_filled;
  assign issue = reading & ({1'b0, count} + {2'd0, in_flight} <= 3'd2);
  assign out_released = issue & (word == 6'd63);
  assign ro_read_enable = issue;
  assign ro_read_address = {slot, word};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      slot <= '0;
      word <= '0;
      in_flight <= 1'b0;
      flight_first <= 1'b0;
      flight_last <= 1'b0;
    end else begin
      if (out_started) begin
        reading <= 1'b1;
        word <= '0;
      end else if (issue) begin
        word <= word + 6'd1;
        if (word == 6'd63) begin
          reading <= 1'b0;
          slot <= slot + 2'd1;
        end
      end
      in_flight <= issue;
      flight_first <= issue & (word == 6'd0);
      flight_last <= issue & (word == 6'd63);
    end
  end

  // Skid buffer, entry 0 at the port
  logic [33:0] entry [3];
  logic [33:0] arriving;
  logic        pop;
  logic [1:0]  count_after_pop;
  logic        buffer_clk;

  logic [1:0]  count_next;
  logic        valid_q;

  assign dec_valid = valid_q;
  assign pop = dec_valid & dec_ready;
  assign count_after_pop = count - {1'b0, pop};
  assign count_next = count_after_pop + {1'b0, in_flight};
  assign arriving = {flight_first, flight_last, ro_read_data};
  assign dec_first = entry[0][33];
  assign dec_last = entry[0][32];
  assign dec_data = entry[0][31:0];

  // Busy flag
  // The flag gates the root clock, whose enable is checked some 4 ns ahead of the registers,
  // so it is a register of its own that placement can put by the root gate, holding the value
  // that reading, in_flight and count take on the same edge.
  logic busy_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      emitted_event <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      count <= count_next;
      emitted_event <= pop & dec_last;
      busy_q <= out_started | (reading & ~out_released) | issue | (count_next != 2'd0);
    end
  end

  // Valid flip-flop
  // It takes the handshake's next value on the free core clock, like the sample
  // buffer's ready flip-flop, so it falls on the handshake's edge and stays low
  // through reset without a clear of its own. On the gated root clock, whose
  // enable is unknown until the logic reset, it was not clocked on that edge, and
  // with the logic reset as a clear the cell model turned it unknown at each clock
  // edge while the reset was still unknown. The root clock runs whenever the count
  // or its next value is not zero, and the buffer is empty whenever the logic
  // leaves reset, so the flop takes the same values as the stream.
  always_ff @(posedge clk) begin
    valid_q <= handshake_next & (count_next != 2'd0);
  end

  kvtr_clock_gate u_buffer_gate (
    .clk        (clk_core),
    .enable     (pop | in_flight),
    .test_enable(scan_en),
    .gated_clk  (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        entry[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (in_flight && count_after_pop == 2'(i)) begin
          entry[i] <= arriving;
        end else if (pop) begin
          entry[i] <= entry[i+1];
        end
      end
      if (in_flight && count_after_pop == 2'd2) begin
        entry[2] <= arriving;
      end
    end
  end

  assign out_busy = busy_q;

endmodule
