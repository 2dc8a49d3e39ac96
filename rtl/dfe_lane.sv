// One stream from its ingress FIFO through decimation, resampling and window placement to the FFT port.
module dfe_lane (
  input  logic        clock,
  input  logic        core_reset,
  input  logic        scan_enable,
  input  logic        lane_enable,
  // DEFRAMER SIDE
  input  logic        dfr_clock,
  input  logic        dfr_reset,
  input  logic        core_reset_seen,   // core reset, synchronized to dfr_clock
  input  logic [15:0] offer_time,
  input  logic        dfr_valid,
  input  logic [47:0] dfr_data,
  output logic [7:0]  drop_gray,
  // SEQUENCER
  // Entries are {numerology[1:0], dec_n[1:0], dec_w[1:0], fft_log2[3:0], cp_first[10:0], cp[10:0], step[31:0]}.
  input  logic        restart,
  input  logic        run,
  input  logic        tau_load,
  input  logic [7:0]  start_time,
  input  logic        start_window,
  input  logic        read_turn,
  input  logic [15:0] window_offset,
  input  logic        switch_armed,
  input  logic [7:0]  switch_slot,
  input  logic [63:0] switch_entry,
  input  logic [63:0] current_entry,
  output logic        primed,
  output logic [7:0]  base_time,
  output logic        window_ready,
  output logic        offset_clamped,
  output logic        reader_slot_start,
  output logic        reader_with_writer,
  output logic [1:0]  reader_numerology,
  output logic [7:0]  writer_slot,
  output logic        writer_slot_end,
  output logic        word_spaced2,
  output logic        last_spaced2,
  // FFT PORT
  input  logic        fft_ready,
  output logic        fft_valid,
  output logic        fft_symbol,
  output logic [31:0] fft_data
);

  // CLOCK GATES
  // Both branches also run during a restart and a core reset, so that their
  // synchronous resets act before a disabled lane stops.
  logic datapath_clock;
  logic aligner_clock;
  logic clock_enable;

  assign clock_enable = lane_enable | restart | core_reset;

  dfe_clock_gate u_datapath_gate (
    .clock      (clock),
    .enable     (clock_enable),
    .test_enable(scan_enable),
    .gated_clock(datapath_clock)
  );

  dfe_clock_gate u_aligner_gate (
    .clock      (clock),
    .enable     (clock_enable),
    .test_enable(scan_enable),
    .gated_clock(aligner_clock)
  );

  // INGRESS FIFO
  logic        fifo_empty;
  logic        read_request;
  logic [63:0] fifo_word;
  logic        free_ok;
  logic        farrow_busy;

  dfe_ingress_fifo u_fifo (
    .write_clock    (dfr_clock),
    .write_reset    (dfr_reset),
    .read_reset_seen(core_reset_seen),
    .offer_time     (offer_time),
    .offer_valid    (dfr_valid),
    .offer_data     (dfr_data),
    .drop_gray      (drop_gray),
    .read_clock     (datapath_clock),
    .read_reset     (core_reset),
    .read_request   (read_request),
    .empty          (fifo_empty),
    .read_word      (fifo_word)
  );

  // READ CADENCE
  // Priming keeps one word in flight at most, so the lane stops on exactly the
  // fourth word that produces a sample. No word is read during a restart, because
  // the restart clears read_done and the word would be lost. No word is read while
  // the Farrow's input queue holds two samples, so the words in flight always fit it.
  logic       read_done;
  logic       word_valid;
  logic [2:0] produced_count;
  logic       in_produces;
  logic       priming_open;

  assign priming_open = !run & (produced_count != 3'd4) & !read_done & !word_valid;
  assign read_request = free_ok & !farrow_busy & !read_done & !restart & (run | priming_open);

  always_ff @(posedge datapath_clock) begin
    if (restart) begin
      read_done <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_done <= read_request & !fifo_empty;
      word_valid <= read_done;
    end
  end

  // INPUT SPACING
  logic [63:0] word;
  logic [15:0] last_time;
  logic [15:0] spacing;
  logic        seen_sample;

  assign spacing = fifo_word[15:0] - last_time;

  // The word register loads every cycle to keep read_done off its 64 enables; only
  // cycles after a read are valid.
  always_ff @(posedge datapath_clock) begin
    word <= fifo_word;
    if (read_done) begin
      last_time <= fifo_word[15:0];
    end
  end

  always_ff @(posedge datapath_clock) begin
    if (core_reset) begin
      seen_sample <= 1'b0;
      last_spaced2 <= 1'b0;
    end else if (read_done) begin
      seen_sample <= 1'b1;
      last_spaced2 <= seen_sample & (spacing[15:1] != 15'd0);
    end
  end

  assign word_spaced2 = word_valid & last_spaced2;

  // WRITER ENTRY
  logic [31:0] current_step;
  logic [1:0]  current_dec_w;
  logic [1:0]  current_dec_n;
  logic [3:0]  current_log2;
  logic [10:0] current_cp;
  logic [10:0] current_cp_first;
  logic        tick;
  logic        tick_at_slot_end;
  logic        switched;
  logic        switch_now;

  assign switch_now = tick & tick_at_slot_end & switch_armed & !switched
                    & (writer_slot == switch_slot);

  // The new step and decimation take effect in the cycle after the tick that ends the old slot.
  always_ff @(posedge datapath_clock) begin
    if (restart) begin
      current_step <= current_entry[31:0];
      current_cp <= current_entry[42:32];
      current_cp_first <= current_entry[53:43];
      current_log2 <= current_entry[57:54];
      current_dec_w <= current_entry[59:58];
      current_dec_n <= current_entry[61:60];
    end else if (switch_now) begin
      current_step <= switch_entry[31:0];
      current_cp <= switch_entry[42:32];
      current_cp_first <= switch_entry[53:43];
      current_log2 <= switch_entry[57:54];
      current_dec_w <= switch_entry[59:58];
      current_dec_n <= switch_entry[61:60];
    end
  end

  always_ff @(posedge datapath_clock) begin
    if (restart | !switch_armed) begin
      switched <= 1'b0;
    end else if (switch_now) begin
      switched <= 1'b1;
    end
  end

  // PRIMING COUNT
  always_ff @(posedge datapath_clock) begin
    if (restart) begin
      produced_count <= '0;
    end else if (word_valid & in_produces & !run & (produced_count != 3'd4)) begin
      produced_count <= produced_count + 3'd1;
    end
  end

  // HALF-BAND DECIMATOR
  logic               decimated_valid;
  logic signed [23:0] decimated_i;
  logic signed [23:0] decimated_q;
  logic [15:0]        decimated_time;

  dfe_halfband u_halfband (
    .clk        (datapath_clock),
    .rst        (restart),
    .in_valid   (word_valid),
    .in_i       (word[63:40]),
    .in_q       (word[39:16]),
    .in_time    (word[15:0]),
    .in_spaced2 (last_spaced2),
    .dec_w      (current_dec_w),
    .dec_n      (current_dec_n),
    .in_produces(in_produces),
    .out_valid  (decimated_valid),
    .out_i      (decimated_i),
    .out_q      (decimated_q),
    .out_time   (decimated_time)
  );

  // FARROW RESAMPLER
  logic               resampled_valid;
  logic signed [15:0] resampled_i;
  logic signed [15:0] resampled_q;

  dfe_farrow u_farrow (
    .clk      (datapath_clock),
    .rst      (restart),
    .in_valid (decimated_valid),
    .in_i     (decimated_i),
    .in_q     (decimated_q),
    .in_time  (decimated_time),
    .step     (current_step),
    .run      (run),
    .tau_load (tau_load),
    .tau_value({start_time, 24'd0}),
    .room     (free_ok),
    .busy     (farrow_busy),
    .primed   (primed),
    .base_time(base_time),
    .tick     (tick),
    .out_valid(resampled_valid),
    .out_i    (resampled_i),
    .out_q    (resampled_q)
  );

  // TICK FRAMER
  assign writer_slot_end = tick_at_slot_end;

  dfe_framer u_tick_framer (
    .clock      (datapath_clock),
    .reset      (restart),
    .advance    (tick),
    .fft_log2   (current_log2),
    .cp         (current_cp),
    .cp_first   (current_cp_first),
    .at_slot_end(tick_at_slot_end),
    .slot       (writer_slot)
  );

  // ALIGNER
  logic        aligned_valid;
  logic        aligned_symbol;
  logic [31:0] aligned_data;
  logic        taken;

  dfe_aligner u_aligner (
    .clock             (aligner_clock),
    .reset             (restart),
    .first_frame       ({current_entry[63:62], current_entry[57:32]}),
    .switch_frame      ({switch_entry[63:62], switch_entry[57:32]}),
    .switch_now        (switch_now),
    .switch_armed      (switch_armed),
    .switch_slot       (switch_slot),
    .sample_valid      (resampled_valid),
    .sample            ({resampled_i, resampled_q}),
    .free_ok           (free_ok),
    .read_turn         (read_turn),
    .start_window      (start_window),
    .window_offset     (window_offset),
    .window_ready      (window_ready),
    .offset_clamped    (offset_clamped),
    .reader_slot_start (reader_slot_start),
    .reader_with_writer(reader_with_writer),
    .reader_numerology (reader_numerology),
    .taken             (taken),
    .out_valid         (aligned_valid),
    .out_symbol        (aligned_symbol),
    .out_data          (aligned_data)
  );

  // EGRESS
  dfe_egress u_egress (
    .clock     (aligner_clock),
    .reset     (restart),
    .in_valid  (aligned_valid),
    .in_symbol (aligned_symbol),
    .in_data   (aligned_data),
    .fft_ready (fft_ready),
    .fft_valid (fft_valid),
    .fft_symbol(fft_symbol),
    .fft_data  (fft_data),
    .taken     (taken)
  );

endmodule
