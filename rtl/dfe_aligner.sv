// Overlap buffer of one lane that removes the cyclic prefix and places the FFT windows.
module dfe_aligner (
  input  logic        clock,
  input  logic        reset,
  // FRAME FIELDS {numerology[1:0], fft_log2[3:0], cp_first[10:0], cp[10:0]}
  input  logic [27:0] first_frame,
  input  logic [27:0] switch_frame,
  input  logic        switch_now,
  input  logic        switch_armed,
  input  logic [7:0]  switch_slot,
  // WRITER
  input  logic        sample_valid,
  input  logic [31:0] sample,
  output logic        free_ok,
  // READER
  input  logic        read_turn,
  input  logic        start_window,
  input  logic [15:0] window_offset,
  output logic        window_ready,
  output logic        offset_clamped,
  output logic        reader_slot_start,
  output logic        reader_with_writer,
  output logic [1:0]  reader_numerology,
  // EGRESS
  input  logic        taken,
  output logic        out_valid,
  output logic        out_symbol,
  output logic [31:0] out_data
);

  // HALF ENTRIES
  logic [27:0] half_frame [2];
  logic        entry_half;

  always_ff @(posedge clock) begin
    if (reset) begin
      half_frame[0] <= first_frame;
      entry_half <= 1'b0;
    end else if (switch_now) begin
      half_frame[!entry_half] <= switch_frame;
      entry_half <= !entry_half;
    end
  end

  // WRITE FRAMING
  logic        write_half;
  logic [15:0] write_index;
  logic [27:0] write_frame;
  logic        write_at_slot_end;
  logic [7:0]  write_slot;
  logic [7:0]  moved_slot;
  logic        end_of_half;

  dfe_framer u_write_framer (
    .clock      (clock),
    .reset      (reset),
    .advance    (sample_valid),
    .fft_log2   (write_frame[25:22]),
    .cp         (write_frame[10:0]),
    .cp_first   (write_frame[21:11]),
    .at_slot_end(write_at_slot_end),
    .slot       (write_slot)
  );

  assign end_of_half = write_at_slot_end & switch_armed & (write_half != entry_half)
                     & (write_slot == switch_slot);

  always_ff @(posedge clock) begin
    if (reset) begin
      write_half <= 1'b0;
      write_index <= '0;
      write_frame <= first_frame;
      moved_slot <= '0;
    end else if (sample_valid) begin
      if (end_of_half) begin
        write_half <= !write_half;
        write_index <= '0;
        write_frame <= half_frame[!write_half];
        moved_slot <= write_slot;
      end else begin
        write_index <= write_index + 16'd1;
      end
    end
  end

  // WRITE STAGING
  // Two samples make a word. The last word of a half is written out even when it holds one sample.
  logic [31:0] pair_low;
  logic [63:0] staged_word;
  logic [7:0]  staged_address;
  logic [1:0]  staged_bank;
  logic [15:0] staged_count;
  logic        staged_pending;
  logic        stage;
  logic        write_issue;
  logic [15:0] committed;
  logic        committed_half;

  assign stage = sample_valid & (write_index[0] | end_of_half);
  assign write_issue = staged_pending & !read_turn;

  always_ff @(posedge clock) begin
    if (sample_valid & !write_index[0]) begin
      pair_low <= sample;
    end
    if (stage) begin
      staged_word <= {sample, write_index[0] ? pair_low : sample};
      staged_address <= write_index[8:1];
      staged_bank <= {write_half, write_index[9]};
      staged_count <= write_index + 16'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      staged_pending <= 1'b0;
      committed <= '0;
      committed_half <= 1'b0;
    end else begin
      if (stage) begin
        staged_pending <= 1'b1;
      end else if (write_issue) begin
        staged_pending <= 1'b0;
      end
      if (write_issue) begin
        committed <= staged_count;
        committed_half <= staged_bank[1];
      end
    end
  end

  // READER STATE
  logic        read_half;
  logic [27:0] read_frame;
  logic [3:0]  read_symbol;
  logic [7:0]  read_slot;
  logic [15:0] symbol_start;
  logic        streaming;
  logic        at_slot_edge;
  logic [15:0] read_index;
  logic [12:0] remaining;
  logic [1:0]  settle;
  logic [2:0]  credits;
  logic [2:0]  credits_now;
  logic [10:0] cp_now;
  logic [12:0] window_length;
  logic [15:0] base;
  logic [10:0] clamp;
  logic [15:0] lag;
  logic        all_written;
  logic [15:0] window_start_index;
  logic [15:0] offset_used;
  logic [15:0] committed_ahead;
  logic [15:0] start_ahead;
  logic [15:0] reader_committed;
  logic        read_allowed;
  logic        first_issue;
  logic        stream_issue;
  logic        read_issue;
  logic        first_pair;
  logic        stream_pair;
  logic        issue_pair;
  logic [15:0] issue_index;
  logic        window_done;
  logic        writer_moved_here;
  logic        writer_past;

  assign cp_now = (read_symbol == 4'd0) ? read_frame[21:11] : read_frame[10:0];
  assign window_length = 13'd1 << read_frame[25:22];

  // A half that the reader has just entered holds nothing until its first word is
  // committed, and a half that the writer has left is complete once its last word is.
  assign reader_committed = (read_half == committed_half) ? committed : 16'd0;

  // WINDOW READINESS
  // Each term is registered from flops, so the common start sees only flop outputs. The
  // start index and the readiness use the same offset value, one cycle old. Three credits
  // leave at most three samples ahead of the window's first, so with ready high for four
  // cycles that sample is on the port at most four cycles after the start.
  assign offset_used = (window_offset > {5'd0, clamp}) ? {5'd0, clamp} : window_offset;

  always_ff @(posedge clock) begin
    base <= symbol_start + {5'd0, cp_now};
    clamp <= (cp_now >= 11'd16) ? (cp_now - 11'd16) : 11'd0;
    lag <= base - reader_committed;
    all_written <= (read_half != committed_half) & (read_half != write_half);
    window_start_index <= base - offset_used;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      window_ready <= 1'b0;
      offset_clamped <= 1'b0;
    end else begin
      window_ready <= !streaming & !at_slot_edge & !start_window & (settle == 2'd3) & (credits >= 3'd3)
                    & (all_written | (($signed({lag[15], lag}) < $signed({1'b0, window_offset}))
                                      & ($signed({lag[15], lag}) < $signed({6'd0, clamp}))));
      offset_clamped <= (window_offset > {5'd0, clamp});
    end
  end

  // READ ISSUE
  // A read takes both samples of a word when it starts on an even index and both are
  // committed, wanted and have room in the egress, so the reader gives one sample a
  // cycle. A window that starts on an odd index takes that word's upper sample alone.
  assign committed_ahead = reader_committed - read_index;
  assign start_ahead = reader_committed - window_start_index;
  assign read_allowed = all_written | (!committed_ahead[15] & (committed_ahead != 16'd0));
  assign first_issue = start_window;
  assign stream_issue = streaming & read_turn & (credits_now != 3'd0) & read_allowed;
  assign read_issue = first_issue | stream_issue;
  assign first_pair = !window_start_index[0] & (all_written | (!start_ahead[15] & (start_ahead > 16'd1)));
  assign stream_pair = !read_index[0] & (remaining != 13'd1) & (credits_now >= 3'd2)
                     & (all_written | (!committed_ahead[15] & (committed_ahead > 16'd1)));
  assign issue_pair = first_issue ? first_pair : stream_pair;
  assign issue_index = first_issue ? window_start_index : read_index;
  assign window_done = stream_issue & (remaining == (stream_pair ? 13'd2 : 13'd1));
  assign writer_moved_here = (write_half != read_half) & (read_slot == moved_slot);
  assign writer_past = (write_half != read_half) | (write_slot != read_slot);

  always_ff @(posedge clock) begin
    if (reset) begin
      read_half <= 1'b0;
      read_frame <= first_frame;
      read_symbol <= '0;
      read_slot <= '0;
      symbol_start <= '0;
      streaming <= 1'b0;
      at_slot_edge <= 1'b0;
      read_index <= '0;
      remaining <= '0;
      settle <= '0;
    end else begin
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end

      if (first_issue) begin
        streaming <= 1'b1;
        read_index <= window_start_index + (first_pair ? 16'd2 : 16'd1);
        remaining <= window_length - (first_pair ? 13'd2 : 13'd1);
      end else if (stream_issue) begin
        read_index <= read_index + (stream_pair ? 16'd2 : 16'd1);
        remaining <= remaining - (stream_pair ? 13'd2 : 13'd1);
      end

      if (window_done) begin
        streaming <= 1'b0;
        settle <= '0;
        if (read_symbol == 4'd13) begin
          at_slot_edge <= 1'b1;
        end else begin
          read_symbol <= read_symbol + 4'd1;
          symbol_start <= base + {3'd0, window_length};
        end
      end

      // SLOT EDGE
      // The reader waits at the end of a slot until the writer shows whether it stayed in this half.
      if (at_slot_edge & (writer_moved_here | writer_past)) begin
        at_slot_edge <= 1'b0;
        settle <= '0;
        read_symbol <= '0;
        read_slot <= read_slot + 8'd1;
        if (writer_moved_here) begin
          read_half <= !read_half;
          read_frame <= half_frame[!read_half];
          symbol_start <= '0;
        end else begin
          symbol_start <= base + {3'd0, window_length};
        end
      end
    end
  end

  // CREDITS
  // One credit for each place in the egress: its output flops and five skid entries.
  // A sample taken last cycle returns its credit to this cycle's issue, so six credits
  // cover the six cycles from an issue to the return of its first sample's credit.
  assign credits_now = credits + {2'd0, taken};

  always_ff @(posedge clock) begin
    if (reset) begin
      credits <= 3'd6;
    end else if (read_issue) begin
      credits <= credits_now - (issue_pair ? 3'd2 : 3'd1);
    end else begin
      credits <= credits_now;
    end
  end

  // FREE SPACE
  logic [15:0] oldest;
  logic [15:0] occupied;

  assign oldest = (read_half != write_half) ? 16'd0 : (streaming ? read_index : symbol_start);
  assign occupied = write_index - oldest;

  always_ff @(posedge clock) begin
    if (reset) begin
      free_ok <= 1'b0;
    end else begin
      free_ok <= occupied[15] | (occupied <= 16'd976);
    end
  end

  // SRAM PORTS
  // Read and write use alternate cycles, so an SRAM never sees both in one cycle.
  logic [3:0]  sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data [4];
  logic [1:0]  issue_bank;

  assign issue_bank = {read_half, issue_index[9]};

  always_ff @(posedge clock) begin
    if (reset) begin
      sram_enable <= '0;
      sram_write <= 1'b0;
    end else if (read_turn) begin
      sram_enable <= read_issue ? (4'b0001 << issue_bank) : 4'b0000;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= write_issue ? (4'b0001 << staged_bank) : 4'b0000;
      sram_write <= write_issue;
    end
  end

  always_ff @(posedge clock) begin
    if (read_turn) begin
      sram_address <= issue_index[8:1];
    end else begin
      sram_address <= staged_address;
    end
    if (write_issue) begin
      sram_write_data <= staged_word;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    dfe_sram_256x64 u_sram (
      .clock       (clock),
      .chip_enable (sram_enable[bank]),
      .write_enable(sram_write),
      .address     (sram_address),
      .write_data  (sram_write_data),
      .read_data   (sram_read_data[bank])
    );
  end

  // READ TAGS
  logic       tag_valid [2];
  logic       tag_first [2];
  logic       tag_odd [2];
  logic       tag_pair [2];
  logic [1:0] tag_bank [2];

  always_ff @(posedge clock) begin
    if (reset) begin
      tag_valid[0] <= 1'b0;
      tag_valid[1] <= 1'b0;
    end else begin
      tag_valid[0] <= read_issue;
      tag_valid[1] <= tag_valid[0];
    end
  end

  always_ff @(posedge clock) begin
    tag_first[0] <= first_issue;
    tag_odd[0] <= issue_index[0];
    tag_pair[0] <= issue_pair;
    tag_bank[0] <= issue_bank;
    tag_first[1] <= tag_first[0];
    tag_odd[1] <= tag_odd[0];
    tag_pair[1] <= tag_pair[0];
    tag_bank[1] <= tag_bank[0];
  end

  // BANK SELECT
  // The upper sample of a pair waits one cycle. Reads are two cycles apart, so it
  // never meets the next word.
  logic [63:0] selected_word;
  logic        upper_valid;
  logic [31:0] upper_sample;

  assign selected_word = sram_read_data[tag_bank[1]];

  always_ff @(posedge clock) begin
    if (reset) begin
      out_valid <= 1'b0;
      upper_valid <= 1'b0;
    end else begin
      out_valid <= tag_valid[1] | upper_valid;
      upper_valid <= tag_valid[1] & tag_pair[1];
    end
  end

  always_ff @(posedge clock) begin
    upper_sample <= selected_word[63:32];
    out_symbol <= tag_valid[1] & tag_first[1];
    if (tag_valid[1]) begin
      out_data <= tag_odd[1] ? selected_word[63:32] : selected_word[31:0];
    end else begin
      out_data <= upper_sample;
    end
  end

  // STATUS
  assign reader_slot_start = !streaming & !at_slot_edge & (read_symbol == 4'd0);
  assign reader_with_writer = (read_half == entry_half);
  assign reader_numerology = read_frame[27:26];

endmodule
