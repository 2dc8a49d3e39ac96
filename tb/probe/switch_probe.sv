// Watches one lane's half-band and Farrow across a numerology switch.
module switch_probe #(
  parameter int LANE = 0,
  parameter int SPAN_CYCLES = 10,      // half-band input to Farrow decision
  parameter int WATCH = 200            // outputs of each new slot that are examined
) (
  input logic        clock,
  input logic        restart,
  input logic        halfband_valid,
  input logic        halfband_produces,
  input logic [1:0]  halfband_path,
  input logic        farrow_valid,
  input logic [15:0] farrow_time,
  input logic        tick,
  input logic [7:0]  lead,
  input logic [31:0] tau,
  input logic [31:0] step,
  input logic [7:0]  line_time_0,
  input logic [7:0]  line_time_1,
  input logic [7:0]  line_time_2,
  input logic [7:0]  line_time_3,
  input logic        switch_now
);

  typedef struct {
    longint cycle;
    real    time_ns;
    int     inputs;              // half-band inputs in the SPAN_CYCLES cycles up to the decision
    int     samples;             // post-decimation samples of those inputs, still to reach the Farrow
    int     first_new_cycles;    // decision to the first half-band input under the new entry
    int     decision_time;       // t2 of the slot-ending decision
    string  old_times;           // old-path sample times after the decision, relative to it
    int     first_new_time;      // first new-path sample, relative to the decision
    real    step_old;
    real    step_new;
    int     behind;
    int     behind_last;
    real    behind_worst;        // output samples
    int     mixed;
    int     mixed_last;
    int     old_taps_last;
    int     inexact;             // gaps of 3, 5, 6 or 7 under a decision
    int     clamped;             // mu held at 0xFFFF
    int     flagged_last;
  } switch_record_t;

  switch_record_t records [$];

  longint cycle = 0;
  longint input_cycles [$];
  int     sample_tags [$];
  int     tap_tags [4];
  int     switch_count = 0;
  int     index = -1;
  bit     awaiting_new_input = 1'b0;
  bit     awaiting_new_sample = 1'b0;
  bit     collecting_old = 1'b0;

  function automatic void clear();
    input_cycles.delete();
    sample_tags.delete();
    for (int k = 0; k < 4; k++)
      tap_tags[k] = -1;
    index = -1;
    awaiting_new_input = 1'b0;
    awaiting_new_sample = 1'b0;
    collecting_old = 1'b0;
  endfunction

  // Signals are read mid-cycle, on the falling edge of the lane clock
  always @(negedge clock) begin
    int        tag;
    int        last;
    bit [7:0]  gap;
    bit        is_behind;
    bit        is_mixed;
    bit        has_old;
    real       lag;
    cycle++;
    if (restart) begin
      clear();
    end else begin
      last = records.size() - 1;

      // Half-band input
      if (halfband_valid) begin
        input_cycles.push_back(cycle);
        while (input_cycles.size() > 32)
          void'(input_cycles.pop_front());
        if (awaiting_new_input && cycle > records[last].cycle) begin
          records[last].first_new_cycles = int'(cycle - records[last].cycle);
          awaiting_new_input = 1'b0;
        end
        if (halfband_produces)
          sample_tags.push_back(switch_count);
      end

      // Sample into the Farrow tap line
      if (farrow_valid) begin
        tag = (sample_tags.size() > 0) ? sample_tags.pop_front() : -2;
        for (int k = 0; k < 3; k++)
          tap_tags[k] = tap_tags[k+1];
        tap_tags[3] = tag;
        if (last >= 0 && tag == switch_count - 1 && collecting_old)
          records[last].old_times = {records[last].old_times,
                                     $sformatf(" %0d", int'(8'(farrow_time[7:0] - 8'(records[last].decision_time))))};
        if (last >= 0 && tag == switch_count && awaiting_new_sample) begin
          records[last].first_new_time = int'(8'(farrow_time[7:0] - 8'(records[last].decision_time)));
          awaiting_new_sample = 1'b0;
          collecting_old = 1'b0;
        end
      end

      // Output of the new slot
      if (tick && index >= 0 && index < WATCH && last >= 0) begin
        if (index == 0)
          records[last].step_new = real'(step) / 16777216.0;
        gap = line_time_2 - line_time_1;
        is_behind = lead[7];
        is_mixed = ((line_time_1 - line_time_0) != gap) || ((line_time_3 - line_time_2) != gap);
        has_old = 1'b0;
        for (int k = 0; k < 4; k++)
          if (tap_tags[k] < switch_count)
            has_old = 1'b1;
        if (is_behind) begin
          records[last].behind++;
          records[last].behind_last = index;
          lag = (real'(line_time_1) * 16777216.0 - real'(tau));
          if (lag < 0.0)
            lag = lag + 256.0 * 16777216.0;
          lag = lag / real'(step);
          if (lag > records[last].behind_worst)
            records[last].behind_worst = lag;
        end
        if (is_mixed) begin
          records[last].mixed++;
          records[last].mixed_last = index;
        end
        if (has_old)
          records[last].old_taps_last = index;
        if (gap == 3 || gap == 5 || gap == 6 || gap == 7)
          records[last].inexact++;
        if (!is_behind && ({lead[6:0], tau[23:0]} >> ((gap >= 8) ? 3 : (gap >= 4) ? 2 : (gap >= 2) ? 1 : 0)) >= 31'h0100_0000)
          records[last].clamped++;
        if (is_behind || is_mixed || has_old)
          records[last].flagged_last = index;
        index++;
        if (index == WATCH)
          report(last);
      end

      // Slot-ending decision that switches the entry
      if (switch_now) begin
        switch_record_t record;
        record.cycle = cycle;
        record.time_ns = $realtime;
        record.inputs = 0;
        foreach (input_cycles[k])
          if (input_cycles[k] > cycle - SPAN_CYCLES && input_cycles[k] <= cycle)
            record.inputs++;
        record.samples = 0;
        foreach (sample_tags[k])
          if (sample_tags[k] == switch_count)
            record.samples++;
        record.first_new_cycles = -1;
        record.decision_time = line_time_2;
        record.old_times = "";
        record.first_new_time = -1;
        record.step_old = real'(step) / 16777216.0;
        record.step_new = 0.0;
        record.behind = 0;
        record.behind_last = -1;
        record.behind_worst = 0.0;
        record.mixed = 0;
        record.mixed_last = -1;
        record.old_taps_last = -1;
        record.inexact = 0;
        record.clamped = 0;
        record.flagged_last = -1;
        records.push_back(record);
        switch_count++;
        index = 0;
        awaiting_new_input = 1'b1;
        awaiting_new_sample = 1'b1;
        collecting_old = 1'b1;
      end
    end
  end

  function automatic void report(input int k);
    $display("PROBE lane %0d switch %0d: decision at lane cycle %0d (%0.3f ns), step %0.4f to %0.4f dfr periods", LANE,
             k, records[k].cycle, records[k].time_ns, records[k].step_old, records[k].step_new);
    $display("PROBE lane %0d switch %0d: %0d inputs and %0d post-decimation samples in flight under the old entry, first new input %0d cycles after the decision",
             LANE, k, records[k].inputs, records[k].samples, records[k].first_new_cycles);
    $display("PROBE lane %0d switch %0d: old-path sample times after the decision:%s, first new-path sample at %0d (dfr periods from t2 of the decision)",
             LANE, k, records[k].old_times, records[k].first_new_time);
    $display("PROBE lane %0d switch %0d: %0d outputs with tau behind t1 (last at index %0d, worst %0.3f output samples), %0d with uneven taps (last %0d), old-path taps up to index %0d, %0d under an inexact mu scale, %0d with mu clamped",
             LANE, k, records[k].behind, records[k].behind_last, records[k].behind_worst, records[k].mixed,
             records[k].mixed_last, records[k].old_taps_last, records[k].inexact, records[k].clamped);
    $display("PROBE lane %0d switch %0d: last transient output at new-slot index %0d", LANE, k, records[k].flagged_last);
  endfunction

  // Records that the run ended before WATCH outputs
  function automatic void finish();
    if (records.size() > 0 && index >= 0 && index < WATCH) begin
      $display("PROBE lane %0d switch %0d: run ended after %0d of %0d watched outputs", LANE, records.size() - 1,
               index, WATCH);
      report(records.size() - 1);
    end
  endfunction

  function automatic int seen();
    return records.size();
  endfunction

  // Switches whose last transient output reaches the given new-slot index
  function automatic int crossed(input int limit);
    int total;
    total = 0;
    foreach (records[k])
      if (records[k].flagged_last >= limit)
        total++;
    return total;
  endfunction

endmodule
