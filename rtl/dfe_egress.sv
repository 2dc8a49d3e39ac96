// FFT port output flops with a five-entry skid buffer behind them.
module dfe_egress (
  input  logic        clock,
  input  logic        reset,
  input  logic        in_valid,
  input  logic        in_symbol,
  input  logic [31:0] in_data,
  input  logic        fft_ready,
  output logic        fft_valid,
  output logic        fft_symbol,
  output logic [31:0] fft_data,
  output logic        taken          // registered: a sample left on the port last cycle
);

  localparam int DEPTH = 5;

  logic [32:0] buffer [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  count;
  logic        available;
  logic [32:0] next_entry;
  logic [32:0] stalled_entry;
  logic        stalled_valid;
  logic [2:0]  read_pointer_next;
  logic [2:0]  read_pointer_loaded;
  logic [2:0]  read_pointer_stalled;
  logic [2:0]  count_held;
  logic [2:0]  count_loaded;
  logic [2:0]  count_stalled;

  // NEXT STATE FOR EITHER VALUE OF READY
  // The flops load when fft_ready is high or fft_valid is low. Both outcomes are prepared
  // from flops, so fft_ready only selects between them at the flop inputs.
  assign available = (count != 3'd0) | in_valid;

  always_comb begin
    if (count != 3'd0) begin
      next_entry = buffer[read_pointer];
    end else if (in_valid) begin
      next_entry = {in_symbol, in_data};
    end else begin
      next_entry = {1'b0, fft_data};
    end
  end

  assign stalled_entry = fft_valid ? {fft_symbol, fft_data} : next_entry;
  assign stalled_valid = fft_valid | available;

  assign count_held = count + {2'd0, in_valid};
  assign count_loaded = count_held - {2'd0, available};
  assign count_stalled = fft_valid ? count_held : count_loaded;
  assign read_pointer_next = (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
  assign read_pointer_loaded = available ? read_pointer_next : read_pointer;
  assign read_pointer_stalled = fft_valid ? read_pointer : read_pointer_loaded;

  // OUTPUT FLOPS
  always_ff @(posedge clock) begin
    if (reset) begin
      fft_valid <= 1'b0;
      fft_symbol <= 1'b0;
    end else if (fft_ready) begin
      fft_valid <= available;
      fft_symbol <= next_entry[32];
    end else begin
      fft_valid <= stalled_valid;
      fft_symbol <= stalled_entry[32];
    end
  end

  always_ff @(posedge clock) begin
    if (fft_ready) begin
      fft_data <= next_entry[31:0];
    end else begin
      fft_data <= stalled_entry[31:0];
    end
  end

  // SKID BUFFER
  // Every arriving sample is written. One that goes straight to the output flops is
  // popped in the same cycle, so the count only holds samples that wait. The aligner's
  // credits keep the samples on their way within the output flops and these entries.
  always_ff @(posedge clock) begin
    if (in_valid) begin
      buffer[write_pointer] <= {in_symbol, in_data};
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      taken <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (fft_ready) begin
        read_pointer <= read_pointer_loaded;
        count <= count_loaded;
      end else begin
        read_pointer <= read_pointer_stalled;
        count <= count_stalled;
      end
      taken <= fft_valid & fft_ready;
    end
  end

endmodule
