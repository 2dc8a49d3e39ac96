// Lane start, common window start, timing advance, numerology switch and clock mode control.
module dfe_sequencer #(
  parameter int LANES = 4
) (
  input  logic               clock,
  input  logic               reset,
  input  logic               rst_core_n,
  // REGISTERS
  // Entries are {numerology[1:0], dec_n[1:0], dec_w[1:0], fft_log2[3:0], cp_first[10:0], cp[10:0], step[31:0]}.
  input  logic               mode_request,
  input  logic [1:0]         numerology_request,
  input  logic [LANES-1:0]   lane_enable,
  input  logic [63:0]        request_entry,
  input  logic [63:0]        table_entry,
  output logic               select_a,
  output logic               mode_pending,
  output logic [1:0]         reader_numerology,
  output logic               switch_pending,
  output logic               running,
  output logic [15:0]        windows,
  output logic               clamp_event,
  // TIMING ADVANCE
  input  logic               fft_ta_valid,
  input  logic [15:0]        fft_ta_data,
  // LANES
  output logic               restart,
  input  logic               deframer_reset,
  output logic               run,
  output logic               tau_load,
  output logic [7:0]         start_time,
  output logic               start_window,
  output logic               read_turn,
  output logic [15:0]        window_offset,
  output logic               switch_armed,
  output logic [7:0]         switch_slot,
  output logic [63:0]        switch_entry,
  output logic [63:0]        current_entry,
  input  logic [LANES-1:0]   primed,
  input  logic [8*LANES-1:0] base_time,
  input  logic [LANES-1:0]   window_ready,
  input  logic [LANES-1:0]   offset_clamped,
  input  logic [LANES-1:0]   reader_slot_start,
  input  logic [LANES-1:0]   reader_with_writer,
  input  logic [2*LANES-1:0] lane_numerology,
  input  logic [8*LANES-1:0] writer_slot,
  input  logic [LANES-1:0]   writer_slot_end,
  input  logic [LANES-1:0]   word_spaced2
);

  // RESTART
  // A restart lasts three cycles past the end of a core reset, because the lanes
  // load their entry from the table that the reset has only just set. A deframer
  // reset restarts the timestamps, so the lanes restart with it to rebuild the grid.
  // The core reset drives restart directly as well, because restart_count still holds
  // its value from before the reset on the first clocked reset edge. A lane-enable
  // change drives it in the cycle in which it is seen, because a lane whose enable has
  // just fallen is clocked only while restart is high, and its egress would otherwise
  // miss an edge and show the same sample twice.
  logic [LANES-1:0] enable_before;
  logic [1:0]       restart_count;
  logic             enable_change;

  always_ff @(posedge clock) begin
    if (reset) begin
      enable_before <= lane_enable;
      restart_count <= 2'd3;
    end else begin
      enable_before <= lane_enable;
      if (enable_change | deframer_reset) begin
        restart_count <= 2'd3;
      end else if (restart_count != 2'd0) begin
        restart_count <= restart_count - 2'd1;
      end
    end
  end

  assign enable_change = (lane_enable != enable_before);
  assign restart = reset | enable_change | (restart_count != 2'd0);

  // LANE GROUP
  logic any_enabled;
  logic all_primed;
  logic all_ready;
  logic all_slot_start;
  logic all_with_writer;
  logic none_slot_end;
  logic any_clamped;

  assign any_enabled = (lane_enable != '0);
  assign all_primed = any_enabled & ((primed | ~lane_enable) == '1);
  assign all_ready = any_enabled & ((window_ready | ~lane_enable) == '1);
  assign all_slot_start = ((reader_slot_start | ~lane_enable) == '1);
  assign all_with_writer = ((reader_with_writer | ~lane_enable) == '1);
  assign none_slot_end = ((writer_slot_end & lane_enable) == '0);
  assign any_clamped = ((offset_clamped & lane_enable) != '0);

  // COMMON GRID
  // T0 is the latest first-tap time, compared as signed 8-bit distances from the first enabled
  // lane. Lane 0 is either that lane or disabled, so its distance is always zero. The reference
  // and the distances are registered, so the tau load waits two cycles after all lanes are primed.
  logic [7:0]        reference_time;
  logic [7:0]        reference_time_q;
  logic [7:0]        time_distance [1:LANES-1];
  logic signed [7:0] latest_distance;

  always_comb begin
    reference_time = base_time[7:0];
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_enable[lane]) begin
        reference_time = base_time[8*lane +: 8];
      end
    end
  end

  always_ff @(posedge clock) begin
    reference_time_q <= reference_time;
    for (int lane = 1; lane < LANES; lane++) begin
      time_distance[lane] <= lane_enable[lane] ? (base_time[8*lane +: 8] - reference_time_q) : 8'd0;
    end
  end

  always_comb begin
    latest_distance = 8'sd0;
    for (int lane = 1; lane < LANES; lane++) begin
      if ($signed(time_distance[lane]) > latest_distance) begin
        latest_distance = $signed(time_distance[lane]);
      end
    end
  end

  typedef enum logic [1:0] {
    PRIMING,
    SETTLING,
    LOADING,
    RUNNING
  } start_state_t;

  start_state_t start_state;
  logic         settled;

  always_ff @(posedge clock) begin
    if (reset | restart) begin
      start_state <= PRIMING;
      settled <= 1'b0;
      tau_load <= 1'b0;
      run <= 1'b0;
    end else begin
      tau_load <= 1'b0;
      case (start_state)
        PRIMING: begin
          if (all_primed) begin
            start_state <= SETTLING;
          end
        end
        SETTLING: begin
          settled <= 1'b1;
          if (settled) begin
            start_state <= LOADING;
            tau_load <= 1'b1;
          end
        end
        LOADING: begin
          start_state <= RUNNING;
          run <= 1'b1;
        end
        default: begin
          run <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (start_state != LOADING) begin
      start_time <= reference_time_q + latest_distance;
    end
  end

  assign running = run;

  // READ TURN
  always_ff @(posedge clock) begin
    if (reset) begin
      read_turn <= 1'b0;
    end else begin
      read_turn <= !read_turn;
    end
  end

  // TIMING ADVANCE
  logic        ta_valid_pin;
  logic [15:0] ta_data_pin;

  always_ff @(posedge clock) begin
    if (reset) begin
      ta_valid_pin <= 1'b0;
    end else begin
      ta_valid_pin <= fft_ta_valid;
    end
  end

  always_ff @(posedge clock) begin
    ta_data_pin <= fft_ta_data;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      window_offset <= '0;
    end else if (ta_valid_pin) begin
      window_offset <= ta_data_pin;
    end
  end

  // COMMON WINDOW START
  // No window starts in the cycle of a lane-enable change, since every lane restarts then.
  assign start_window = run & !enable_change & read_turn & all_ready;

  always_ff @(posedge clock) begin
    if (reset) begin
      windows <= '0;
      clamp_event <= 1'b0;
    end else begin
      clamp_event <= start_window & any_clamped;
      if (start_window) begin
        windows <= windows + 16'd1;
      end
    end
  end

  // NUMEROLOGY SWITCH
  // switch_slot is the last slot of the old numerology: the highest writer slot among the
  // lanes, taken from registered slot distances.
  // No lane may be at the last sample of its slot in this cycle or the two before, so that the
  // registered slots are current and no tick can end a slot before the target reaches the lanes.
  logic [1:0]        writer_numerology;
  logic [7:0]        reference_slot;
  logic [7:0]        reference_slot_q;
  logic [7:0]        slot_distance [1:LANES-1];
  logic signed [7:0] slot_lead;
  logic              none_slot_end_q;
  logic              none_slot_end_qq;
  logic              arm;
  logic              all_moved;

  always_comb begin
    reference_slot = writer_slot[7:0];
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_enable[lane]) begin
        reference_slot = writer_slot[8*lane +: 8];
      end
    end
  end

  always_ff @(posedge clock) begin
    reference_slot_q <= reference_slot;
    none_slot_end_q <= none_slot_end;
    none_slot_end_qq <= none_slot_end_q;
    for (int lane = 1; lane < LANES; lane++) begin
      slot_distance[lane] <= lane_enable[lane] ? (writer_slot[8*lane +: 8] - reference_slot_q) : 8'd0;
    end
  end

  always_comb begin
    slot_lead = 8'sd0;
    for (int lane = 1; lane < LANES; lane++) begin
      if ($signed(slot_distance[lane]) > slot_lead) begin
        slot_lead = $signed(slot_distance[lane]);
      end
    end
  end

  always_comb begin
    all_moved = all_with_writer;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_enable[lane] & (lane_numerology[2*lane +: 2] != switch_entry[63:62])) begin
        all_moved = 1'b0;
      end
    end
  end

  assign reader_numerology = current_entry[63:62];
  assign switch_pending = (numerology_request != writer_numerology) | switch_armed;
  assign arm = run & !switch_armed & (numerology_request != writer_numerology)
             & (request_entry[63:62] == numerology_request) & all_with_writer
             & none_slot_end & none_slot_end_q & none_slot_end_qq;

  always_ff @(posedge clock) begin
    if (reset | restart) begin
      switch_armed <= 1'b0;
      writer_numerology <= numerology_request;
      current_entry <= table_entry;
    end else if (arm) begin
      switch_armed <= 1'b1;
      writer_numerology <= numerology_request;
    end else if (switch_armed & all_moved) begin
      switch_armed <= 1'b0;
      current_entry <= switch_entry;
    end
  end

  always_ff @(posedge clock) begin
    if (arm) begin
      switch_entry <= request_entry;
      switch_slot <= reference_slot_q + slot_lead;
    end
  end

  // CLOCK MODE
  // select_a is cleared asynchronously as well, so the core always starts on pll_b
  // even before the first pll_b edge.
  logic [LANES-1:0] spaced2_seen;
  logic             all_spaced2;
  logic             slot_edge;
  logic             mode_change;

  assign mode_pending = (mode_request != select_a);
  assign all_spaced2 = ((spaced2_seen | ~lane_enable) == '1);
  assign slot_edge = start_window & all_slot_start;
  assign mode_change = mode_pending & slot_edge & (mode_request | all_spaced2);

  // Spaced-2 reads count only while the lanes run. After an idle spell the first read
  // while priming can look spaced 2 on gap-free traffic, so priming reads are ignored.
  always_ff @(posedge clock) begin
    if (reset | restart | !mode_pending | mode_request) begin
      spaced2_seen <= '0;
    end else if (run) begin
      spaced2_seen <= spaced2_seen | word_spaced2;
    end
  end

  always_ff @(posedge clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      select_a <= 1'b0;
    end else if (reset) begin
      select_a <= 1'b0;
    end else if (mode_change) begin
      select_a <= mode_request;
    end
  end

endmodule
