// Proof that the window aligner reads entry 0 of its half table only after a switch has written it.
module aligner_half_frame (
  input  logic        clock,
  input  logic        reset,
  input  logic [27:0] first_frame,
  input  logic [27:0] switch_frame,
  input  logic        switch_now,
  input  logic        switch_armed,
  input  logic [7:0]  switch_slot,
  input  logic        sample_valid,
  input  logic [31:0] sample,
  input  logic        read_turn,
  input  logic        start_window,
  input  logic [15:0] window_offset,
  input  logic        taken
);

  dfe_aligner u_aligner (
    .clock             (clock),
    .reset             (reset),
    .first_frame       (first_frame),
    .switch_frame      (switch_frame),
    .switch_now        (switch_now),
    .switch_armed      (switch_armed),
    .switch_slot       (switch_slot),
    .sample_valid      (sample_valid),
    .sample            (sample),
    .free_ok           (),
    .read_turn         (read_turn),
    .start_window      (start_window),
    .window_offset     (window_offset),
    .window_ready      (),
    .offset_clamped    (),
    .reader_slot_start (),
    .reader_with_writer(),
    .reader_numerology (),
    .taken             (taken),
    .out_valid         (),
    .out_symbol        (),
    .out_data          ()
  );

  // RESET IN THE FIRST CYCLE
  logic started = 1'b0;

  always_ff @(posedge clock) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  // SWITCH OBSERVER
  // A switch writes entry !entry_half, so entry 0 is written when entry_half is 1.
  logic entry0_switched;                 // entry 0 written by a switch since reset

  always_ff @(posedge clock) begin
    if (reset) begin
      entry0_switched <= 1'b0;
    end else if (switch_now & u_aligner.entry_half) begin
      entry0_switched <= 1'b1;
    end
  end

  // READS OF ENTRY 0
  logic writer_reads_entry0;
  logic reader_reads_entry0;

  assign writer_reads_entry0 = !reset & sample_valid & u_aligner.end_of_half & u_aligner.write_half;
  assign reader_reads_entry0 = !reset & u_aligner.at_slot_edge & u_aligner.writer_moved_here
                             & u_aligner.read_half;

  // PROPERTY
  always_comb begin
    writer_after_switch: assert (!writer_reads_entry0 | entry0_switched);
    reader_after_switch: assert (!reader_reads_entry0 | entry0_switched);
  end

  // ENTRIES THAT THE ALIGNER USES
  // The observer and the reads above take their entry indices and conditions from the
  // harness, so the aligner must be seen to write and load the same entries, and to hold
  // its frames between moves. Otherwise a changed index or an added load would go unseen.
  logic        switched;
  logic        switch_entry;
  logic [27:0] switch_value;
  logic        writer_moved;
  logic        reader_moved;
  logic [27:0] writer_entry;
  logic [27:0] reader_entry;
  logic        was_reset;
  logic [27:0] write_frame_before;
  logic [27:0] read_frame_before;

  always_ff @(posedge clock) begin
    was_reset <= reset;
    write_frame_before <= u_aligner.write_frame;
    read_frame_before <= u_aligner.read_frame;
    switched <= !reset & switch_now;
    switch_entry <= !u_aligner.entry_half;
    switch_value <= switch_frame;
    writer_moved <= !reset & sample_valid & u_aligner.end_of_half;
    reader_moved <= !reset & u_aligner.at_slot_edge & u_aligner.writer_moved_here;
    writer_entry <= u_aligner.half_frame[!u_aligner.write_half];
    reader_entry <= u_aligner.half_frame[!u_aligner.read_half];
  end

  always_comb begin
    if (started) begin
      switch_writes_entry: assert (!switched | (u_aligner.half_frame[switch_entry] == switch_value));
      writer_loads_entry: assert (!writer_moved | (u_aligner.write_frame == writer_entry));
      reader_loads_entry: assert (!reader_moved | (u_aligner.read_frame == reader_entry));
      writer_holds_frame: assert (was_reset | writer_moved | (u_aligner.write_frame == write_frame_before));
      reader_holds_frame: assert (was_reset | reader_moved | (u_aligner.read_frame == read_frame_before));
    end
  end

  // LEMMAS
  // Until a switch has written entry 0, the writer holds half 1 only while the entry
  // half is 1 too, and the reader holds half 1 only while the writer does.
`ifndef PROPERTY_ONLY
  always_comb begin
    if (started & !entry0_switched) begin
      writer_half_one: assert (!u_aligner.write_half | u_aligner.entry_half);
      reader_half_one: assert (!u_aligner.read_half | u_aligner.write_half);
    end
  end
`endif

  // REACHABILITY
  always_comb begin
    writer_reads_after_switch: cover (writer_reads_entry0);
    reader_reads_after_switch: cover (reader_reads_entry0);
  end

endmodule
