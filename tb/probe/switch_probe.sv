// Watches one lane's half-band and Farrow across a numerology switch and times every Farrow output.
`ifndef PROBE_MU_LATENCY
`define PROBE_MU_LATENCY -1
`endif
`ifndef PROBE_MU_OFFSET
`define PROBE_MU_OFFSET 0
`endif

module switch_probe #(
  parameter int LANE = 0,
  parameter int SPAN_CYCLES = 10,      // half-band input to Farrow decision
  parameter int WATCH = 200,           // outputs of each new slot that are examined
  parameter int MU_LATENCY = `PROBE_MU_LATENCY,  // decision to the cycle in which the first Horner step holds its mu
  parameter int MU_OFFSET = `PROBE_MU_OFFSET,    // added to mu to show that the time check refuses a wrong one
  parameter int DETAIL = 8             // misses printed one by one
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
  input logic        switch_now,
  input logic        tau_load,
  input logic [31:0] tau_value,
  input logic [15:0] mu,               // the mu that the first Horner multiplier takes
  input logic [6:0]  fifo_fill,        // words in the ingress FIFO, write pointer less read pointer
  input logic [31:0] entry_step,       // step of the entry named in the bench's CONTROL shadow
  input int          entry_slot        // slot length of that entry in outputs
);

  typedef struct {
    longint cycle;
    real    time_ns;
    int     inputs;              // half-band inputs in the SPAN_CYCLES cycles up to the decision
    int     fill;                // ingress FIFO words at the decision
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
    int     repeated;            // outputs decided again on the taps of the output before
    int     flagged_last;
  } switch_record_t;

  switch_record_t records [$];

  // The latency must come from the build, because it changes with the Farrow's pipeline
  initial
    if (MU_LATENCY < 0)
      $display("FAIL farrow_time: lane %0d probe built without PROBE_MU_LATENCY", LANE);

  longint cycle = 0;
  longint input_cycles [$];
  int     sample_tags [$];
  int     tap_tags [4];
  int     switch_count = 0;
  int     index = -1;
  bit     awaiting_new_input = 1'b0;
  bit     awaiting_new_sample = 1'b0;
  bit     collecting_old = 1'b0;
  bit     line_moved = 1'b0;

  function automatic void clear();
    input_cycles.delete();
    sample_tags.delete();
    for (int k = 0; k < 4; k++)
      tap_tags[k] = -1;
    index = -1;
    awaiting_new_input = 1'b0;
    awaiting_new_sample = 1'b0;
    collecting_old = 1'b0;
    line_moved = 1'b0;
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
        line_moved = 1'b1;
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
        if (!line_moved)
          records[last].repeated++;
        if (is_behind || is_mixed || has_old)
          records[last].flagged_last = index;
        index++;
        if (index == WATCH)
          report(last);
      end

      if (tick)
        line_moved = 1'b0;

      // Slot-ending decision that switches the entry
      if (switch_now) begin
        switch_record_t record;
        record.cycle = cycle;
        record.time_ns = $realtime;
        record.inputs = 0;
        record.fill = int'(fifo_fill);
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
        record.repeated = 0;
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

  // OUTPUT TIME AGAINST THE ANALYTIC GRID
  // The grid starts at the loaded tau and advances by the bench's step, one step per output. At a
  // numerology switch the first output of the new slot still takes the old step. Each output is
  // placed at t1 + mu * (t2 - t1), with the mu that the first Horner step reads for I MU_LATENCY
  // cycles after the decision. Q takes the same multiplier one cycle later, so mu must not move
  // in between.

  typedef struct {
    longint    index;
    int        slot;
    int        position;
    bit [7:0]  t1;
    bit [7:0]  t2;
    bit [31:0] grid;
    bit [31:0] step;
    int        age;
    bit [15:0] mu_i;             // mu in the cycle of the I half of the first Horner step
  } decision_t;

  decision_t decisions [$];
  bit        grid_on = 1'b0;
  bit [31:0] grid_time;
  bit [31:0] grid_step;
  int        slot_length;
  int        slot_number;
  int        slot_position;
  longint    outputs;
  longint    checked = 0;
  longint    misses = 0;
  longint    unchecked = 0;          // outputs with no grid, or whose mu the run did not reach
  longint    unsteady = 0;           // decisions whose mu moved between the I and the Q cycle
  real       worst = 0.0;            // output samples
  string     worst_where = "none";
  int        misplaced_switches = 0;
  bit [31:0] restart_step;
  int        restart_slot;

  function automatic void time_output(input decision_t decision, input bit [15:0] mu_used);
    bit [7:0]  gap;
    bit [31:0] placed;
    longint    error;
    real       share;
    string     where;
    gap = decision.t2 - decision.t1;
    placed = {decision.t1, 24'd0} + 32'(longint'(mu_used) * longint'(gap) * 256);
    error = longint'($signed(placed - decision.grid));
    if (error < 0)
      error = -error;
    share = real'(error) / real'(decision.step);
    checked++;
    where = $sformatf("output %0d (slot %0d index %0d): placed at %0.4f, grid %0.4f dfr periods (mod 256), t1 %0d t2 %0d mu 0x%04h",
                      decision.index, decision.slot, decision.position, real'(placed) / 16777216.0,
                      real'(decision.grid) / 16777216.0, decision.t1, decision.t2, mu_used);
    if (share > worst) begin
      worst = share;
      worst_where = where;
    end
    if (error * 64 > longint'(decision.step)) begin
      misses++;
      if (misses <= DETAIL)
        $display("PROBE lane %0d time miss: %s, off by %0.4f output samples", LANE, where, share);
    end
  endfunction

  always @(negedge clock) begin
    bit [15:0] mu_used;
    decision_t decision;
    if (restart) begin
      decisions.delete();
      grid_on = 1'b0;
      restart_step = entry_step;
      restart_slot = entry_slot;
    end else begin

      // Decisions whose mu is now in the first Horner step
      for (int k = 0; k < decisions.size(); k++) begin
        decisions[k].age++;
        if (decisions[k].age == MU_LATENCY) begin
          decisions[k].mu_i = mu;
          mu_used = (int'(mu) + MU_OFFSET > 65535) ? 16'hFFFF : 16'(int'(mu) + MU_OFFSET);
          time_output(decisions[k], mu_used);
        end else if (decisions[k].age == MU_LATENCY + 1 && mu != decisions[k].mu_i) begin
          unsteady++;
          if (unsteady <= DETAIL)
            $display("PROBE lane %0d mu moved: output %0d (slot %0d index %0d), mu 0x%04h for I and 0x%04h for Q, t1 %0d t2 %0d",
                     LANE, decisions[k].index, decisions[k].slot, decisions[k].position, decisions[k].mu_i, mu,
                     decisions[k].t1, decisions[k].t2);
        end
      end
      while (decisions.size() > 0 && decisions[0].age > MU_LATENCY)
        void'(decisions.pop_front());

      // Start of the grid
      if (tau_load) begin
        grid_on = 1'b1;
        grid_time = {tau_value[31:24], 24'd0};
        grid_step = restart_step;
        slot_length = restart_slot;
        slot_number = 0;
        slot_position = 0;
        outputs = 0;
      end

      // Output decision
      if (tick && grid_on) begin
        decision.index = outputs;
        decision.slot = slot_number;
        decision.position = slot_position;
        decision.t1 = line_time_1;
        decision.t2 = line_time_2;
        decision.grid = grid_time;
        decision.step = grid_step;
        decision.age = 0;
        if (MU_LATENCY == 0) begin
          decision.mu_i = mu;
          mu_used = (int'(mu) + MU_OFFSET > 65535) ? 16'hFFFF : 16'(int'(mu) + MU_OFFSET);
          time_output(decision, mu_used);
        end
        decisions.push_back(decision);
        outputs++;
        grid_time = grid_time + grid_step;
        slot_position++;
        if (switch_now) begin
          if (slot_position != slot_length) begin
            misplaced_switches++;
            $display("PROBE lane %0d time: numerology switch at slot %0d index %0d, the slot has %0d outputs", LANE,
                     slot_number, slot_position - 1, slot_length);
          end
          grid_step = entry_step;
          slot_length = entry_slot;
          slot_number++;
          slot_position = 0;
        end else if (slot_position == slot_length) begin
          slot_number++;
          slot_position = 0;
        end
      end else if (tick) begin
        unchecked++;
        $display("PROBE lane %0d time: output before the tau load", LANE);
      end
    end
  end

  function automatic void time_report();
    foreach (decisions[k])
      if (decisions[k].age < MU_LATENCY)
        unchecked++;
    $display("PROBE lane %0d time: %0d outputs checked, %0d off by more than 1/64 sample, worst %0.5f output samples at %s, %0d with mu moved between I and Q",
             LANE, checked, misses, worst, worst_where, unsteady);
  endfunction

  function automatic void report(input int k);
    $display("PROBE lane %0d switch %0d: decision at lane cycle %0d (%0.3f ns), step %0.4f to %0.4f dfr periods", LANE,
             k, records[k].cycle, records[k].time_ns, records[k].step_old, records[k].step_new);
    $display("PROBE lane %0d switch %0d: %0d inputs and %0d post-decimation samples in flight under the old entry, first new input %0d cycles after the decision",
             LANE, k, records[k].inputs, records[k].samples, records[k].first_new_cycles);
    $display("PROBE lane %0d switch %0d: %0d words in the ingress FIFO at the decision", LANE, k, records[k].fill);
    $display("PROBE lane %0d switch %0d: old-path sample times after the decision:%s, first new-path sample at %0d (dfr periods from t2 of the decision)",
             LANE, k, records[k].old_times, records[k].first_new_time);
    $display("PROBE lane %0d switch %0d: %0d outputs with tau behind t1 (last at index %0d, worst %0.3f output samples), %0d with uneven taps (last %0d), old-path taps up to index %0d, %0d decided again on the same taps",
             LANE, k, records[k].behind, records[k].behind_last, records[k].behind_worst, records[k].mixed,
             records[k].mixed_last, records[k].old_taps_last, records[k].repeated);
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

  // Switches at which the lane read every other cycle and its FIFO held at least the given words
  function automatic int backlogged(input int least);
    int total;
    total = 0;
    foreach (records[k])
      if (records[k].inputs * 2 >= SPAN_CYCLES && records[k].fill >= least)
        total++;
    return total;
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
