// Farrow phase accumulator, reloaded or advanced by one step in a single cycle.
module dfe_phase_accumulator (
  input  logic        clk,
  input  logic        rst,
  input  logic        load,
  input  logic [31:0] load_value,
  input  logic        advance,
  input  logic [31:0] step,
  output logic [31:0] phase
);

  // The phase is always loaded before the first advance, so it has no reset. Reset would also put a
  // gate into the one-cycle loop.
  logic [31:0] advanced;

  always_comb begin
    advanced = phase + step;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      phase <= load_value;
    end else if (advance) begin
      phase <= advanced;
    end
  end

endmodule
