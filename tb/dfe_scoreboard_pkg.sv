package dfe_scoreboard_pkg;
  import dfe_model_pkg::*;

  localparam real PI = 3.14159265358979;
  localparam real TONE_FREQ = 1.0 / 128.0;        // cycles per dfr_clk period, so 256 periods hold whole cycles
  localparam real TONE_AMPLITUDE = 4194304.0;

  typedef struct {
    longint cycle;
    int     value;
  } ta_word_t;

  function automatic real wrap_phase(real value);
    real result;
    result = value;
    while (result > PI)
      result = result - 2.0 * PI;
    while (result < -PI)
      result = result + 2.0 * PI;
    return result;
  endfunction

  function automatic bit entry_equal(input dfe_entry_t a, input dfe_entry_t b);
    return a.step == b.step && a.dec_w == b.dec_w && a.dec_n == b.dec_n && a.fft_log2 == b.fft_log2 &&
           a.cp == b.cp && a.cp_first == b.cp_first;
  endfunction

  // WINDOW SCOREBOARD
  // An epoch runs from one restart of the lanes to the next. The model takes the words that the bench offered
  // in it and predicts every window sample. A cut epoch (ended by a reset or by disabling the lanes) is only
  // checked on windows that depend on words well before the cut.

  class dfe_scoreboard;
    dfe_model   model;
    int         obs_i [4][$];
    int         obs_q [4][$];
    int         win_first [4][$];
    longint     win_edge [4][$];
    real        win_time [4][$];
    real        win_last [4][$];         // time of the latest sample taken in each window
    real        epoch_start_time;
    ta_word_t   ta_words [$];
    int         ta_initial;
    int         ta_used;
    int         ta_least_used;           // fewest core cycles between a word and a window that it moved
    int         ta_most_unused;          // most core cycles between a word and a window that it did not move
    int         epoch_number;
    dfe_entry_t epoch_entry;
    dfe_entry_t epoch_requests [$];
    bit [3:0]   epoch_mask;
    bit         epoch_tone;
    bit         epoch_cut_flag;
    int         epoch_words [4];
    int         epoch_checked_windows;
    int         epoch_checked_samples;
    int         epoch_mixed_samples;
    int         epoch_tone_samples;
    real        epoch_worst_phase;
    int         dirty_margin;
    int         errors;
    int         notes;

    function new();
      model = new();
      ta_initial = 0;
      ta_used = -1;
      ta_least_used = 1000000;
      ta_most_unused = -1;
      epoch_number = 0;
      dirty_margin = 48;
      errors = 0;
      notes = 0;
    endfunction

    function void fail(input string message);
      errors++;
      if (errors <= 40)
        $display("ERROR %0.3f ns: %s", $realtime, message);
    endfunction

    function void note(input string message);
      notes++;
      if (notes <= 200)
        $display("NOTE %0.3f ns: %s", $realtime, message);
    endfunction

    function void ta_reset();
      ta_words.delete();
      ta_initial = 0;
      ta_used = -1;
    endfunction

    function void begin_epoch(input dfe_entry_t entry, input bit [3:0] mask, input bit tone);
      epoch_number++;
      model = new();
      model.enable = mask;
      epoch_entry = entry;
      epoch_requests.delete();
      epoch_mask = mask;
      epoch_tone = tone;
      epoch_cut_flag = 1'b0;
      for (int s = 0; s < 4; s++) begin
        obs_i[s].delete();
        obs_q[s].delete();
        win_first[s].delete();
        win_edge[s].delete();
        win_time[s].delete();
        win_last[s].delete();
      end
      epoch_start_time = $realtime;
    endfunction

    function void cut();
      epoch_cut_flag = 1'b1;
      for (int s = 0; s < 4; s++)
        epoch_words[s] = model.words[s].size();
    endfunction

    function void end_epoch();
      if (!epoch_cut_flag)
        for (int s = 0; s < 4; s++)
          epoch_words[s] = model.words[s].size();
      check();
    endfunction

    function int observed_length(input int s, input int w);
      if (w + 1 < win_first[s].size())
        return win_first[s][w+1] - win_first[s][w];
      return obs_i[s].size() - win_first[s][w];
    endfunction

    // Compares observed window w of lane s with the model at one requested offset.
    function int window_compare(input int s, input int w, input int offset, input bit report);
      int first;
      int length;
      int base;
      int count;
      int k;
      int mismatches;
      bit complete;
      dfe_sample_t expected;
      complete = model.window(s, w, offset, first, length);
      base = win_first[s][w];
      count = observed_length(s, w);
      mismatches = 0;
      if (count > length) begin
        if (report)
          fail($sformatf("epoch %0d lane %0d window %0d: %0d samples where the window has %0d", epoch_number, s, w,
                         count, length));
        return 1;
      end
      for (int i = 0; i < count; i++) begin
        k = first + i;
        if (k >= model.lane[s].out.size()) begin
          if (report)
            fail($sformatf("epoch %0d lane %0d window %0d sample %0d: taken, but the model has no such output",
                           epoch_number, s, w, i));
          return mismatches + 1;
        end
        expected = model.lane[s].out[k];
        if (expected.i != obs_i[s][base + i] || expected.q != obs_q[s][base + i]) begin
          if (report && mismatches == 0)
            fail($sformatf("epoch %0d lane %0d window %0d (slot %0d symbol %0d, first sample at core edge %0d) sample %0d: expected (%0d, %0d), seen (%0d, %0d), offset %0d",
                           epoch_number, s, w, w / SLOT_SYMBOLS, w % SLOT_SYMBOLS, win_edge[s][w], i, expected.i,
                           expected.q, obs_i[s][base + i], obs_q[s][base + i], offset));
          mismatches++;
        end
      end
      return mismatches;
    endfunction

    function int ta_value(input int index);
      return (index < 0) ? ta_initial : ta_words[index].value;
    endfunction

    function void check();
      int         reference;
      int         windows;
      int         length;
      int         slot_index;
      int         chosen [$];
      int         lag [4];
      int         bad [4];
      int         low;
      int         high;
      int         first;
      int         count;
      int         pick;
      longint     first_edge;
      bit         complete;
      bit         comparable;
      dfe_entry_t slots [$];
      dfe_entry_t pending [$];
      dfe_entry_t current;
      dfe_sample_t sample;
      real        expected_phase;
      real        seen_phase;
      real        tolerance;
      real        error;
      string      ending;

      reference = -1;
      for (int s = 0; s < 4; s++)
        if (epoch_mask[s] && reference < 0)
          reference = s;
      if (reference < 0)
        return;
      windows = win_first[reference].size();
      epoch_checked_windows = 0;
      epoch_checked_samples = 0;
      epoch_mixed_samples = 0;
      epoch_tone_samples = 0;
      epoch_worst_phase = 0.0;

      for (int s = 0; s < 4; s++) begin
        if (!epoch_mask[s] && win_first[s].size() != 0)
          fail($sformatf("epoch %0d: windows in disabled lane %0d", epoch_number, s));
        if (epoch_mask[s] && win_first[s].size() != windows && !epoch_cut_flag)
          fail($sformatf("epoch %0d: lane %0d shows %0d windows, lane %0d shows %0d", epoch_number, s,
                         win_first[s].size(), reference, windows));
      end

      // Slot entries from the window lengths
      slots.push_back(epoch_entry);
      pending = epoch_requests;
      for (int w = 0; w < windows; w++) begin
        length = observed_length(reference, w);
        complete = (w + 1 < windows);
        slot_index = w / SLOT_SYMBOLS;
        if (slot_index >= slots.size()) begin
          current = slots[slots.size() - 1];
          if (pending.size() > 0 && (1 << pending[0].fft_log2) != (1 << current.fft_log2) &&
              (length == (1 << pending[0].fft_log2) || (!complete && length > (1 << current.fft_log2)))) begin
            slots.push_back(pending[0]);
            pending.pop_front();
          end else
            slots.push_back(current);
        end
        if (complete && length != (1 << slots[slot_index].fft_log2))
          fail($sformatf("epoch %0d lane %0d window %0d (slot %0d): %0d samples, the slot's entry has %0d",
                         epoch_number, reference, w, slot_index, length, 1 << slots[slot_index].fft_log2));
      end
      if (slots.size() > 1)
        for (int j = 1; j < slots.size(); j++)
          if (!entry_equal(slots[j], slots[j-1]))
            note($sformatf("epoch %0d: numerology switch seen at slot %0d (window length %0d to %0d)", epoch_number, j,
                           1 << slots[j-1].fft_log2, 1 << slots[j].fft_log2));

      for (int s = 0; s < 4; s++)
        lag[s] = 0;
      model.slot_entry = slots;
      model.dec_lag = lag;
      model.run();
      if (!model.started) begin
        if (windows > 0)
          fail($sformatf("epoch %0d: windows seen, but the words sent cannot prime every lane", epoch_number));
        return;
      end

      // Timing-advance offset of every window, then data
      for (int w = 0; w < windows; w++) begin
        first_edge = win_edge[reference][w];
        for (int s = 0; s < 4; s++)
          if (epoch_mask[s] && w < win_edge[s].size() && win_edge[s][w] < first_edge)
            first_edge = win_edge[s][w];
        low = -1;
        high = -1;
        for (int j = 0; j < ta_words.size(); j++) begin
          if (ta_words[j].cycle <= first_edge - 7)
            low = j;
          if (ta_words[j].cycle < first_edge)
            high = j;
        end
        if (ta_used > low)
          low = ta_used;
        if (high < low)
          high = low;
        pick = low;
        for (int j = low; j <= high; j++)
          if (window_compare(reference, w, ta_value(j), 1'b0) == 0) begin
            pick = j;
            break;
          end
        if (pick != low)
          note($sformatf("epoch %0d window %0d: a word that came %0d core cycles before the first sample moved it",
                         epoch_number, w, first_edge - ta_words[pick].cycle));
        if (pick >= 0 && pick != ta_used && first_edge - ta_words[pick].cycle < ta_least_used)
          ta_least_used = int'(first_edge - ta_words[pick].cycle);
        for (int j = pick + 1; j <= high; j++)
          if (first_edge - ta_words[j].cycle > ta_most_unused)
            ta_most_unused = int'(first_edge - ta_words[j].cycle);
        ta_used = pick;
        chosen.push_back(pick);
      end

      for (int s = 0; s < 4; s++) begin
        bad[s] = 0;
        if (!epoch_mask[s])
          continue;
        for (int w = 0; w < win_first[s].size() && w < chosen.size(); w++) begin
          if (!window_usable(s, w, ta_value(chosen[w])))
            continue;
          if (window_compare(s, w, ta_value(chosen[w]), 1'b0) != 0)
            bad[s]++;
        end
      end

      // Inputs in flight at a numerology switch may still take the old decimation
      if (slots.size() > 1 && !entry_equal(slots[slots.size() - 1], slots[0])) begin
        for (int s = 0; s < 4; s++) begin
          if (bad[s] == 0)
            continue;
          for (int trial = 1; trial <= 12 && bad[s] != 0; trial++) begin
            lag[s] = trial;
            model.dec_lag = lag;
            model.run();
            bad[s] = 0;
            for (int w = 0; w < win_first[s].size() && w < chosen.size(); w++)
              if (window_usable(s, w, ta_value(chosen[w])) && window_compare(s, w, ta_value(chosen[w]), 1'b0) != 0)
                bad[s]++;
            if (bad[s] == 0)
              note($sformatf("epoch %0d lane %0d: matches when %0d inputs after the slot-ending decision keep the old decimation",
                             epoch_number, s, trial));
          end
          if (bad[s] != 0)
            lag[s] = 0;
        end
        model.dec_lag = lag;
        model.run();
      end

      for (int s = 0; s < 4; s++) begin
        if (!epoch_mask[s])
          continue;
        for (int w = 0; w < win_first[s].size() && w < chosen.size(); w++) begin
          if (!window_usable(s, w, ta_value(chosen[w])))
            continue;
          if (window_compare(s, w, ta_value(chosen[w]), 1'b1) != 0)
            for (int trial = 0; trial < 64; trial++)
              if (window_compare(s, w, trial, 1'b0) == 0) begin
                note($sformatf("epoch %0d lane %0d window %0d matches the model at offset %0d", epoch_number, s, w, trial));
                break;
              end
          epoch_checked_windows++;
          epoch_checked_samples += observed_length(s, w);
        end
      end

      // Every window that the model completes well before the end must have been taken in full
      if (!epoch_cut_flag) begin
        for (int s = 0; s < 4; s++) begin
          if (!epoch_mask[s])
            continue;
          for (int w = 0; w < 100000; w++) begin
            complete = model.window(s, w, ta_value(ta_used), first, length);
            if (!complete || first + length > model.lane[s].out.size() - 2)
              break;
            if (w >= win_first[s].size() || observed_length(s, w) != length) begin
              fail($sformatf("epoch %0d lane %0d: window %0d is complete in the model but was not taken in full",
                             epoch_number, s, w));
              break;
            end
          end
        end
      end

      // Phase of every window sample against the tone at the model's sample time
      if (epoch_tone) begin
        for (int s = 0; s < 4; s++) begin
          if (!epoch_mask[s])
            continue;
          for (int w = 0; w < win_first[s].size() && w < chosen.size(); w++) begin
            if (!window_usable(s, w, ta_value(chosen[w])))
              continue;
            void'(model.window(s, w, ta_value(chosen[w]), first, length));
            count = observed_length(s, w);
            for (int i = 0; i < count; i++) begin
              if (first + i >= model.lane[s].out.size())
                break;
              sample = model.lane[s].out[first + i];
              if (sample.mixed) begin
                epoch_mixed_samples++;
                continue;
              end
              expected_phase = 2.0 * PI * TONE_FREQ * (real'(sample.tau) / 16777216.0) + 1.1 * real'(s);
              seen_phase = $atan2(real'(obs_q[s][win_first[s][w] + i]), real'(obs_i[s][win_first[s][w] + i]));
              epoch_tone_samples++;
              error = wrap_phase(seen_phase - expected_phase);
              if (error < 0.0)
                error = -error;
              tolerance = 2.0 * PI * TONE_FREQ * (real'(slots[sample.slot < slots.size() ? sample.slot : slots.size() - 1].step) / 16777216.0) / 64.0;
              if (error / tolerance > epoch_worst_phase)
                epoch_worst_phase = error / tolerance;
              if (error > tolerance)
                fail($sformatf("epoch %0d lane %0d window %0d sample %0d: timing off by %0.4f output samples against the tone",
                               epoch_number, s, w, i, error / tolerance / 64.0));
            end
          end
        end
      end

      ending = epoch_cut_flag ? "cut by a reset or disable" : "clean";
      note($sformatf("epoch %0d: %0d windows and %0d samples compared over %0d lanes, %0d words in lane %0d, T0 %0d, %s",
                     epoch_number, epoch_checked_windows, epoch_checked_samples, $countones(epoch_mask),
                     epoch_words[reference], reference, model.t0, ending));
      // Unequal taps move the value through the kernel, not the output time, which the Farrow probe checks
      if (epoch_tone) begin
        note($sformatf("epoch %0d: worst timing error %0.4f of the 1/64-sample limit over %0d outputs of the tone check",
                       epoch_number, epoch_worst_phase, epoch_tone_samples));
        note($sformatf("epoch %0d: %0d window outputs left out of the tone check, all for unequally spaced Farrow taps, where the cubic kernel makes a value error",
                       epoch_number, epoch_mixed_samples));
      end
    endfunction

    // A window of a cut epoch is compared only where the model output depends on words well before the cut.
    function bit window_usable(input int s, input int w, input int offset);
      int first;
      int length;
      int count;
      if (!epoch_cut_flag)
        return 1'b1;
      void'(model.window(s, w, offset, first, length));
      count = observed_length(s, w);
      if (count == 0)
        return 1'b0;
      if (first + count - 1 >= model.lane[s].out.size())
        return 1'b0;
      return model.lane[s].out[first + count - 1].word < epoch_words[s] - dirty_margin;
    endfunction

  endclass

endpackage
