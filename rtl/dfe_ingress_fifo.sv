// Two-clock ingress FIFO on the 64x64 register file with Gray-coded pointers.
module dfe_ingress_fifo (
  // WRITE SIDE (dfr_clk)
  input  logic        write_clock,
  input  logic        write_reset,
  input  logic        read_reset_seen,  // read side reset, synchronized to write_clock
  input  logic [15:0] offer_time,       // timestamp of the offer held in the input registers
  input  logic        offer_valid,
  input  logic [47:0] offer_data,
  output logic [7:0]  drop_gray,
  // READ SIDE (lane clock)
  input  logic        read_clock,
  input  logic        read_reset,
  input  logic        read_request,
  output logic        empty,
  output logic [63:0] read_word      // valid the cycle after an accepted read
);

  logic [6:0] write_gray;
  logic [6:0] read_gray;

  // WRITE SIDE RESET SEEN BY THE READ SIDE
  logic write_reset_seen;

  dfe_sync u_write_reset_sync (
    .clock   (read_clock),
    .clear_n (1'b1),
    .data_in (write_reset),
    .data_out(write_reset_seen)
  );

  // INPUT REGISTERS
  logic        offered;
  logic [47:0] offered_data;

  always_ff @(posedge write_clock) begin
    if (write_reset) begin
      offered <= 1'b0;
    end else begin
      offered <= offer_valid;
    end
  end

  always_ff @(posedge write_clock) begin
    offered_data <= offer_data;
  end

  // WRITE POINTER
  logic [6:0] write_binary;
  logic [6:0] write_binary_next;
  logic [6:0] read_gray_seen;
  logic       write_flush;
  logic       full;
  logic       write_enable;
  logic       dropped;

  dfe_sync #(
    .WIDTH(7)
  ) u_read_pointer_sync (
    .clock   (write_clock),
    .clear_n (1'b1),
    .data_in (read_gray),
    .data_out(read_gray_seen)
  );

  assign write_flush = write_reset | read_reset_seen;
  assign full = (write_gray == {~read_gray_seen[6:5], read_gray_seen[4:0]});
  assign write_enable = offered & !full & !read_reset_seen;
  assign dropped = offered & (full | read_reset_seen);
  assign write_binary_next = write_binary + 7'd1;

  always_ff @(posedge write_clock) begin
    if (write_flush) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // DROP COUNTER
  logic [7:0] drop_binary;
  logic [7:0] drop_binary_next;

  assign drop_binary_next = drop_binary + 8'd1;

  always_ff @(posedge write_clock) begin
    if (write_reset) begin
      drop_binary <= '0;
      drop_gray <= '0;
    end else if (dropped) begin
      drop_binary <= drop_binary_next;
      drop_gray <= drop_binary_next ^ (drop_binary_next >> 1);
    end
  end

  // READ POINTER
  logic [6:0] read_binary;
  logic [6:0] read_binary_next;
  logic [6:0] write_gray_seen;
  logic       read_flush;
  logic       read_enable;

  dfe_sync #(
    .WIDTH(7)
  ) u_write_pointer_sync (
    .clock   (read_clock),
    .clear_n (1'b1),
    .data_in (write_gray),
    .data_out(write_gray_seen)
  );

  assign read_flush = read_reset | write_reset_seen;
  assign empty = (read_gray == write_gray_seen) | read_flush;
  assign read_enable = read_request & !empty;
  assign read_binary_next = read_binary + 7'd1;

  always_ff @(posedge read_clock) begin
    if (read_flush) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // STORAGE
  dfe_regfile_64x64 u_storage (
    .write_clock  (write_clock),
    .write_enable (write_enable),
    .write_address(write_binary[5:0]),
    .write_data   ({offered_data, offer_time}),
    .read_clock   (read_clock),
    .read_enable  (read_enable),
    .read_address (read_binary[5:0]),
    .read_data    (read_word)
  );

endmodule
