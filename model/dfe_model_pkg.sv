package dfe_model_pkg;

  // TYPES

  typedef struct {
    bit [31:0] step;
    int        dec_w;
    int        dec_n;
    int        fft_log2;
    int        cp;
    int        cp_first;
  } dfe_entry_t;

  typedef struct {
    int        i;
    int        q;
    bit [15:0] ts;
  } dfe_word_t;

  typedef struct {
    int        i;
    int        q;
    bit [31:0] tau;
    int        slot;
    int        word;        // words read by the lane when it was decided
    bit        mixed;       // tap line spacing not uniform
  } dfe_sample_t;

  typedef longint dfe_taps_t [11];

  localparam int SLOT_SYMBOLS = 14;

  // ARITHMETIC HELPERS

  function automatic longint dfe_sat(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint dfe_asr(longint value, int shift);
    return value >>> shift;
  endfunction

  function automatic longint dfe_halfband_fir(dfe_taps_t x);
    longint acc;
    acc = 3 * (x[0] + x[10]) - 25 * (x[2] + x[8]) + 150 * (x[4] + x[6]) + 256 * x[5];
    return dfe_sat(dfe_asr(acc + 256, 9), 24);
  endfunction

  function automatic int dfe_farrow_eval(longint p0, longint p1, longint p2, longint p3, int mu);
    longint c3;
    longint c2;
    longint c1;
    longint c0;
    longint h;
    longint m;
    m = longint'(mu);
    c3 = -p0 + 3 * p1 - 3 * p2 + p3;
    c2 = 2 * p0 - 5 * p1 + 4 * p2 - p3;
    c1 = p2 - p0;
    c0 = 2 * p1;
    h = c3;
    h = dfe_asr(h * m + 32768, 16) + c2;
    h = dfe_asr(h * m + 32768, 16) + c1;
    h = dfe_asr(h * m + 32768, 16) + c0;
    return int'(dfe_sat(dfe_asr(h + 256, 9), 16));
  endfunction

  function automatic int dfe_decim_of(dfe_entry_t entry, bit spaced2);
    int code;
    code = spaced2 ? entry.dec_n : entry.dec_w;
    return (code == 3) ? 2 : code;
  endfunction

  function automatic int dfe_slot_length(dfe_entry_t entry);
    int n;
    n = 1 << entry.fft_log2;
    return entry.cp_first + n + (SLOT_SYMBOLS - 1) * (entry.cp + n);
  endfunction

  function automatic int dfe_symbol_cp(dfe_entry_t entry, int symbol);
    return (symbol == 0) ? entry.cp_first : entry.cp;
  endfunction

  // Offset actually applied to a window with this CP.
  function automatic int dfe_clamp_offset(int offset, int cp);
    int limit;
    limit = (cp < 16) ? 0 : cp - 16;
    return (offset > limit) ? limit : offset;
  endfunction

  // First sample of window w of a run that stays on one entry.
  function automatic int dfe_window_start(dfe_entry_t entry, int w, int offset);
    int symbol;
    int start;
    symbol = w % SLOT_SYMBOLS;
    start = (w / SLOT_SYMBOLS) * dfe_slot_length(entry);
    for (int k = 0; k < symbol; k++)
      start += dfe_symbol_cp(entry, k) + (1 << entry.fft_log2);
    return start + dfe_symbol_cp(entry, symbol) - dfe_clamp_offset(offset, dfe_symbol_cp(entry, symbol));
  endfunction

  // HALF-BAND DECIMATOR

  class dfe_halfband_model;
    longint    x_i [21];        // stage-one tap line, newest first, 10 taps longer for the centre x[n-15]
    longint    x_q [21];
    bit [15:0] x_t [21];
    dfe_taps_t y_i;
    dfe_taps_t y_q;
    bit [15:0] y_t [11];
    bit        x_spaced [26];   // spacing of each input, newest first
    int        count;
    int        y1_count;
    bit        half_held;       // the previous input gave a dec 2 output
    bit        quarter_held;    // the previous stage 2 sample gave a dec 4 output

    function new();
      restart();
    endfunction

    function void restart();
      for (int k = 0; k < 21; k++) begin
        x_i[k] = 0;
        x_q[k] = 0;
        x_t[k] = 0;
      end
      for (int k = 0; k < 11; k++) begin
        y_i[k] = 0;
        y_q[k] = 0;
        y_t[k] = 0;
      end
      for (int k = 0; k < 26; k++)
        x_spaced[k] = 0;
      count = 0;
      y1_count = 0;
      half_held = 0;
      quarter_held = 0;
    endfunction

    // Path of the centre x[n-15+ahead]. Where the spacing changes under a filter's taps, the
    // sample falls back to a shorter path: dec 4 to dec 2 when x[n-5] or x[n-25] is spaced unlike
    // the centre, and dec 2 to dec 1 when x[n-10] or x[n-20] is.
    function int centre_path(dfe_entry_t entry, int ahead);
      bit centre_spaced;
      int code;
      bit second_mixed;
      bit first_mixed;
      centre_spaced = x_spaced[15 - ahead];
      code = dfe_decim_of(entry, centre_spaced);
      second_mixed = x_spaced[5 - ahead] != centre_spaced || (count >= 25 && x_spaced[25 - ahead] != centre_spaced);
      first_mixed = x_spaced[10 - ahead] != centre_spaced || (count >= 20 && x_spaced[20 - ahead] != centre_spaced);
      if (code == 2 && second_mixed)
        code = 1;
      if (code == 1 && first_mixed)
        code = 0;
      return code;
    endfunction

    function dfe_taps_t taps_from(longint line [21], int first);
      dfe_taps_t taps;
      for (int k = 0; k < 11; k++)
        taps[k] = line[first + k];
      return taps;
    endfunction

    // Returns 1 when this input gives a post-decimation sample. Every output carries the time of
    // its centre x[n-15] and takes the path of that centre's spacing under the entry in force now,
    // so a numerology switch changes the path of every centre chosen after it. The first input
    // after a restart takes the spacing of the second, because its own spacing reaches back
    // across the restart.
    function bit push(longint in_i, longint in_q, bit [15:0] in_t, bit spaced2, dfe_entry_t entry,
                      output longint out_i, output longint out_q, output bit [15:0] out_t);
      bit produced;
      bit half_next;
      bit half_now;
      bit quarter_next;
      bit quarter_now;
      int path;
      longint y1_i;
      longint y1_q;
      bit [15:0] y1_t;
      produced = 0;
      out_i = 0;
      out_q = 0;
      out_t = 0;

      for (int k = 20; k > 0; k--) begin
        x_i[k] = x_i[k-1];
        x_q[k] = x_q[k-1];
        x_t[k] = x_t[k-1];
      end
      for (int k = 25; k > 0; k--)
        x_spaced[k] = x_spaced[k-1];
      x_i[0] = in_i;
      x_q[0] = in_q;
      x_t[0] = in_t;
      x_spaced[0] = spaced2;
      if (count == 1)
        x_spaced[1] = spaced2;
      path = centre_path(entry, 0);

      if (count >= 15 && path == 0) begin
        out_i = x_i[15];
        out_q = x_q[15];
        out_t = x_t[15];
        produced = 1;
      end

      half_next = centre_path(entry, 1) == 1;
      half_now = count >= 15 && path == 1 && (!half_held || !half_next);
      half_held = half_now;
      if (half_now) begin
        out_i = dfe_halfband_fir(taps_from(x_i, 10));
        out_q = dfe_halfband_fir(taps_from(x_q, 10));
        out_t = x_t[15];
        produced = 1;
      end

      // Stage 1 feeds stage 2 on odd counts from 5 on, and stage 2 numbers y1 from 0 at the first one.
      if (count % 2 == 1 && count >= 5) begin
        y1_i = dfe_halfband_fir(taps_from(x_i, 0));
        y1_q = dfe_halfband_fir(taps_from(x_q, 0));
        y1_t = x_t[5];
        for (int k = 10; k > 0; k--) begin
          y_i[k] = y_i[k-1];
          y_q[k] = y_q[k-1];
          y_t[k] = y_t[k-1];
        end
        y_i[0] = y1_i;
        y_q[0] = y1_q;
        y_t[0] = y1_t;
        quarter_next = centre_path(entry, 1) == 2 && centre_path(entry, 2) == 2;
        quarter_now = y1_count >= 5 && path == 2 && (!quarter_held || !quarter_next);
        quarter_held = quarter_now;
        if (quarter_now) begin
          out_i = dfe_halfband_fir(y_i);
          out_q = dfe_halfband_fir(y_q);
          out_t = y_t[5];
          produced = 1;
        end
        y1_count++;
      end

      count++;
      return produced;
    endfunction
  endclass

  // LANE: DECIMATOR, FARROW AND WRITER FRAMING

  class dfe_lane_model;
    dfe_halfband_model halfband;
    longint    p_i [4];
    longint    p_q [4];
    bit [15:0] p_t [4];
    int        taps;
    bit [31:0] tau;
    bit [31:0] step;
    bit        running;
    bit        seen;
    bit [15:0] last_ts;
    bit        last_spaced2;

    // Framing state of the writer
    dfe_entry_t slot_entry [$];     // entry of every slot, last one repeats
    int        dec_lag;             // inputs after the slot-ending decision that still use the old entry
    int        slot;
    int        slot_count;
    int        dec_slot;            // slot whose entry selects the decimation
    int        lag_left;
    int        words_used;
    dfe_sample_t out [$];
    int        slot_base [$];       // first output index of every slot

    function new();
      halfband = new();
      restart();
    endfunction

    function void restart();
      halfband.restart();
      for (int k = 0; k < 4; k++) begin
        p_i[k] = 0;
        p_q[k] = 0;
        p_t[k] = 0;
      end
      taps = 0;
      tau = 0;
      step = 0;
      running = 0;
      slot = 0;
      slot_count = 0;
      dec_slot = 0;
      lag_left = 0;
      words_used = 0;
      out.delete();
      slot_base.delete();
      slot_base.push_back(0);
    endfunction

    function dfe_entry_t entry_of(int index);
      if (index < slot_entry.size())
        return slot_entry[index];
      return slot_entry[slot_entry.size() - 1];
    endfunction

    function bit primed();
      return taps >= 4;
    endfunction

    // Reciprocal of a post-decimation gap in Q0.20, rounded down. A gap of 0 modulo 256 is taken
    // as 256, so it shares the reciprocal of every gap of 16 or more.
    function automatic longint reciprocal(bit [7:0] gap);
      int g;
      g = (gap == 0 || gap > 16) ? 16 : int'(gap);
      return (longint'(1) << 20) / longint'(g);
    endfunction

    // One Farrow decision on the current tap line; returns 1 when it gives an output.
    function bit decide();
      int d2;
      int d1;
      bit [7:0] gap;
      int mu;
      bit [31:0] distance;
      longint m;
      longint product;
      dfe_sample_t sample;
      dfe_entry_t entry;
      d2 = int'(tau - {p_t[2][7:0], 24'h0});
      if (d2 >= 0)
        return 0;
      d1 = int'(tau - {p_t[1][7:0], 24'h0});
      gap = p_t[2][7:0] - p_t[1][7:0];
      distance = 32'(d1);
      if (d1 < 0)
        m = 0;
      else if (d1 >= (16 <<< 24))
        m = 64'hFFFFF;
      else
        m = longint'(distance[27:8]);
      product = m * reciprocal(gap);
      if (gap == 1)
        mu = int'(m) & 32'hFFFF;
      else
        mu = int'(product >> 20) & 32'hFFFF;
      sample.i = dfe_farrow_eval(p_i[0], p_i[1], p_i[2], p_i[3], mu);
      sample.q = dfe_farrow_eval(p_q[0], p_q[1], p_q[2], p_q[3], mu);
      sample.tau = tau;
      sample.slot = slot;
      sample.word = words_used;
      sample.mixed = ((p_t[1][7:0] - p_t[0][7:0]) != gap) || ((p_t[3][7:0] - p_t[2][7:0]) != gap);
      out.push_back(sample);
      tau = tau + step;

      slot_count++;
      entry = entry_of(slot);
      if (slot_count == dfe_slot_length(entry)) begin
        slot++;
        slot_count = 0;
        slot_base.push_back(out.size());
        step = entry_of(slot).step;
        lag_left = dec_lag;
        if (dec_lag == 0)
          dec_slot = slot;
      end
      return 1;
    endfunction

    // Decisions on one tap line until every output time before t2 is taken, at most four.
    function void decide_line();
      for (int k = 0; k < 4; k++)
        if (!decide())
          break;
    endfunction

    // One FIFO word read by the lane.
    function void push_word(dfe_word_t word);
      bit spaced2;
      dfe_entry_t entry;
      bit produced;
      longint out_i;
      longint out_q;
      bit [15:0] out_t;
      if (seen)
        spaced2 = (word.ts - last_ts) >= 2;
      else
        spaced2 = 0;
      seen = 1;
      last_ts = word.ts;
      last_spaced2 = spaced2;
      words_used++;

      entry = entry_of(dec_slot);
      if (lag_left > 0) begin
        lag_left--;
        if (lag_left == 0)
          dec_slot = slot;
      end
      produced = halfband.push(longint'(word.i), longint'(word.q), word.ts, spaced2, entry, out_i, out_q, out_t);
      if (!produced)
        return;
      for (int k = 0; k < 3; k++) begin
        p_i[k] = p_i[k+1];
        p_q[k] = p_q[k+1];
        p_t[k] = p_t[k+1];
      end
      p_i[3] = out_i;
      p_q[3] = out_q;
      p_t[3] = out_t;
      if (taps < 4)
        taps++;
      if (running)
        decide_line();
    endfunction
  endclass

  // ALL LANES OF ONE START (RESTART TO RESTART)

  class dfe_model;
    dfe_lane_model lane [4];
    dfe_word_t words [4][$];
    dfe_entry_t slot_entry [$];
    int        dec_lag [4];
    bit        seen [4];          // lane history from before the restart
    bit [15:0] last_ts [4];
    bit [3:0]  enable;
    bit        start_decision;
    bit [7:0]  t0;
    bit        started;

    function new();
      for (int s = 0; s < 4; s++) begin
        lane[s] = new();
        dec_lag[s] = 0;
        seen[s] = 0;
        last_ts[s] = 0;
      end
      enable = 4'hF;
      start_decision = 1;
      started = 0;
    endfunction

    function void clear_words();
      for (int s = 0; s < 4; s++)
        words[s].delete();
    endfunction

    // Runs the whole word list of every enabled lane.
    function void run();
      int position [4];
      int first;
      int latest;
      bit all_primed;
      first = -1;
      started = 0;
      for (int s = 0; s < 4; s++) begin
        lane[s].restart();
        lane[s].slot_entry = slot_entry;
        lane[s].dec_lag = dec_lag[s];
        lane[s].seen = seen[s];
        lane[s].last_ts = last_ts[s];
        position[s] = 0;
        if (enable[s] && first < 0)
          first = s;
      end
      if (first < 0)
        return;

      // Priming
      all_primed = 1;
      for (int s = 0; s < 4; s++) begin
        if (!enable[s])
          continue;
        while (!lane[s].primed() && position[s] < words[s].size()) begin
          lane[s].push_word(words[s][position[s]]);
          position[s]++;
        end
        if (!lane[s].primed())
          all_primed = 0;
      end
      if (!all_primed)
        return;

      // Common grid
      latest = 0;
      for (int s = 0; s < 4; s++) begin
        bit [7:0] diff;
        if (!enable[s])
          continue;
        diff = lane[s].p_t[1][7:0] - lane[first].p_t[1][7:0];
        if (int'($signed(diff)) > latest)
          latest = int'($signed(diff));
      end
      t0 = lane[first].p_t[1][7:0] + 8'(latest);
      started = 1;
      for (int s = 0; s < 4; s++) begin
        if (!enable[s])
          continue;
        lane[s].tau = {t0, 24'h0};
        lane[s].step = lane[s].entry_of(0).step;
        lane[s].running = 1;
        if (start_decision)
          lane[s].decide_line();
        while (position[s] < words[s].size()) begin
          lane[s].push_word(words[s][position[s]]);
          position[s]++;
        end
      end
    endfunction

    // Window w of a lane (14 per slot) at a given requested offset; returns 0 when not complete.
    function bit window(int s, int w, int offset, output int first, output int length);
      int slot_index;
      int symbol;
      int start;
      dfe_entry_t entry;
      slot_index = w / SLOT_SYMBOLS;
      symbol = w % SLOT_SYMBOLS;
      first = 0;
      length = 0;
      if (slot_index >= lane[s].slot_base.size())
        return 0;
      entry = lane[s].entry_of(slot_index);
      start = 0;
      for (int k = 0; k < symbol; k++)
        start += dfe_symbol_cp(entry, k) + (1 << entry.fft_log2);
      start += dfe_symbol_cp(entry, symbol) - dfe_clamp_offset(offset, dfe_symbol_cp(entry, symbol));
      first = lane[s].slot_base[slot_index] + start;
      length = 1 << entry.fft_log2;
      return (first + length) <= lane[s].out.size();
    endfunction
  endclass

endpackage
