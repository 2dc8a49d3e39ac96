// Symbol and slot counter of one stream of output samples.
module dfe_framer (
  input  logic        clock,
  input  logic        reset,
  input  logic        advance,
  input  logic [3:0]  fft_log2,
  input  logic [10:0] cp,
  input  logic [10:0] cp_first,
  output logic        at_slot_end,   // the next advance is the last sample of the slot
  output logic [7:0]  slot
);

  logic [12:0] sample_count;
  logic [3:0]  symbol;
  logic [12:0] length_mask;
  logic [12:0] last_first;
  logic [12:0] last_other;
  logic        at_symbol_end;
  logic        last_symbol;

  // SYMBOL LENGTHS
  // The lengths are registered, so a change of fields is seen one cycle later. Samples
  // arrive at most every second cycle, which covers that cycle.
  assign length_mask = (13'd1 << fft_log2) - 13'd1;

  always_ff @(posedge clock) begin
    last_first <= {2'b00, cp_first} + length_mask;
    last_other <= {2'b00, cp} + length_mask;
  end

  // COUNTERS
  assign at_symbol_end = (sample_count == ((symbol == 4'd0) ? last_first : last_other));
  assign last_symbol = (symbol == 4'd13);
  assign at_slot_end = at_symbol_end & last_symbol;

  always_ff @(posedge clock) begin
    if (reset) begin
      sample_count <= '0;
      symbol <= '0;
      slot <= '0;
    end else if (advance) begin
      if (at_symbol_end) begin
        sample_count <= '0;
        if (last_symbol) begin
          symbol <= '0;
          slot <= slot + 8'd1;
        end else begin
          symbol <= symbol + 4'd1;
        end
      end else begin
        sample_count <= sample_count + 13'd1;
      end
    end
  end

endmodule
