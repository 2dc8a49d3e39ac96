`timescale 1ns/1ps

module marshfield_dfe_tb;
  import dfe_model_pkg::*;
  import dfe_scoreboard_pkg::*;

  localparam int LANES = 4;

  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_CONTROL = 16'h0004;
  localparam bit [15:0] ADDR_STATUS = 16'h0008;
  localparam bit [15:0] ADDR_EVENTS = 16'h000C;
  localparam bit [15:0] ADDR_DROP = 16'h0010;
  localparam bit [15:0] ADDR_WINDOWS = 16'h0020;
  localparam bit [15:0] ADDR_TABLE = 16'h0100;
  localparam bit [31:0] ID_VALUE = 32'h4D44_4645;
  localparam bit [31:0] CONTROL_RESET = 32'h0000_0F00;

  typedef enum int {TRAFFIC_OFF, TRAFFIC_FULL, TRAFFIC_HALF, TRAFFIC_RANDOM, TRAFFIC_SPARSE} traffic_t;
  typedef enum int {DATA_TONE, DATA_INDEX, DATA_RANDOM} data_t;
  typedef enum int {READY_HIGH, READY_RANDOM, READY_AFTER_VALID} ready_t;

  // RUN CONTROL

  string       test_name;
  int unsigned seed;
  int unsigned random_state;
  int          errors;
  int          notes;
  real         watchdog_ns;

  // CLOCKS AND RESETS

  logic clk_pll_a = 1'b0;
  logic clk_pll_b = 1'b0;
  logic clk_dfr = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n;
  logic rst_dfr_n;
  logic rst_cfg_n;

  int pll_a_ps = 709;
  int pll_b_ps = 1356;
  int dfr_ps = 1563;
  int cfg_ps = 5000;
  int scan_ps = 10000;
  bit pll_a_run = 1'b1;
  bit dfr_run = 1'b1;

  // DUT PORTS

  logic [LANES-1:0]    dfr_valid = '0;
  logic [48*LANES-1:0] dfr_data = '0;
  wire  [LANES-1:0]    fft_valid;
  wire  [LANES-1:0]    fft_symbol;
  wire  [32*LANES-1:0] fft_data;
  logic [LANES-1:0]    fft_ready = '0;
  logic                fft_ta_valid = 1'b0;
  logic [15:0]         fft_ta_data = '0;
  logic                cfg_req = 1'b0;
  logic                cfg_write = 1'b0;
  logic [15:0]         cfg_addr = '0;
  logic [31:0]         cfg_wdata = '0;
  wire                 cfg_ack;
  wire  [31:0]         cfg_rdata;
  wire                 clk_core_out;
  logic                scan_en = 1'b0;
  logic                test_mode = 1'b0;
  logic [7:0]          scan_in = '0;
  wire  [7:0]          scan_out;

  marshfield_dfe dut (
    .clk_pll_a    (clk_pll_a),
    .clk_pll_b    (clk_pll_b),
    .clk_dfr      (clk_dfr),
    .clk_cfg      (clk_cfg),
    .clk_scan     (clk_scan),
    .rst_core_n   (rst_core_n),
    .rst_dfr_n    (rst_dfr_n),
    .rst_cfg_n    (rst_cfg_n),
    .dfr_valid    (dfr_valid),
    .dfr_data     (dfr_data),
    .fft_valid    (fft_valid),
    .fft_symbol   (fft_symbol),
    .fft_data     (fft_data),
    .fft_ready    (fft_ready),
    .fft_ta_valid (fft_ta_valid),
    .fft_ta_data  (fft_ta_data),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .clk_core_out (clk_core_out),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCK GENERATORS
  // The resets start unknown and fall 1 ps later, so that asynchronous clears see an edge in a four-state run.

  initial begin
    #0.001;
    rst_core_n = 1'b0;
    rst_dfr_n = 1'b0;
    rst_cfg_n = 1'b0;
  end

  initial begin
    #0.1;
    forever begin
      if (pll_a_run) begin
        clk_pll_a = 1'b1;
        #(0.001 * real'(pll_a_ps / 2));
        clk_pll_a = 1'b0;
        #(0.001 * real'(pll_a_ps - pll_a_ps / 2));
      end else begin
        clk_pll_a = 1'b0;
        #0.5;
      end
    end
  end

  initial begin
    #0.23;
    forever begin
      clk_pll_b = 1'b1;
      #(0.001 * real'(pll_b_ps / 2));
      clk_pll_b = 1'b0;
      #(0.001 * real'(pll_b_ps - pll_b_ps / 2));
    end
  end

  initial begin
    #0.37;
    forever begin
      if (dfr_run) begin
        clk_dfr = 1'b1;
        #(0.001 * real'(dfr_ps / 2));
        clk_dfr = 1'b0;
        #(0.001 * real'(dfr_ps - dfr_ps / 2));
      end else begin
        clk_dfr = 1'b0;
        #0.1;
      end
    end
  end

  initial begin
    #0.51;
    forever begin
      clk_cfg = 1'b1;
      #(0.001 * real'(cfg_ps / 2));
      clk_cfg = 1'b0;
      #(0.001 * real'(cfg_ps - cfg_ps / 2));
    end
  end

  initial begin
    #0.05;
    forever begin
      clk_scan = 1'b1;
      #(0.001 * real'(scan_ps / 2));
      clk_scan = 1'b0;
      #(0.001 * real'(scan_ps - scan_ps / 2));
    end
  end

  // REPORTING

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    notes++;
    if (notes <= 200)
      $display("NOTE %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int round_real(real value);
    return (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(-value + 0.5);
  endfunction

  // CLOCK MONITORS
  // Every phase of core_clk must be at least half a pll_a period, and a run may also pin its period.

  // The monitors start once the resets have had 40 ns to act, because a run may start from a random state.
  bit      monitors_on = 1'b0;
  longint  core_edge = 0;
  realtime core_rise_time = 0.0;
  realtime core_fall_time = 0.0;
  int      core_expect_ps = 0;
  int      core_class = 0;            // 1: pll_a period, 2: pll_b period
  realtime core_class_time = 0.0;
  realtime clock_switch_time [$];
  int      clock_switch_to [$];

  always @(posedge clk_core_out) begin
    realtime now;
    realtime period;
    int      period_class;
    now = $realtime;
    if (!monitors_on)
      core_rise_time = 0.0;
    if (monitors_on && !test_mode && core_fall_time > 0.0 && (now - core_fall_time) < 0.350)
      fail($sformatf("core_clk low phase of %0.3f ns", now - core_fall_time));
    if (core_rise_time > 0.0) begin
      period = now - core_rise_time;
      if (core_expect_ps > 0 && (period > 0.001 * core_expect_ps + 0.002 || period < 0.001 * core_expect_ps - 0.002))
        fail($sformatf("core_clk period %0.3f ns where %0.3f ns is expected", period, 0.001 * core_expect_ps));
      period_class = 0;
      if (period > 0.001 * pll_a_ps - 0.003 && period < 0.001 * pll_a_ps + 0.003)
        period_class = 1;
      if (period > 0.001 * pll_b_ps - 0.003 && period < 0.001 * pll_b_ps + 0.003)
        period_class = 2;
      if (period_class != 0) begin
        if (core_class != 0 && period_class != core_class) begin
          clock_switch_time.push_back(core_class_time);
          clock_switch_to.push_back(period_class);
        end
        core_class = period_class;
        core_class_time = now;
      end
    end
    core_rise_time = now;
    core_edge++;
  end

  always @(negedge clk_core_out) begin
    if (monitors_on && !test_mode && core_rise_time > 0.0 && ($realtime - core_rise_time) < 0.350)
      fail($sformatf("core_clk high phase of %0.3f ns", $realtime - core_rise_time));
    core_fall_time = $realtime;
  end

  // Outputs that must never be unknown once the resets have acted
  bit check_known = 1'b0;

  always @(negedge clk_cfg) begin
    if (check_known) begin
      if ($isunknown(fft_valid) || $isunknown(fft_symbol) || $isunknown(cfg_ack) || $isunknown(clk_core_out) ||
          $isunknown(scan_out))
        fail($sformatf("control output unknown: fft_valid %b fft_symbol %b cfg_ack %b clk_core_out %b scan_out %b",
                       fft_valid, fft_symbol, cfg_ack, clk_core_out, scan_out));
    end
  end

  // FFT PORT AFTER A CORE RESET
  // fft_valid must be low from the first core_clk edge after rst_core_n rises. The lanes restart for
  // more than four edges after that, so no sample can be due in the edges checked here.

  int release_edges = 0;
  bit release_watch = 1'b0;

  always @(posedge rst_core_n) begin
    release_edges = 0;
    release_watch = 1'b1;
  end

  always @(posedge clk_core_out)
    if (release_watch) begin
      release_edges++;
      if (release_edges > 4)
        release_watch = 1'b0;
    end

  always @(negedge clk_core_out)
    if (monitors_on && release_watch && release_edges >= 1 && rst_core_n === 1'b1 && !test_mode && fft_valid !== '0)
      fail($sformatf("fft_valid %b after core_clk edge %0d from the release of rst_core_n", fft_valid, release_edges));

  // REGISTER PORT MONITOR
  // No acknowledge may rise while either side of the port is in reset.

  logic    ack_seen = 1'b0;
  logic    req_seen = 1'b0;
  realtime cfg_reset_time = -100.0;
  realtime core_reset_time = -100.0;

  always @(negedge rst_cfg_n)
    cfg_reset_time = $realtime;

  always @(negedge rst_core_n)
    core_reset_time = $realtime;

  initial
    #40 monitors_on = 1'b1;

  always @(negedge clk_cfg) begin
    if (monitors_on && cfg_ack === 1'b1 && ack_seen === 1'b0) begin
      if (!rst_cfg_n || !rst_core_n)
        fail($sformatf("cfg_ack rose while %s has been asserted for %0.3f ns", !rst_cfg_n ? "rst_cfg_n" : "rst_core_n",
                       $realtime - (!rst_cfg_n ? cfg_reset_time : core_reset_time)));
      if (!cfg_req && !req_seen)
        fail("cfg_ack rose with no request");
    end
    if (monitors_on && cfg_ack === 1'b1 && !rst_cfg_n && ($realtime - cfg_reset_time) > 0.001 * cfg_ps)
      fail("cfg_ack high through a cycle of rst_cfg_n");
    ack_seen = cfg_ack;
    req_seen = cfg_req;
  end

  // REGISTER PORT LATENCY
  // Outside resets and clock pauses each edge of cfg_ack follows the matching edge of cfg_req within
  // 5 cfg_clk and 4 core_clk cycles, counted from the cfg_clk edge that takes the request. A run turns the
  // check on only where neither a reset nor a pause can occur.

  bit      cfg_latency_on = 1'b0;
  realtime cfg_req_rise_time = 0.0;
  realtime cfg_req_fall_time = 0.0;
  real     cfg_latency_worst = 0.0;

  function automatic void check_cfg_latency(input real elapsed, input string what);
    real bound;
    bound = 0.001 * (5 * cfg_ps + 4 * ((core_class == 1) ? pll_a_ps : pll_b_ps));
    if (elapsed > cfg_latency_worst)
      cfg_latency_worst = elapsed;
    if (elapsed > bound)
      fail($sformatf("cfg_ack %s %0.3f ns after cfg_req, the bound is %0.3f ns", what, elapsed, bound));
  endfunction

  always @(posedge cfg_req) begin
    @(posedge clk_cfg);
    cfg_req_rise_time = $realtime;
  end

  always @(negedge cfg_req) begin
    @(posedge clk_cfg);
    cfg_req_fall_time = $realtime;
  end

  always @(posedge cfg_ack)
    if (cfg_latency_on)
      check_cfg_latency($realtime - cfg_req_rise_time, "rose");

  always @(negedge cfg_ack)
    if (cfg_latency_on)
      check_cfg_latency($realtime - cfg_req_fall_time, "fell");

  // Under test_mode the port runs on scan_clk, so its output flop may only move on a rising scan_clk edge.
  always @(cfg_ack)
    if (monitors_on && test_mode && clk_scan !== 1'b1)
      fail("cfg_ack moved on a falling scan_clk edge under test_mode");

  dfe_scoreboard board = new();

  // DEFRAMER
  // Inputs change on the falling edge, and a word is stamped with the index of the rising edge that takes it.

  traffic_t traffic = TRAFFIC_OFF;
  data_t    data_kind = DATA_TONE;
  int       dfr_skew [4] = '{0, 0, 0, 0};
  bit [3:0] traffic_lanes = 4'hF;
  longint   traffic_from = 0;
  int       skip_offset = -1;              // full-rate word left out, counted from each stream's first
  int       sparse_period [4] = '{5, 5, 5, 5};   // dfr_clk cycles from word to word under TRAFFIC_SPARSE
  longint   traffic_until = -1;            // first edge that takes no word, if set
  longint   dfr_edge = 0;
  int       word_budget = -1;
  int       budget_used [4];
  bit       single_word = 1'b0;
  bit       record_words = 1'b0;
  int       offered [4];
  int       lane_index [4];
  bit       log_offers = 1'b0;
  longint   offer_edges [4][$];

  always @(posedge clk_dfr)
    dfr_edge++;

  always @(negedge clk_dfr) begin
    longint    edge_next;
    bit        valid;
    int        value_i;
    int        value_q;
    real       phase;
    dfe_word_t word;
    edge_next = dfr_edge + 1;
    for (int s = 0; s < LANES; s++) begin
      valid = 1'b0;
      case (traffic)
        TRAFFIC_FULL:   valid = edge_next >= traffic_from + dfr_skew[s];
        TRAFFIC_HALF:   valid = (edge_next >= traffic_from + dfr_skew[s]) && ((edge_next + dfr_skew[s]) % 2 == 0);
        TRAFFIC_RANDOM: valid = random_next() % 2 == 1;
        TRAFFIC_SPARSE: valid = (edge_next >= traffic_from + dfr_skew[s]) &&
                                ((edge_next - traffic_from - dfr_skew[s]) % sparse_period[s] == 0);
        default:        valid = 1'b0;
      endcase
      if (traffic == TRAFFIC_FULL && skip_offset >= 0 && edge_next == traffic_from + dfr_skew[s] + skip_offset)
        valid = 1'b0;
      if (!traffic_lanes[s] || (word_budget >= 0 && budget_used[s] >= word_budget) ||
          (traffic_until >= 0 && edge_next >= traffic_until))
        valid = 1'b0;
      if (single_word)
        valid = 1'b1;
      case (data_kind)
        DATA_TONE: begin
          phase = 2.0 * PI * TONE_FREQ * real'(edge_next) + 1.1 * real'(s);
          value_i = round_real(TONE_AMPLITUDE * $cos(phase));
          value_q = round_real(TONE_AMPLITUDE * $sin(phase));
        end
        DATA_INDEX: begin
          value_i = (lane_index[s] & 32'h7FFF) << 8;
          value_q = (s + 1) << 16;
        end
        default: begin
          value_i = int'(random_next());
          value_q = int'(random_next());
        end
      endcase
      dfr_valid[s] = valid;
      dfr_data[48*s +: 48] = {value_i[23:0], value_q[23:0]};
      if (valid) begin
        offered[s]++;
        budget_used[s]++;
        if (data_kind == DATA_INDEX)
          lane_index[s]++;
        if (log_offers)
          offer_edges[s].push_back(edge_next);
        if (record_words) begin
          word.i = int'($signed(value_i[23:0]));
          word.q = int'($signed(value_q[23:0]));
          word.ts = 16'(edge_next);
          board.model.words[s].push_back(word);
        end
      end
    end
    single_word = 1'b0;
  end

  task automatic traffic_set(input traffic_t kind);
    @(negedge clk_dfr);
    traffic_from = dfr_edge + 1;
    traffic = kind;
  endtask

  // FFT ENGINE MODEL
  // Clocked from clk_core_out. Ready and the timing-advance strobe change on the falling edge, and a sample is
  // taken at the next rising edge when valid and ready are both high.

  ready_t   ready_policy [4] = '{READY_HIGH, READY_HIGH, READY_HIGH, READY_HIGH};
  int       ready_percent [4] = '{100, 100, 100, 100};
  bit       ready_hold = 1'b0;
  bit [3:0] ready_held = '0;               // per lane, raised again by the probe bench of the switch pairs
  bit       valid_seen [4];
  bit [3:0] lane_expected = 4'hF;
  bit       ta_pending = 1'b0;
  int       ta_pending_value = 0;
  bit       ta_pending_ignored = 1'b0;
  bit       ta_first_after_reset = 1'b0;
  int       ta_first_value = 0;
  longint   ta_last_edge = 0;

  longint   transfers [4];
  longint   symbols_seen [4];
  longint   last_transfer_edge = 0;
  bit       epoch_open = 1'b0;
  bit       stray_allowed = 1'b1;

  always @(negedge clk_core_out) begin
    longint edge_next;
    bit     ready;
    edge_next = core_edge + 1;
    for (int s = 0; s < LANES; s++) begin
      case (ready_policy[s])
        READY_RANDOM:      ready = (random_next() % 100) < ready_percent[s];
        READY_AFTER_VALID: ready = valid_seen[s] && ((random_next() % 100) < ready_percent[s]);
        default:           ready = 1'b1;
      endcase
      if (ready_hold || ready_held[s])
        ready = 1'b0;
      fft_ready[s] = ready;
      valid_seen[s] = fft_valid[s] === 1'b1;
      if (fft_valid[s] === 1'b1 && !lane_expected[s] && rst_core_n)
        fail($sformatf("fft_valid in disabled lane %0d", s));
      if (fft_valid[s] === 1'b1 && ready)
        take_sample(s, edge_next);
    end

    fft_ta_valid = 1'b0;
    if (ta_first_after_reset && rst_core_n) begin
      fft_ta_valid = 1'b1;
      fft_ta_data = 16'(ta_first_value);
      ta_first_after_reset = 1'b0;
    end else if (ta_pending) begin
      fft_ta_valid = 1'b1;
      fft_ta_data = 16'(ta_pending_value);
      if (!ta_pending_ignored) begin
        board.ta_words.push_back('{edge_next, ta_pending_value});
        ta_last_edge = edge_next;
      end
      ta_pending = 1'b0;
    end
  end

  // With index data no two samples of a lane are equal, so a take that shows the data of
  // the lane's previous take again is a sample taken twice.
  bit        repeat_watch = 1'b0;
  bit        take_seen [4];
  bit [32:0] take_last [4];
  longint    take_last_edge [4];

  task automatic take_sample(input int s, input longint edge_next);
    bit [31:0] word;
    string     marker;
    word = fft_data[32*s +: 32];
    transfers[s]++;
    if (repeat_watch) begin
      marker = "";
      if (fft_symbol[s] === 1'b1)
        marker = ", with fft_symbol both times";
      if (take_seen[s] && take_last[s] == {fft_symbol[s] === 1'b1, word})
        fail($sformatf("lane %0d: sample I %0d Q %0d taken at core edge %0d and again at %0d%s", s,
                       int'($signed(word[31:16])), int'($signed(word[15:0])), take_last_edge[s], edge_next, marker));
      take_seen[s] = 1'b1;
      take_last[s] = {fft_symbol[s] === 1'b1, word};
      take_last_edge[s] = edge_next;
    end
    last_transfer_edge = edge_next;
    if (fft_symbol[s] === 1'b1) begin
      symbols_seen[s]++;
      board.win_first[s].push_back(board.obs_i[s].size());
      board.win_edge[s].push_back(edge_next);
      board.win_time[s].push_back($realtime);
      board.win_last[s].push_back($realtime);
    end else if (board.win_first[s].size() == 0) begin
      if (epoch_open || !stray_allowed)
        fail($sformatf("lane %0d: sample taken outside any window", s));
      return;
    end
    board.win_last[s][board.win_last[s].size() - 1] = $realtime;
    board.obs_i[s].push_back(int'($signed(word[31:16])));
    board.obs_q[s].push_back(int'($signed(word[15:0])));
  endtask

  task automatic ta_send(input int value);
    while (ta_pending)
      @(negedge clk_core_out);
    ta_pending_value = value;
    ta_pending_ignored = 1'b0;
    ta_pending = 1'b1;
    while (ta_pending)
      @(negedge clk_core_out);
  endtask

  // REGISTER PORT HOST

  bit cfg_busy = 1'b0;
  int cfg_waiting = 0;
  int cfg_timeout = 400;
  int cfg_last_cycles = 0;
  bit cfg_back_to_back = 1'b0;
  realtime cfg_end_time = -1.0;

  bit        host_request = 1'b0;
  bit        host_write;
  bit [15:0] host_addr;
  bit [31:0] host_wdata;
  bit [31:0] host_rdata;
  bit        host_ok;

  initial begin
    int count;
    forever begin
      wait (host_request);
      if (!cfg_back_to_back || $realtime != cfg_end_time)
        @(negedge clk_cfg);
      cfg_write = host_write;
      cfg_addr = host_addr;
      cfg_wdata = host_write ? host_wdata : 32'h0;
      cfg_req = 1'b1;
      host_ok = 1'b1;
      count = 0;
      host_rdata = '0;
      do begin
        @(negedge clk_cfg);
        count++;
      end while (cfg_ack !== 1'b1 && count < cfg_timeout);
      if (cfg_ack !== 1'b1) begin
        host_ok = 1'b0;
        fail($sformatf("register port: no acknowledge for %s of 0x%04h", host_write ? "write" : "read", host_addr));
      end
      host_rdata = cfg_rdata;
      cfg_req = 1'b0;
      if (host_ok) begin
        do begin
          @(negedge clk_cfg);
          count++;
        end while (cfg_ack !== 1'b0 && count < 2 * cfg_timeout);
        if (cfg_ack !== 1'b0) begin
          host_ok = 1'b0;
          fail($sformatf("register port: acknowledge stuck after 0x%04h", host_addr));
        end
      end
      cfg_last_cycles = count;
      cfg_end_time = $realtime;
      host_request = 1'b0;
    end
  end

  task automatic cfg_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit ok);
    cfg_waiting++;
    while (cfg_busy)
      @(negedge clk_cfg);
    cfg_waiting--;
    cfg_busy = 1'b1;
    host_write = write;
    host_addr = addr;
    host_wdata = wdata;
    host_request = 1'b1;
    wait (!host_request);
    rdata = host_rdata;
    ok = host_ok;
    cfg_busy = 1'b0;
  endtask

  task automatic cfg_wr(input bit [15:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    bit ok;
    cfg_access(1'b1, addr, data, unused, ok);
  endtask

  task automatic cfg_rd(input bit [15:0] addr, output bit [31:0] data);
    bit ok;
    cfg_access(1'b0, addr, 32'h0, data, ok);
  endtask

  task automatic cfg_expect(input bit [15:0] addr, input bit [31:0] expected, input bit [31:0] mask, input string what);
    bit [31:0] data;
    cfg_rd(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%04h (%s): read 0x%08h, expected 0x%08h under mask 0x%08h", addr, what, data,
                     expected, mask));
  endtask

  // CONFIGURATION SHADOW

  dfe_entry_t entry_shadow [4];
  bit [3:0]   control_lanes = 4'hF;
  bit         control_mode = 1'b0;
  int         control_numerology = 0;

  function automatic dfe_entry_t make_entry(input bit [31:0] step, input int dec_w, input int dec_n, input int fft_log2,
                                            input int cp, input int cp_first);
    dfe_entry_t entry;
    entry.step = step;
    entry.dec_w = dec_w;
    entry.dec_n = dec_n;
    entry.fft_log2 = fft_log2;
    entry.cp = cp;
    entry.cp_first = cp_first;
    return entry;
  endfunction

  function automatic dfe_entry_t reset_entry(input int e);
    case (e)
      0:       return make_entry(32'h0535_5555, 2, 1, 12, 288, 320);
      1:       return make_entry(32'h029A_AAAB, 1, 0, 12, 288, 320);
      2:       return make_entry(32'h014D_5555, 0, 0, 12, 288, 320);
      default: return make_entry(32'h0A6A_AAAB, 2, 2, 12, 288, 320);
    endcase
  endfunction

  function automatic bit [31:0] control_word(input bit [3:0] lanes, input bit mode, input int numerology);
    return {20'h0, lanes, 2'b00, 2'(numerology), 3'b000, mode};
  endfunction

  task automatic control_write(input bit [3:0] lanes, input bit mode, input int numerology);
    control_lanes = lanes;
    control_mode = mode;
    control_numerology = numerology;
    cfg_wr(ADDR_CONTROL, control_word(lanes, mode, numerology));
  endtask

  task automatic program_entry(input int e, input dfe_entry_t entry);
    bit [31:0] value [4];
    entry_shadow[e] = entry;
    value[0] = entry.step;
    value[1] = 32'(entry.dec_w) | (32'(entry.dec_n) << 4);
    value[2] = 32'(entry.fft_log2);
    value[3] = 32'(entry.cp) | (32'(entry.cp_first) << 16);
    for (int j = 0; j < 4; j++)
      cfg_wr(ADDR_TABLE + 16'(16 * e + 4 * j), value[j]);
  endtask

  task automatic wait_status(input bit [31:0] mask, input bit [31:0] value, input real timeout_ns, input string what);
    bit [31:0] data;
    realtime   limit;
    limit = $realtime + timeout_ns;
    cfg_rd(ADDR_STATUS, data);
    while ((data & mask) != value && $realtime < limit)
      cfg_rd(ADDR_STATUS, data);
    if ((data & mask) != value)
      fail($sformatf("STATUS never showed %s (last 0x%08h)", what, data));
  endtask

  // Bench state that rst_core_n clears in the design
  task automatic core_state_reset();
    board.ta_reset();
    control_lanes = 4'hF;
    control_mode = 1'b0;
    control_numerology = 0;
    for (int e = 0; e < 4; e++)
      entry_shadow[e] = reset_entry(e);
    for (int s = 0; s < LANES; s++)
      symbols_seen[s] = 0;
  endtask

  task automatic wait_core_edges(input int count);
    repeat (count)
      @(posedge clk_core_out);
  endtask

  // EPOCHS

  bit epoch_active = 1'b0;

  task automatic epoch_begin(input dfe_entry_t entry, input bit [3:0] mask, input bit tone);
    if (epoch_active)
      epoch_end();
    board.begin_epoch(entry, mask, tone);
    lane_expected = mask;
    record_words = 1'b1;
    epoch_active = 1'b1;
    epoch_open = 1'b1;
  endtask

  task automatic epoch_cut();
    record_words = 1'b0;
    board.cut();
  endtask

  task automatic epoch_request(input int e);
    board.epoch_requests.push_back(entry_shadow[e]);
  endtask

  task automatic epoch_end();
    if (!epoch_active)
      return;
    record_words = 1'b0;
    epoch_active = 1'b0;
    epoch_open = 1'b0;
    board.end_epoch();
  endtask

  // COMMON SEQUENCES

  task automatic release_resets();
    #50;
    rst_cfg_n = 1'b1;
    rst_dfr_n = 1'b1;
    rst_core_n = 1'b1;
    core_state_reset();
    #100;
    check_known = 1'b1;
  endtask

  // Restarts the lanes on a programmed entry: lanes off, entry written, lanes on.
  task automatic start_epoch(input dfe_entry_t entry, input bit [3:0] mask, input bit mode, input bit tone);
    control_write(4'h0, control_mode, control_numerology);
    program_entry(control_numerology, entry);
    epoch_begin(entry, mask, tone);
    control_write(mask, mode, control_numerology);
  endtask

  task automatic drain(input int quiet_edges);
    longint limit;
    traffic = TRAFFIC_OFF;
    limit = core_edge + 200000;
    wait_core_edges(quiet_edges);
    while (core_edge - last_transfer_edge < quiet_edges && core_edge < limit)
      wait_core_edges(16);
  endtask

  // Protocol of the specification for entering mode W: request, wait for STATUS, then full rate.
  task automatic enter_mode_w();
    control_write(control_lanes, 1'b1, control_numerology);
    cfg_expect(ADDR_STATUS, 32'h2, 32'h3, "STATUS right after a mode W request under traffic");
    wait_status(32'h1, 32'h1, 20000.0, "mode W");
    traffic_set(TRAFFIC_FULL);
  endtask

  task automatic enter_mode_n();
    traffic_set(TRAFFIC_HALF);
    control_write(control_lanes, 1'b0, control_numerology);
    cfg_expect(ADDR_STATUS, 32'h3, 32'h3, "STATUS right after a mode N request under traffic");
    wait_status(32'h1, 32'h0, 20000.0, "mode N");
  endtask

  task automatic request_numerology(input int e);
    epoch_request(e);
    control_write(control_lanes, control_mode, e);
    cfg_expect(ADDR_STATUS, 32'h40, 32'h40, "STATUS right after a numerology request under traffic");
  endtask

  task automatic expect_no_drops(input string what);
    for (int s = 0; s < LANES; s++)
      cfg_expect(ADDR_DROP + 16'(4 * s), 32'h0, 32'hFF, $sformatf("DROP %0d after %s", s, what));
    cfg_expect(ADDR_EVENTS, 32'h0, 32'hF, $sformatf("EVENTS drop bits after %s", what));
  endtask

  // Small entries for short runs
  function automatic dfe_entry_t entry_245(input int fft_log2, input int cp, input int cp_first);
    return make_entry(32'h029A_AAAB, 1, 0, fft_log2, cp, cp_first);
  endfunction

  function automatic dfe_entry_t entry_491(input int fft_log2, input int cp, input int cp_first);
    return make_entry(32'h014D_5555, 0, 0, fft_log2, cp, cp_first);
  endfunction

  function automatic dfe_entry_t entry_122(input int fft_log2, input int cp, input int cp_first);
    return make_entry(32'h0535_5555, 2, 1, fft_log2, cp, cp_first);
  endfunction

  // TESTS

  // +mode=n runs it in mode N from reset, with PLL A stopped once STATUS shows the mode. Entry 2 cannot be
  // used in N, so the second numerology keeps 245.76 Msps with the frame of the W run's entry 2.
  task automatic test_workload();
    real from_ns;
    real to_ns;
    bit [31:0] data;
    string mode_text;
    if (!$value$plusargs("mode=%s", mode_text))
      mode_text = "w";
    if (mode_text != "w" && mode_text != "n")
      fail($sformatf("workload: mode %s is neither w nor n", mode_text));
    watchdog_ns = 30000.0;
    release_resets();
    if (mode_text == "n") begin
      start_epoch(entry_245(4, 20, 24), 4'hF, 1'b0, 1'b1);
      program_entry(2, entry_245(5, 20, 26));
      traffic_set(TRAFFIC_HALF);
      wait_status(32'h1, 32'h0, 20000.0, "mode N");
      pll_a_run = 1'b0;
      wait_status(32'hF00, 32'hF00, 2000.0, "every lane spaced 2");
      core_expect_ps = pll_b_ps;
    end else begin
      start_epoch(entry_245(4, 20, 24), 4'hF, 1'b1, 1'b1);
      program_entry(2, entry_491(5, 20, 26));
      traffic_set(TRAFFIC_HALF);
      wait_status(32'h1, 32'h1, 20000.0, "mode W");
      traffic_set(TRAFFIC_FULL);
    end
    request_numerology(2);
    wait_status(32'h70, 32'h20, 20000.0, "numerology 2 in the readers");
    from_ns = $realtime;
    #4000;
    to_ns = $realtime;
    core_expect_ps = 0;
    drain(400);
    epoch_end();
    expect_no_drops("the workload");
    cfg_rd(ADDR_WINDOWS, data);
    if (data[15:0] != 16'(symbols_seen[0]))
      fail($sformatf("WINDOWS reads %0d, lane 0 took %0d first samples", data[15:0], symbols_seen[0]));
    $display("FIGURE workload_from_ns %0.1f", from_ns);
    $display("FIGURE workload_to_ns %0.1f", to_ns);
  endtask

  // Lane capacity. With step 1.0 and decimation 1 every word read gives one output at mu = 0 (tau lags the
  // samples once words are dropped), so the outputs count the reads exactly and each output carries the
  // index of its word. Window starts then sit exactly cp + N reads apart.
  task automatic test_throughput(input bit mode_w);
    dfe_entry_t entry;
    int         span;
    int         first_window;
    int         last_window;
    int         start_a;
    int         start_b;
    int         k;
    int         drops_first;
    int         drops_last;
    int         base;
    real        rate;
    real        total;
    real        cycles;
    real        core_ns;
    watchdog_ns = $realtime + 30000.0;
    release_resets();
    entry = make_entry(32'h0100_0000, 0, 0, 6, 16, 16);
    // A step shorter than the input spacing loads the Farrow's input queue, for the queue case
    if ($value$plusargs("throughput_step=%h", entry.step))
      note($sformatf("throughput with a step of %08h", entry.step));
    core_ns = mode_w ? 0.001 * pll_a_ps : 0.001 * pll_b_ps;

    if (mode_w) begin
      start_epoch(entry_245(4, 20, 24), 4'hF, 1'b1, 1'b1);
      traffic_set(TRAFFIC_HALF);
      wait_status(32'h1, 32'h1, 20000.0, "mode W");
      drain(200);
      epoch_end();
    end

    // Fill every FIFO with 32 words while the lanes are off, then hold clk_dfr so no gap enters the stamps.
    // The deframer then runs just below the lane's capacity. The FIFOs fill while the lanes prime and
    // drain slowly afterwards, and never drop a word: a gap would give one output for each output time
    // in it, not one for each word.
    control_write(4'h0, mode_w, 0);
    program_entry(0, entry);
    dfr_ps = mode_w ? 1422 : 2716;
    data_kind = DATA_INDEX;
    for (int s = 0; s < LANES; s++) begin
      lane_index[s] = 0;
      budget_used[s] = 0;
    end
    word_budget = 32;
    epoch_begin(entry, 4'hF, 1'b0);
    record_words = 1'b0;
    traffic_set(TRAFFIC_FULL);
    do
      @(posedge clk_dfr);
    while (budget_used[0] < 32 || budget_used[LANES-1] < 32);
    // The word for the next edge is set up at this falling edge, and the clock stops after it
    word_budget = -1;
    @(negedge clk_dfr);
    dfr_run = 1'b0;
    control_write(4'hF, mode_w, 0);
    dfr_run = 1'b1;

    cycles = mode_w ? 11000.0 : 10500.0;
    #(core_ns * cycles + 1500.0);
    drain(300);
    epoch_active = 1'b0;
    epoch_open = 1'b0;

    total = 0.0;
    for (int s = 0; s < LANES; s++) begin
      if (board.win_first[s].size() < 4) begin
        fail($sformatf("throughput: lane %0d shows only %0d windows", s, board.win_first[s].size()));
        continue;
      end

      // Each sample is its word, and the drop count before it never falls
      drops_first = 0;
      drops_last = 0;
      for (int w = 0; w < board.win_first[s].size(); w++) begin
        for (int i = 0; i < board.observed_length(s, w); i++) begin
          k = dfe_window_start(entry, w, 0) + i;
          if (board.obs_q[s][board.win_first[s][w] + i] != 256 * (s + 1))
            fail($sformatf("throughput lane %0d window %0d sample %0d: Q %0d, expected %0d", s, w, i,
                           board.obs_q[s][board.win_first[s][w] + i], 256 * (s + 1)));
          base = board.obs_i[s][board.win_first[s][w] + i] - k;
          if (w == 0 && i == 0) begin
            drops_first = base;
            drops_last = base;
          end
          if (base < drops_last)
            fail($sformatf("throughput lane %0d window %0d sample %0d: word %0d follows a later word", s, w, i,
                           board.obs_i[s][board.win_first[s][w] + i]));
          drops_last = base;
        end
      end
      if (drops_last != drops_first)
        fail($sformatf("throughput lane %0d: %0d drops, where the step 1.0 method needs none", s, drops_last - drops_first));

      // Measure from the second window to the last that is at least the span away
      first_window = 1;
      last_window = -1;
      for (int w = first_window + 1; w < board.win_first[s].size(); w++)
        if ((board.win_time[s][w] - board.win_time[s][first_window]) >= cycles * core_ns * 0.92)
          last_window = w;
      if (last_window < 0) begin
        fail($sformatf("throughput lane %0d: windows span less than the measurement", s));
        continue;
      end
      if ((board.win_time[s][last_window] - board.win_time[s][first_window]) < 10000.0 * core_ns)
        fail($sformatf("throughput lane %0d: measured over fewer than 10000 core cycles", s));
      start_a = dfe_window_start(entry, first_window, 0);
      start_b = dfe_window_start(entry, last_window, 0);
      rate = real'(start_b - start_a) / (board.win_time[s][last_window] - board.win_time[s][first_window]);
      note($sformatf("throughput lane %0d: %0d reads in %0.3f ns (%0.1f core cycles), %0.5f per core cycle, %0d drops seen",
                     s, start_b - start_a, board.win_time[s][last_window] - board.win_time[s][first_window],
                     (board.win_time[s][last_window] - board.win_time[s][first_window]) / core_ns,
                     real'(start_b - start_a) / ((board.win_time[s][last_window] - board.win_time[s][first_window]) / core_ns),
                     drops_last - drops_first));
      // A lane reads at most every other cycle, and only from a FIFO that holds a word
      if (real'(start_b - start_a) / ((board.win_time[s][last_window] - board.win_time[s][first_window]) / core_ns) < 0.4995)
        fail($sformatf("throughput lane %0d: fewer reads than one every other cycle, so the FIFO ran empty", s));
      total = total + rate;
    end
    $display("FIGURE throughput_%s_gsps %0.4f", mode_w ? "w" : "n", total);
    dfr_ps = 1563;
  endtask

  // W to N and back under traffic, with register transfers running through both switches.
  bit storm_on = 1'b0;
  int storm_count = 0;

  task automatic register_storm();
    bit [31:0] pattern;
    bit [31:0] data;
    while (storm_on) begin
      while (cfg_waiting > 0 || cfg_busy)
        @(negedge clk_cfg);
      pattern = 32'h5A00_0000 | 32'(storm_count);
      cfg_back_to_back = 1'b1;
      cfg_wr(ADDR_TABLE + 16'h30, pattern);
      cfg_rd(ADDR_TABLE + 16'h30, data);
      cfg_back_to_back = 1'b0;
      if (data != pattern)
        fail($sformatf("STEP 3 read 0x%08h after writing 0x%08h during a mode switch", data, pattern));
      storm_count++;
    end
  endtask

  // A mode switch must fall where every reader sits at a slot boundary: after the last sample of a slot's
  // last window (or the restart) and no later than the first sample of the next slot's first window.
  task automatic check_switch_at_slot_edge(input int index);
    realtime when;
    realtime slot_end;
    realtime next_start;
    int      windows;
    bit      found;
    string   where;
    string   target;
    if (index >= clock_switch_time.size()) begin
      fail($sformatf("core_clk switch %0d not seen", index));
      return;
    end
    when = clock_switch_time[index];
    windows = board.win_time[0].size();
    found = 1'b0;
    for (int w = 0; w <= windows; w += SLOT_SYMBOLS) begin
      slot_end = (w == 0) ? board.epoch_start_time : board.win_last[0][w-1];
      next_start = (w < windows) ? board.win_time[0][w] + 25.0 : 1.0e12;
      if (when >= slot_end - 5.0 && when <= next_start) begin
        found = 1'b1;
        where = "readers idle";
        if (w < windows && when > board.win_time[0][w] - 25.0)
          where = "with its first sample";
        target = (clock_switch_to[index] == 1) ? "pll_a" : "pll_b";
        note($sformatf("core_clk switched to %s at %0.3f ns, at the boundary before lane 0 window %0d (%s)", target, when,
                       w, where));
      end
    end
    if (!found)
      fail($sformatf("core_clk switch at %0.3f ns falls inside a slot", when));
  endtask

  // With +cycles=N each mode is held longer, so that the run lasts at least N core_clk cycles.
  int unsigned switch_cycles = 0;

  task automatic hold_until_cycle(input longint cycle);
    while (core_edge < cycle)
      wait_core_edges(64);
  endtask

  task automatic test_mode_switch();
    void'($value$plusargs("cycles=%d", switch_cycles));
    watchdog_ns = 30000.0 + 1.4 * real'(switch_cycles);
    release_resets();
    start_epoch(entry_245(4, 20, 24), 4'hF, 1'b1, 1'b1);
    traffic_set(TRAFFIC_HALF);
    wait_status(32'h1, 32'h1, 20000.0, "mode W");
    traffic_set(TRAFFIC_FULL);
    #600;
    ta_send(3);
    #600;
    hold_until_cycle(switch_cycles / 3);

    storm_on = 1'b1;
    fork
      register_storm();
    join_none
    enter_mode_n();
    wait_status(32'hF00, 32'hF00, 2000.0, "every lane spaced 2");
    #800;
    hold_until_cycle(2 * switch_cycles / 3);
    ta_send(1);
    enter_mode_w();
    #1500;
    storm_on = 1'b0;
    #200;
    hold_until_cycle(switch_cycles);
    drain(400);
    epoch_end();
    expect_no_drops("the mode switches");
    note($sformatf("%0d register write and read pairs ran through the switches", storm_count));
    note($sformatf("mode_switch ran %0d core_clk cycles", core_edge));
    if (clock_switch_time.size() != 3)
      fail($sformatf("%0d core_clk switches seen, 3 expected", clock_switch_time.size()));
    for (int j = 0; j < clock_switch_time.size() && j < 3; j++)
      check_switch_at_slot_edge(j);
  endtask

  // Mode switches under traffic on entries 0, 1 and 3 of the reset table, one epoch each (+entry=E runs E
  // alone). Each entry keeps its step and codes and gets a short frame. The lanes restart on it with the other
  // mode requested, so the first of its five switches falls at the restart. The streams are skewed so that
  // each lane meets the rate step at another phase of its decimation.
  task automatic test_decimation_switch();
    int         entries [$];
    int         table_entry;
    int         first_switch;
    int         spacing;
    dfe_entry_t entry;
    real        worst;
    if ($value$plusargs("entry=%d", table_entry))
      entries = '{table_entry};
    else
      entries = '{0, 1, 3};
    watchdog_ns = 60000.0 * real'(entries.size());
    release_resets();
    for (int s = 0; s < LANES; s++)
      dfr_skew[s] = s;

    foreach (entries[j]) begin
      table_entry = entries[j];
      entry = reset_entry(table_entry);
      entry.fft_log2 = 4;
      entry.cp = 16;
      entry.cp_first = 20;

      // Entry 3 keeps decimation 4 in both modes, but the rate step still halves the input spacing under the
      // half-band taps, so it is switched too. Only an entry that one of the modes cannot use is refused.
      for (int spaced2 = 0; spaced2 < 2; spaced2++) begin
        spacing = (spaced2 + 1) << dfe_decim_of(entry, spaced2);
        if (longint'(entry.step) < (longint'(spacing) << 24))
          fail($sformatf("entry %0d cannot be used in mode %s: step %0.3f dfr periods, spacing %0d", table_entry,
                         spaced2 ? "N" : "W", real'(entry.step) / 16777216.0, spacing));
      end

      // Restart on the entry with the other mode requested
      first_switch = clock_switch_time.size();
      control_write(4'h0, control_mode, table_entry);
      start_epoch(entry, 4'hF, !control_mode, 1'b1);
      traffic_set(TRAFFIC_HALF);
      if (control_mode) begin
        wait_status(32'h1, 32'h1, 20000.0, "mode W");
        traffic_set(TRAFFIC_FULL);
      end else begin
        wait_status(32'h1, 32'h0, 20000.0, "mode N");
        wait_status(32'hF00, 32'hF00, 2000.0, "every lane spaced 2");
      end
      #1500;

      // Two rounds, so the rate steps meet other phases
      for (int step = 0; step < 4; step++) begin
        if (control_mode) begin
          enter_mode_n();
          wait_status(32'hF00, 32'hF00, 2000.0, "every lane spaced 2");
          #(1200.0 + 700.0 * real'(step / 2));
        end else begin
          enter_mode_w();
          #(1500.0 + 900.0 * real'(step / 2));
        end
      end
      drain(400);
      epoch_end();

      // Per-entry results
      expect_no_drops($sformatf("the mode switches on entry %0d", table_entry));
      worst = board.epoch_worst_phase;
      $display("FIGURE decimation_switch_entry%0d_timing_error %0.5f", table_entry, worst / 64.0);
      note($sformatf("entry %0d: worst timing error %0.5f output samples, %0.2f of the 1/64-sample limit", table_entry,
                     worst / 64.0, worst));
      if (clock_switch_time.size() - first_switch != 5)
        fail($sformatf("entry %0d: %0d core_clk switches seen, 5 expected", table_entry,
                       clock_switch_time.size() - first_switch));
      for (int k = first_switch; k < clock_switch_time.size() && k < first_switch + 5; k++)
        check_switch_at_slot_edge(k);
    end

    for (int s = 0; s < LANES; s++)
      dfr_skew[s] = 0;
  endtask

  task automatic test_numerology();
    watchdog_ns = 30000.0;
    release_resets();
    start_epoch(entry_245(4, 20, 24), 4'hF, 1'b1, 1'b1);
    program_entry(2, entry_491(5, 20, 26));
    program_entry(1, entry_245(6, 18, 22));
    program_entry(3, entry_122(4, 16, 20));
    traffic_set(TRAFFIC_HALF);
    wait_status(32'h1, 32'h1, 20000.0, "mode W");
    traffic_set(TRAFFIC_FULL);
    request_numerology(2);
    wait_status(32'h70, 32'h20, 20000.0, "numerology 2 in the readers");
    request_numerology(1);
    wait_status(32'h70, 32'h10, 20000.0, "numerology 1 in the readers");
    #1000;
    drain(400);
    epoch_end();
    expect_no_drops("the numerology switches");
  endtask

  // The same symbol moves in every lane while the streams are skewed and the word sweeps across the deadline.
  task automatic test_timing_advance();
    int        distances [8] = '{7, 6, 8, 5, 7, 9, 6, 4};
    int        distance;
    int        histogram [16];
    int        assumed;
    int        value;
    int        cp;
    longint    predicted;
    int        seen;
    bit [31:0] data;
    watchdog_ns = 30000.0;
    release_resets();
    for (int s = 0; s < LANES; s++)
      dfr_skew[s] = s;
    start_epoch(entry_245(4, 24, 28), 4'hF, 1'b0, 1'b1);
    traffic_set(TRAFFIC_HALF);
    while (board.win_edge[0].size() < 3)
      wait_core_edges(8);

    // In mode N at 245.76 Msps an output sample takes exactly 3 core cycles, so a window whose offset grows by
    // one starts 3 cycles earlier. The word is aimed at the first sample of the window as it moves.
    assumed = 0;
    for (int n = 0; n < 48; n++) begin
      seen = board.win_edge[0].size();
      cp = (seen % SLOT_SYMBOLS == 0) ? 28 : 24;
      value = (n >= 40) ? 11 : ((assumed < 8) ? assumed + 1 : 0);
      predicted = board.win_edge[0][seen-1] + 3 * (16 + cp + assumed - dfe_clamp_offset(value, cp));
      distance = distances[n % 8];

      // A smaller offset starts the window later, so that word is sent early and is not part of the sweep.
      if (dfe_clamp_offset(value, cp) < assumed)
        distance = 100;
      while (core_edge + 1 < predicted - distance && board.win_edge[0].size() == seen)
        @(negedge clk_core_out);
      if (board.win_edge[0].size() == seen) begin
        if (n % 7 == 3) begin
          ta_send((value + 4) % 8);
          wait_core_edges(1);
        end
        ta_send(value);
      end
      while (board.win_edge[0].size() == seen)
        wait_core_edges(1);
      assumed = board.ta_initial;
      for (int j = 0; j < board.ta_words.size(); j++)
        if (board.ta_words[j].cycle <= board.win_edge[0][seen] - 7)
          assumed = board.ta_words[j].value;
      assumed = dfe_clamp_offset(assumed, (seen % SLOT_SYMBOLS == 0) ? 28 : 24);
      if (n == 39) begin
        cfg_rd(ADDR_EVENTS, data);
        if (data[4])
          fail("EVENTS[4] set before any word above the CP limit");
      end
    end
    #300;
    drain(400);
    epoch_end();
    cfg_rd(ADDR_EVENTS, data);
    if (!data[4])
      fail("EVENTS[4] not set after windows used a word above cp - 16");

    note($sformatf("timing advance: a word moved a window from %0d core cycles before its first sample, none moved one from %0d or fewer",
                   board.ta_least_used, board.ta_most_unused));
    for (int j = 0; j < 16; j++)
      histogram[j] = 0;
    for (int j = 0; j < board.ta_words.size(); j++)
      for (int w = 0; w < board.win_edge[0].size(); w++)
        if (board.win_edge[0][w] > board.ta_words[j].cycle) begin
          distance = int'(board.win_edge[0][w] - board.ta_words[j].cycle);
          if (distance < 16)
            histogram[distance]++;
          break;
        end
    for (int j = 1; j < 16; j++)
      if (histogram[j] != 0)
        note($sformatf("timing advance: %0d words arrived %0d core cycles before the next first sample", histogram[j], j));
    for (int s = 0; s < LANES; s++)
      dfr_skew[s] = 0;
  endtask

  task automatic test_ready();
    watchdog_ns = 30000.0;
    release_resets();
    ready_policy[0] = READY_RANDOM;
    ready_percent[0] = 55;
    ready_policy[1] = READY_RANDOM;
    ready_percent[1] = 85;
    ready_policy[2] = READY_RANDOM;
    ready_percent[2] = 70;
    ready_policy[3] = READY_AFTER_VALID;
    ready_percent[3] = 80;
    start_epoch(entry_245(4, 20, 24), 4'hF, 1'b0, 1'b1);
    traffic_set(TRAFFIC_HALF);
    #4000;
    drain(600);
    epoch_end();

    ready_policy[0] = READY_AFTER_VALID;
    ready_percent[0] = 100;
    traffic_lanes = 4'hE;
    start_epoch(entry_245(5, 20, 24), 4'hE, 1'b0, 1'b1);
    traffic_set(TRAFFIC_HALF);
    #2500;
    drain(600);
    epoch_end();
    traffic_lanes = 4'hF;
    expect_no_drops("random ready");
  endtask

  // One reset at a time under traffic, each followed by an access in its first cycle.
  task automatic test_resets_alone();
    bit [31:0] data;
    bit        ok;
    int        low;
    int        high;
    longint    assert_edge;
    watchdog_ns = 30000.0;
    release_resets();
    start_epoch(entry_245(4, 24, 28), 4'hF, 1'b1, 1'b1);
    traffic_set(TRAFFIC_HALF);
    wait_status(32'h1, 32'h1, 20000.0, "mode W");
    traffic_set(TRAFFIC_FULL);
    #500;

    // rst_cfg_n alone: the core keeps pll_a and no sample is lost
    core_expect_ps = pll_a_ps;
    @(negedge clk_cfg);
    #1.3;
    rst_cfg_n = 1'b0;
    #20;
    rst_cfg_n = 1'b1;
    cfg_access(1'b0, ADDR_ID, 32'h0, data, ok);
    if (data != ID_VALUE)
      fail($sformatf("ID read in the first cycle after rst_cfg_n gave 0x%08h", data));
    cfg_expect(ADDR_CONTROL, control_word(4'hF, 1'b1, 0), 32'hFFFF_FFFF, "CONTROL after rst_cfg_n");
    #800;
    core_expect_ps = 0;
    expect_no_drops("rst_cfg_n");

    // rst_core_n alone under full-rate traffic: drops are counted, the first accesses are ignored
    epoch_cut();
    for (int s = 0; s < LANES; s++)
      offer_edges[s].delete();
    log_offers = 1'b1;
    @(negedge clk_dfr);
    #0.2;
    assert_edge = dfr_edge;
    rst_core_n = 1'b0;
    ready_hold = 1'b1;
    #20;
    rst_core_n = 1'b1;
    core_state_reset();
    traffic = TRAFFIC_OFF;
    single_word = 1'b1;
    ta_first_value = 5;
    ta_first_after_reset = 1'b1;
    ready_hold = 1'b0;
    cfg_access(1'b0, ADDR_CONTROL, 32'h0, data, ok);
    if (data != CONTROL_RESET)
      fail($sformatf("CONTROL read in the first cycle after rst_core_n gave 0x%08h", data));
    log_offers = 1'b0;
    #300;
    for (int s = 0; s < LANES; s++) begin
      low = 0;
      high = 0;
      for (int j = 0; j < offer_edges[s].size(); j++) begin
        if (offer_edges[s][j] >= assert_edge + 3)
          low++;
        if (offer_edges[s][j] >= assert_edge + 1)
          high++;
      end
      cfg_rd(ADDR_DROP + 16'(4 * s), data);
      if (data[7:0] < 8'(low) || data[7:0] > 8'(high))
        fail($sformatf("DROP %0d after rst_core_n reads %0d, expected %0d to %0d", s, data[7:0], low, high));
      else
        note($sformatf("DROP %0d after rst_core_n reads %0d (%0d to %0d allowed)", s, data[7:0], low, high));
    end
    if (core_class != 2)
      fail("core_clk not on pll_b after rst_core_n");

    // A new start after rst_core_n: the word given in the first core cycle must not have moved any window
    start_epoch(entry_245(4, 24, 28), 4'hF, 1'b0, 1'b1);
    traffic_set(TRAFFIC_HALF);
    #2000;

    // rst_dfr_n alone, with the lanes off so the FIFOs hold words: the flush empties them, the drop counters clear,
    // and the word offered in the first dfr_clk cycle after release is dropped uncounted.
    epoch_cut();
    control_write(4'h0, 1'b0, 0);
    #400;
    for (int s = 0; s < LANES; s++) begin
      cfg_rd(ADDR_DROP + 16'(4 * s), data);
      if (data[7:0] == 0)
        fail($sformatf("DROP %0d did not count while lane %0d was off and its FIFO full", s, s));
    end
    @(negedge clk_dfr);
    #0.3;
    rst_dfr_n = 1'b0;
    #10;
    rst_dfr_n = 1'b1;
    traffic = TRAFFIC_OFF;
    single_word = 1'b1;
    #200;
    expect_no_drops_after_dfr_reset();
    epoch_begin(entry_245(4, 24, 28), 4'hF, 1'b1);
    control_write(4'hF, 1'b0, 0);
    traffic_set(TRAFFIC_HALF);
    #2000;
    drain(400);
    epoch_end();
  endtask

  task automatic expect_no_drops_after_dfr_reset();
    for (int s = 0; s < LANES; s++)
      cfg_expect(ADDR_DROP + 16'(4 * s), 32'h0, 32'hFF, $sformatf("DROP %0d after rst_dfr_n", s));
  endtask

  // A transfer with the resets asserted in one of its cycles. Which: 0 all three, 1 rst_cfg_n, 2 rst_core_n.
  task automatic transfer_with_reset(input int which, input int at_cycle, input bit [31:0] pattern);
    int        cycle;
    bit        asserted;
    bit        request_at_release;
    bit        acked;
    bit [31:0] data;
    bit [31:0] expected;
    int        errors_before;
    errors_before = errors;
    while (cfg_busy)
      @(negedge clk_cfg);
    cfg_busy = 1'b1;
    @(negedge clk_cfg);
    cfg_write = 1'b1;
    cfg_addr = ADDR_TABLE + 16'h30;
    cfg_wdata = pattern;
    cfg_req = 1'b1;
    cycle = 0;
    asserted = 1'b0;
    acked = 1'b0;
    request_at_release = 1'b0;
    while (cycle < 600) begin
      if (cycle == at_cycle) begin
        #0.7;
        if (which != 2)
          rst_cfg_n = 1'b0;
        if (which != 1)
          rst_core_n = 1'b0;
        if (which == 0)
          rst_dfr_n = 1'b0;
        asserted = 1'b1;
      end
      @(negedge clk_cfg);
      cycle++;
      if (cycle == at_cycle + 4) begin
        #0.7;
        request_at_release = cfg_req;
        rst_cfg_n = 1'b1;
        rst_core_n = 1'b1;
        rst_dfr_n = 1'b1;
        if (which != 1)
          core_state_reset();
      end
      if (cfg_req && cfg_ack === 1'b1) begin
        cfg_req = 1'b0;
        acked = 1'b1;
      end
      if (acked && cfg_ack === 1'b0 && cycle > at_cycle + 4)
        break;
    end
    cfg_busy = 1'b0;
    if (errors != errors_before)
      note($sformatf("the errors above come from reset %s asserted in cycle %0d of a write",
                     which == 0 ? "all" : (which == 1 ? "rst_cfg_n" : "rst_core_n"), at_cycle));
    if (!acked || cfg_ack !== 1'b0)
      fail($sformatf("transfer with reset %0d in cycle %0d never completed", which, at_cycle));
    if (which == 1)
      expected = pattern;
    else
      expected = request_at_release ? pattern : 32'h0A6A_AAAB;
    cfg_rd(ADDR_TABLE + 16'h30, data);
    if (data != expected)
      fail($sformatf("reset %s in cycle %0d of a write: STEP 3 reads 0x%08h, expected 0x%08h (request %s at release)",
                     which == 0 ? "all" : (which == 1 ? "rst_cfg_n" : "rst_core_n"), at_cycle, data, expected,
                     request_at_release ? "high" : "low"));
    cfg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a reset in a transfer");
  endtask

  task automatic check_reset_values(input string what);
    bit [15:0]  addr [$];
    bit [31:0]  value [$];
    bit [31:0]  mask [$];
    dfe_entry_t entry;
    addr = '{ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_EVENTS, ADDR_WINDOWS};
    value = '{ID_VALUE, CONTROL_RESET, 32'h0, 32'h0, 32'h0};
    mask = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h1FFF, 32'h1F, 32'hFFFF_FFFF};
    for (int s = 0; s < LANES; s++) begin
      addr.push_back(ADDR_DROP + 16'(4 * s));
      value.push_back(32'h0);
      mask.push_back(32'hFFFF_FFFF);
    end
    for (int e = 0; e < 4; e++) begin
      entry = reset_entry(e);
      addr.push_back(ADDR_TABLE + 16'(16 * e));
      value.push_back(entry.step);
      addr.push_back(ADDR_TABLE + 16'(16 * e + 4));
      value.push_back(32'(entry.dec_w) | (32'(entry.dec_n) << 4));
      addr.push_back(ADDR_TABLE + 16'(16 * e + 8));
      value.push_back(32'(entry.fft_log2));
      addr.push_back(ADDR_TABLE + 16'(16 * e + 12));
      value.push_back(32'(entry.cp) | (32'(entry.cp_first) << 16));
      repeat (4)
        mask.push_back(32'hFFFF_FFFF);
    end
    for (int j = 0; j < addr.size(); j++)
      cfg_expect(addr[j], value[j], mask[j], what);
  endtask

  task automatic test_resets_together();
    realtime limit;
    watchdog_ns = 30000.0;
    release_resets();

    // Random start state
    data_kind = DATA_RANDOM;
    ready_policy[0] = READY_RANDOM;
    ready_percent[0] = 50;
    ready_policy[1] = READY_RANDOM;
    ready_percent[1] = 30;
    control_write(4'hF, 1'b0, 0);
    program_entry(0, make_entry(random_next(), 1, 0, 4, 16 + random_next() % 8, 20 + random_next() % 8));
    control_write(4'hF, 1'b0, 0);
    traffic_set(TRAFFIC_RANDOM);
    limit = $realtime + 1500.0 + real'(random_next() % 500);
    while ($realtime < limit) begin
      cfg_wr(ADDR_TABLE + 16'(16 * (random_next() % 4) + 4 * (random_next() % 4)), random_next());
      ta_send(random_next() % 32);
    end
    @(negedge clk_dfr);
    #(0.001 * real'(random_next() % 1000));
    rst_core_n = 1'b0;
    rst_dfr_n = 1'b0;
    rst_cfg_n = 1'b0;
    #20;
    rst_core_n = 1'b1;
    rst_dfr_n = 1'b1;
    rst_cfg_n = 1'b1;
    core_state_reset();
    traffic = TRAFFIC_OFF;
    data_kind = DATA_TONE;
    ready_policy[0] = READY_HIGH;
    ready_policy[1] = READY_HIGH;
    #100;
    check_reset_values("after all resets from a random state");

    start_epoch(entry_245(4, 20, 24), 4'hF, 1'b0, 1'b1);
    traffic_set(TRAFFIC_HALF);
    #2000;
    drain(400);
    epoch_end();

    // A clean transfer gives the length, then each of its cycles takes the resets once
    cfg_wr(ADDR_TABLE + 16'h30, 32'h0A6A_AAAB);
    note($sformatf("register write takes %0d cfg_clk cycles from request to idle", cfg_last_cycles));
    for (int which = 0; which < 3; which++)
      for (int j = 0; j <= cfg_last_cycles + 1; j++)
        transfer_with_reset(which, j, 32'h1234_0000 | 32'(which << 8) | 32'(j));
    cfg_wr(ADDR_TABLE + 16'h30, 32'h0A6A_AAAB);
    check_reset_values("after the transfer resets");
  endtask

  // FRAME e holds fft_log2 clamped to 4 to 12, so every written value reads back clamped
  task automatic check_frame_clamp(input int e);
    bit [31:0] data;
    int        expected;
    for (int f = 0; f <= 15; f++) begin
      expected = (f < 4) ? 4 : ((f > 12) ? 12 : f);
      cfg_wr(ADDR_TABLE + 16'(16 * e + 8), 32'hFFFF_FFF0 | 32'(f));
      cfg_rd(ADDR_TABLE + 16'(16 * e + 8), data);
      if (data != 32'(expected))
        fail($sformatf("FRAME %0d reads 0x%08h after writing fft_log2 %0d, expected %0d", e, data, f, expected));
    end
    cfg_wr(ADDR_TABLE + 16'(16 * e + 8), 32'h0000_000F);
    cfg_expect(ADDR_TABLE + 16'(16 * e + 8), 32'd12, 32'hFFFF_FFFF, $sformatf("FRAME %0d after writing 15", e));
  endtask

  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h5A5A_5A5A, 32'hA5A5_A5A5, 32'h0000_0000};
    bit [15:0] unmapped [8] = '{16'h0024, 16'h0030, 16'h00FC, 16'h0140, 16'h0200, 16'h1000, 16'h8104, 16'hFFFC};
    watchdog_ns = 30000.0;
    release_resets();
    cfg_latency_on = 1'b1;
    check_reset_values("after reset");
    for (int b = 1; b < 4; b++)
      cfg_expect(ADDR_ID + 16'(b), ID_VALUE, 32'hFFFF_FFFF, "ID at an unaligned address");

    // Table fields
    for (int e = 0; e < 4; e++) begin
      for (int p = 0; p < 4; p++) begin
        cfg_wr(ADDR_TABLE + 16'(16 * e), patterns[p] ^ 32'(e));
        cfg_wr(ADDR_TABLE + 16'(16 * e + 4), patterns[p]);
        cfg_wr(ADDR_TABLE + 16'(16 * e + 12), patterns[p]);
        cfg_expect(ADDR_TABLE + 16'(16 * e), patterns[p] ^ 32'(e), 32'hFFFF_FFFF, $sformatf("STEP %0d", e));
        cfg_expect(ADDR_TABLE + 16'(16 * e + 4), patterns[p] & 32'h33, 32'hFFFF_FFFF, $sformatf("DECIM %0d", e));
        cfg_expect(ADDR_TABLE + 16'(16 * e + 12), patterns[p] & 32'h07FF_07FF, 32'hFFFF_FFFF, $sformatf("CP %0d", e));
      end
      check_frame_clamp(e);
    end

    // Read-only and unmapped addresses
    cfg_wr(ADDR_TABLE, 32'h014D_5555);
    cfg_wr(ADDR_TABLE + 16'h4, 32'h11);
    foreach (unmapped[j]) begin
      cfg_wr(unmapped[j], 32'hDEAD_BEEF);
      cfg_expect(unmapped[j], 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end
    cfg_wr(16'h1104, 32'h0000_0022);
    cfg_wr(16'h8004, 32'h0000_0031);
    cfg_expect(ADDR_TABLE, 32'h014D_5555, 32'hFFFF_FFFF, "STEP 0 after writes to unmapped addresses");
    cfg_expect(ADDR_TABLE + 16'h4, 32'h11, 32'hFFFF_FFFF, "DECIM 0 after a write to 0x1104");
    cfg_expect(ADDR_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL after a write to 0x8004");
    cfg_wr(ADDR_ID, 32'h0);
    cfg_wr(ADDR_STATUS, 32'hFFFF_FFFF);
    cfg_wr(ADDR_WINDOWS, 32'hFFFF_FFFF);
    for (int s = 0; s < LANES; s++)
      cfg_wr(ADDR_DROP + 16'(4 * s), 32'hFFFF_FFFF);
    cfg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    cfg_expect(ADDR_STATUS, 32'h0, 32'h1FFF, "STATUS after a write");
    cfg_expect(ADDR_WINDOWS, 32'h0, 32'hFFFF_FFFF, "WINDOWS after a write");

    // Drop counters, their wrap and the RW1C events
    control_write(4'h0, 1'b0, 0);
    cfg_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL with every lane off");
    data_kind = DATA_RANDOM;
    for (int s = 0; s < LANES; s++)
      budget_used[s] = 0;
    dfr_skew[0] = 1000000;
    dfr_skew[2] = 1000000;
    dfr_skew[3] = 1000000;
    word_budget = 70;
    traffic_set(TRAFFIC_FULL);
    repeat (90)
      @(posedge clk_dfr);
    #100;
    cfg_expect(ADDR_DROP + 16'h4, 32'd6, 32'hFFFF_FFFF, "DROP 1 after 70 words into a stopped lane");
    cfg_expect(ADDR_DROP, 32'd0, 32'hFFFF_FFFF, "DROP 0 of an idle stream");
    cfg_expect(ADDR_EVENTS, 32'h2, 32'h1F, "EVENTS after drops in lane 1");
    cfg_wr(ADDR_EVENTS, 32'h0);
    cfg_expect(ADDR_EVENTS, 32'h2, 32'h1F, "EVENTS after writing 0");
    cfg_wr(ADDR_EVENTS, 32'h1D);
    cfg_expect(ADDR_EVENTS, 32'h2, 32'h1F, "EVENTS after writing ones to other bits");
    cfg_wr(ADDR_EVENTS, 32'h2);
    cfg_expect(ADDR_EVENTS, 32'h0, 32'h1F, "EVENTS after writing 1 to bit 1");
    cfg_expect(ADDR_DROP + 16'h4, 32'd6, 32'hFFFF_FFFF, "DROP 1 after clearing EVENTS");
    for (int s = 0; s < LANES; s++)
      budget_used[s] = 0;
    word_budget = 300;
    traffic_set(TRAFFIC_FULL);
    repeat (320)
      @(posedge clk_dfr);
    #100;
    traffic = TRAFFIC_OFF;
    word_budget = -1;
    for (int s = 0; s < LANES; s++)
      dfr_skew[s] = 0;
    cfg_expect(ADDR_DROP + 16'h4, 32'd50, 32'hFFFF_FFFF, "DROP 1 after 306 drops (wraps at 256)");
    cfg_expect(ADDR_EVENTS, 32'h2, 32'h1F, "EVENTS after more drops in lane 1");

    // Back-to-back transfers
    cfg_back_to_back = 1'b1;
    for (int j = 0; j < 24; j++) begin
      cfg_wr(ADDR_TABLE + 16'(16 * (j % 4)), 32'h0100_0000 + 32'(j));
      cfg_expect(ADDR_TABLE + 16'(16 * (j % 4)), 32'h0100_0000 + 32'(j), 32'hFFFF_FFFF, "STEP back to back");
      cfg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID back to back");
    end
    cfg_back_to_back = 1'b0;
    cfg_latency_on = 1'b0;
    note($sformatf("register port: longest cfg_req to cfg_ack edge %0.3f ns in mode N", cfg_latency_worst));

    // CONTROL fields
    cfg_wr(ADDR_CONTROL, 32'hFFFF_FFFF);
    cfg_expect(ADDR_CONTROL, 32'h0000_0F31, 32'hFFFF_FFFF, "CONTROL after writing ones");
    cfg_rd(ADDR_STATUS, data);
    note($sformatf("STATUS 0x%08h after requesting mode W and numerology 3 with no traffic", data));

    // rst_core_n clears the core registers and keeps the drop counters, rst_dfr_n clears those
    rst_core_n = 1'b0;
    #20;
    rst_core_n = 1'b1;
    core_state_reset();
    #100;
    cfg_expect(ADDR_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL after rst_core_n");
    cfg_expect(ADDR_TABLE, 32'h0535_5555, 32'hFFFF_FFFF, "STEP 0 after rst_core_n");
    cfg_expect(ADDR_DROP + 16'h4, 32'd50, 32'hFFFF_FFFF, "DROP 1 after rst_core_n");
    rst_dfr_n = 1'b0;
    #10;
    rst_dfr_n = 1'b1;
    #100;
    cfg_expect(ADDR_DROP + 16'h4, 32'd0, 32'hFFFF_FFFF, "DROP 1 after rst_dfr_n");
    data_kind = DATA_TONE;
  endtask

  // Power-up with PLL A stopped: the core must come up on pll_b and every control output must be known.
  task automatic test_powerup();
    int     pll_b_edges;
    longint edges;
    watchdog_ns = 30000.0;
    pll_a_run = 1'b0;
    #50;
    rst_cfg_n = 1'b1;
    rst_dfr_n = 1'b1;
    rst_core_n = 1'b1;
    core_state_reset();
    pll_b_edges = 0;
    while (core_edge == 0 && pll_b_edges < 50) begin
      @(posedge clk_pll_b);
      pll_b_edges++;
    end
    if (core_edge == 0)
      fail("core_clk never toggled after rst_core_n with clk_pll_a held low");
    else if (pll_b_edges > 6)
      fail($sformatf("core_clk started %0d pll_b cycles after rst_core_n", pll_b_edges));
    else
      note($sformatf("core_clk started within %0d pll_b cycles of rst_core_n", pll_b_edges));
    #100;
    check_known = 1'b1;
    check_reset_values("at power-up with PLL A stopped");

    start_epoch(entry_245(4, 20, 24), 4'hF, 1'b0, 1'b1);
    traffic_set(TRAFFIC_HALF);
    #1500;
    drain(400);
    epoch_end();

    // A request for mode W with PLL A stopped stops core_clk until rst_core_n
    start_epoch(entry_245(4, 20, 24), 4'hF, 1'b0, 1'b1);
    traffic_set(TRAFFIC_HALF);
    #300;
    control_write(4'hF, 1'b1, 0);
    edges = core_edge;
    #3000;
    edges = core_edge;
    #200;
    if (core_edge != edges)
      fail("core_clk toggles after switching to a stopped PLL A");
    epoch_cut();
    traffic = TRAFFIC_OFF;
    rst_core_n = 1'b0;
    #20;
    rst_core_n = 1'b1;
    core_state_reset();
    pll_b_edges = 0;
    edges = core_edge;
    while (core_edge == edges && pll_b_edges < 50) begin
      @(posedge clk_pll_b);
      pll_b_edges++;
    end
    if (pll_b_edges > 6)
      fail($sformatf("core_clk restarted %0d pll_b cycles after rst_core_n", pll_b_edges));
    #100;
    cfg_expect(ADDR_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL after the stopped switch and rst_core_n");
    epoch_end();
  endtask

  // From numerology 2 to 0 in mode W with only lane s enabled and fed.
  task automatic lone_lane_switch(input int s);
    int     seen;
    longint limit;
    traffic_lanes = 4'(1 << s);
    control_write(4'h0, 1'b1, 2);
    program_entry(0, entry_122(5, 16, 16));
    start_epoch(entry_491(4, 16, 16), 4'(1 << s), 1'b1, 1'b1);
    traffic_set(TRAFFIC_FULL);
    while (board.win_first[s].size() < 3)
      wait_core_edges(8);
    request_numerology(0);
    wait_status(32'h70, 32'h00, 20000.0, $sformatf("numerology 0 in the reader of lane %0d alone", s));
    seen = board.win_first[s].size();
    limit = core_edge + 4000;
    while (board.win_first[s].size() < seen + 2 && core_edge < limit)
      wait_core_edges(8);
    if (board.win_first[s].size() < seen + 2)
      fail($sformatf("lane %0d alone: no window after STATUS showed numerology 0", s));
    else if (board.observed_length(s, seen) != 32)
      fail($sformatf("lane %0d alone: STATUS shows numerology 0, but the next window has %0d samples, not 32", s,
                     board.observed_length(s, seen)));
    drain(400);
    epoch_end();
    expect_no_drops($sformatf("the switch in lane %0d alone", s));
  endtask

  // A step of 1.8 dfr periods on decimation 1, with a word every 5, 6, 7 and 6 dfr_clk cycles in lanes 0 to 3,
  // which no mode may use. Each gap holds two to four output times, so lines of different lengths follow each
  // other, and in mode N a sample costs the Farrow 96 % of the time in which its word arrives. The FIFOs take
  // the words of 250 dfr_clk cycles while the lanes are off, and clk_dfr is held across the restart, as in the
  // throughput run, so that no gap enters the stamps. That backlog drains so slowly that the lanes read in
  // bursts of one word every other cycle for the whole epoch, and each burst loads the input queue with up to
  // six samples. Random data makes a one-LSB change of mu show at the output far more often than the tone
  // does, so only the model compares.
  localparam int STEP_FILL_EDGES = 250;

  task automatic step_below_spacing();
    dfe_entry_t entry;
    entry = make_entry(32'h01CD_1A2B, 0, 0, 5, 16, 16);
    control_write(4'h0, control_mode, control_numerology);
    program_entry(control_numerology, entry);
    data_kind = DATA_RANDOM;
    sparse_period = '{5, 6, 7, 6};
    for (int s = 0; s < LANES; s++)
      dfr_skew[s] = s;
    epoch_begin(entry, 4'hF, 1'b0);
    @(negedge clk_dfr);
    traffic_from = dfr_edge + 1;
    traffic_until = traffic_from + STEP_FILL_EDGES;
    traffic = TRAFFIC_SPARSE;

    // The word of the first edge after the fill is set up before the clock stops
    while (dfr_edge < traffic_until - 1)
      @(posedge clk_dfr);
    traffic_until = -1;
    @(negedge clk_dfr);
    dfr_run = 1'b0;
    control_write(4'hF, control_mode, control_numerology);
    dfr_run = 1'b1;
    #5000;
    drain(400);
    epoch_end();
    expect_no_drops("a step below the input spacing");
    data_kind = DATA_TONE;
    for (int s = 0; s < LANES; s++)
      dfr_skew[s] = 0;
  endtask

  // Cases the other runs leave out: a lane that starts one period late with lane 3 off, decimation 4 by
  // both codes and from the first output, a step below the input spacing with the Farrow's input queue
  // loaded, a switch away from a 256-point entry, numerology switches in a lone lane, a restart whose first
  // centres take two paths, a register read under test_mode, and mode requests that must wait across a lane
  // restart or with no lane enabled.
  task automatic test_corner_cases();
    int switches;
    watchdog_ns = 70000.0;
    release_resets();

    // Late lane and disabled lane
    traffic_lanes = 4'h7;
    dfr_skew[2] = 1;
    start_epoch(entry_245(4, 20, 24), 4'h7, 1'b0, 1'b1);
    traffic_set(TRAFFIC_HALF);
    #2500;
    drain(400);
    epoch_end();
    dfr_skew[2] = 0;
    traffic_lanes = 4'hF;

    // Decimation 4
    start_epoch(make_entry(32'h0A6A_AAAB, 2, 2, 4, 16, 16), 4'hF, 1'b0, 1'b1);
    traffic_set(TRAFFIC_HALF);
    #3000;
    drain(400);
    epoch_end();

    // Decimation code 3
    start_epoch(make_entry(32'h0A6A_AAAB, 3, 3, 4, 16, 16), 4'hF, 1'b0, 1'b1);
    cfg_expect(ADDR_TABLE + 16'(16 * control_numerology + 4), 32'h33, 32'hFFFF_FFFF, "DECIM with code 3");
    traffic_set(TRAFFIC_HALF);
    #3000;
    drain(400);
    epoch_end();

    // Decimation 4 from the first output
    // With cp_first 0 the first window starts at the first Farrow output, whose taps still hold the warm-up
    // samples of the restart. The streams are skewed both ways, so that each lane but the latest starts at a
    // mu above 0, where the oldest tap counts. Warm-up samples are not the tone, so only the model compares.
    for (int flip = 0; flip < 2; flip++) begin
      for (int s = 0; s < LANES; s++)
        dfr_skew[s] = flip ? LANES - 1 - s : s;
      start_epoch(make_entry(32'h0A6A_AAAB, 2, 2, 4, 16, 0), 4'hF, 1'b0, 1'b0);
      traffic_set(TRAFFIC_HALF);
      #2000;
      drain(400);
      epoch_end();
    end
    for (int s = 0; s < LANES; s++)
      dfr_skew[s] = 0;

    // Step below the input spacing, in mode N
    step_below_spacing();

    // Switch away from N = 256 in mode W
    start_epoch(entry_245(4, 20, 24), 4'hF, 1'b1, 1'b1);
    traffic_set(TRAFFIC_HALF);
    wait_status(32'h1, 32'h1, 20000.0, "mode W");
    drain(200);
    epoch_end();
    start_epoch(entry_491(8, 16, 16), 4'hF, 1'b1, 1'b1);
    program_entry(2, entry_491(4, 16, 16));
    traffic_set(TRAFFIC_FULL);
    request_numerology(2);
    wait_status(32'h70, 32'h20, 20000.0, "numerology 2 in the readers");
    #800;
    drain(400);
    epoch_end();
    expect_no_drops("the switch from N = 256");

    // Numerology switch in a lone lane
    // No other lane can hold the switch back, so the lane's own report of its readers' numerology decides
    // when the switch is done. Windows of the new length must follow that.
    for (int s = 0; s < LANES; s++)
      lone_lane_switch(s);
    traffic_lanes = 4'hF;

    // Restart at 640 Msps with the sixth word missing
    // The gap sends centre x[0] to decimation 1 and x[1] to decimation 2, so the first dec 2 sample
    // reaches back to x[-4], which the restart must have cleared. With cp_first 0 that sample is in the
    // first window, so again only the model compares.
    skip_offset = 5;
    start_epoch(entry_245(4, 16, 0), 4'hF, 1'b1, 1'b0);
    traffic_set(TRAFFIC_FULL);
    #1500;
    drain(400);
    epoch_end();
    skip_offset = -1;

    // Register read under test_mode
    test_mode = 1'b1;
    #200;
    cfg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID under test_mode");
    cfg_expect(ADDR_TABLE + 16'h28, 32'd4, 32'hFFFF_FFFF, "FRAME 2 under test_mode");
    test_mode = 1'b0;
    #200;
    cfg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after test_mode");

    // Leaving test_mode at several phases of pll_a
    // Each exit lands a different number of scan_clk periods later, so the last scan pulse ends at a new
    // pll_a phase every time. The clock monitors check every pulse that follows.
    for (int k = 0; k < 8; k++) begin
      test_mode = 1'b1;
      #(100.0 + 10.0 * real'(k));
      test_mode = 1'b0;
      #100;
    end
    cfg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after leaving test_mode eight times");

    // Mode N request across a lane restart
    // The stream keeps 640 Msps without a gap, so the request must stay pending on pll_a. The data of the
    // restarted lanes is not compared, because words of the old start are still in the FIFOs.
    start_epoch(entry_245(4, 20, 24), 4'hF, 1'b1, 1'b1);
    traffic_set(TRAFFIC_FULL);
    #1000;
    control_write(4'hF, 1'b0, control_numerology);
    cfg_expect(ADDR_STATUS, 32'h3, 32'h3, "STATUS after a mode N request at 640 Msps");
    #500;
    epoch_cut();
    epoch_end();
    switches = clock_switch_time.size();
    traffic_lanes = 4'h7;
    control_write(4'h7, 1'b0, control_numerology);
    lane_expected = 4'h7;
    #1500;
    cfg_expect(ADDR_STATUS, 32'h3, 32'h3, "STATUS 1.5 us after a lane restart with mode N pending at 640 Msps");
    if (clock_switch_time.size() != switches)
      fail("core_clk left pll_a at a lane restart while 640 Msps arrives");
    expect_no_drops("a lane restart with mode N pending at 640 Msps");
    traffic_set(TRAFFIC_HALF);
    wait_status(32'h3, 32'h0, 20000.0, "mode N after the deframer moved to 320 Msps");
    drain(400);
    traffic_lanes = 4'hF;

    // Mode W request with no lane enabled
    control_write(4'h0, 1'b0, control_numerology);
    lane_expected = 4'h0;
    switches = clock_switch_time.size();
    control_write(4'h0, 1'b1, control_numerology);
    #1000;
    cfg_expect(ADDR_STATUS, 32'h2, 32'h3, "STATUS 1 us after a mode W request with no lane enabled");
    if (clock_switch_time.size() != switches)
      fail("core_clk switched on a mode request with no lane enabled");
    control_write(4'h0, 1'b0, control_numerology);
    cfg_expect(ADDR_STATUS, 32'h0, 32'h3, "STATUS after the mode W request was withdrawn");
  endtask

  // RUNS THAT FOLLOW ANOTHER
  // All three resets, with the stimulus back at its defaults, so that a test can follow
  // another one in the same run from the state at power-up.
  task automatic restart_bench();
    epoch_end();
    traffic = TRAFFIC_OFF;
    data_kind = DATA_TONE;
    traffic_lanes = 4'hF;
    word_budget = -1;
    traffic_until = -1;
    skip_offset = -1;
    for (int s = 0; s < LANES; s++) begin
      dfr_skew[s] = 0;
      ready_policy[s] = READY_HIGH;
      ready_percent[s] = 100;
    end
    ready_hold = 1'b0;
    ready_held = '0;
    lane_expected = 4'hF;
    core_expect_ps = 0;
    rst_core_n = 1'b0;
    rst_dfr_n = 1'b0;
    rst_cfg_n = 1'b0;
    release_resets();
  endtask

  // AT THE ACKNOWLEDGE
  // A write has taken effect in the core by the time cfg_ack rises. At that edge a test may
  // apply a new lane mask, and the words offered so far and the samples lane 0 took are kept.
  bit [3:0] ack_lane_expected;
  bit       ack_lane_armed = 1'b0;
  int       ack_words [4];
  int       ack_windows;
  int       ack_samples;

  always @(posedge cfg_ack) begin
    if (ack_lane_armed) begin
      lane_expected = ack_lane_expected;
      ack_lane_armed = 1'b0;
    end
    for (int s = 0; s < 4; s++)
      ack_words[s] = board.model.words[s].size();
    ack_windows = board.win_first[0].size();
    ack_samples = board.obs_i[0].size();
  end

  // LANE DISABLED INSIDE A WINDOW
  // Each lane in turn is disabled by a CONTROL write, with its stream stopped at the write.
  // The write reaches the core about 12 ns after cfg_req rises, and cfg_req rises at the next
  // cfg_clk edge, so each try lands at another phase of the output cadence: near the first
  // sample of a window in six tries, and 7 to 26 samples into it in four. A sample shown when the
  // write takes effect may be taken once, and then fft_valid falls. Index data makes every
  // sample of a lane distinct, so a sample or window start shown again is seen as a repeat.
  localparam real DISABLE_LANDING_NS = 12.0;

  task automatic disable_in_window(input dfe_entry_t entry, input int s, input real offset_ns);
    bit [3:0] mask;
    realtime  target;
    real      output_ns;
    longint   limit;
    mask = 4'hF & ~(4'h1 << s);
    output_ns = 0.001 * real'(dfr_ps) * real'(entry.step) / 16777216.0;
    control_write(4'h0, 1'b0, control_numerology);
    epoch_begin(entry, 4'hF, 1'b0);
    control_write(4'hF, 1'b0, control_numerology);
    traffic_set(TRAFFIC_HALF);
    limit = core_edge + 4000;
    while (board.win_time[s].size() < 2 && core_edge < limit)
      wait_core_edges(1);
    if (board.win_time[s].size() < 2) begin
      fail($sformatf("lane disable: lane %0d shows no second window", s));
      return;
    end

    // Window 2 starts one symbol of output periods after window 1. Window 0 is no guide,
    // because the first start comes later than the grid.
    target = board.win_time[s][1] + real'(entry.cp + (1 << entry.fft_log2)) * output_ns + offset_ns;
    if (target - DISABLE_LANDING_NS - 2.5 > $realtime)
      #(target - DISABLE_LANDING_NS - 2.5 - $realtime);

    // From the acknowledge on, lane s must show no sample
    traffic_lanes[s] = 1'b0;
    epoch_cut();
    ack_lane_expected = mask;
    ack_lane_armed = 1'b1;
    control_write(mask, 1'b0, control_numerology);
    epoch_end();

    // A flush of the FIFOs, so that the next start sees no word of this one
    traffic = TRAFFIC_OFF;
    #40;
    @(negedge clk_dfr);
    rst_dfr_n = 1'b0;
    #20;
    rst_dfr_n = 1'b1;
    #40;
    traffic_lanes = 4'hF;
  endtask

  task automatic test_lane_disable();
    real        offsets [10] = '{-2.5, -1.5, -0.5, 0.5, 1.5, 2.5, 30.0, 55.0, 80.0, 105.0};
    dfe_entry_t entry;
    watchdog_ns = $realtime + 60000.0;
    restart_bench();
    entry = entry_245(5, 16, 16);
    program_entry(control_numerology, entry);
    data_kind = DATA_INDEX;
    for (int s = 0; s < LANES; s++)
      take_seen[s] = 1'b0;
    repeat_watch = 1'b1;
    for (int s = 0; s < LANES; s++)
      foreach (offsets[j])
        disable_in_window(entry, s, offsets[j]);
    repeat_watch = 1'b0;
    data_kind = DATA_TONE;
    expect_no_drops("lanes disabled inside windows");
  endtask

  // READER RATE AFTER A BACKLOG
  // fft_ready is held low in every lane until each overlap buffer holds some hundred samples,
  // then high. The reader has twice the rate that the Farrow can deliver, one sample every
  // two cycles, so while the backlog drains the windows must leave at more than 1.5 times
  // that, window starts included.
  localparam real READER_LEAST_RATE = 0.75;     // samples a core cycle

  function automatic int window_after(input int s, input realtime from);
    for (int w = 0; w < board.win_time[s].size(); w++)
      if (board.win_time[s][w] > from)
        return w;
    return -1;
  endfunction

  // Waits until every lane has started spans + 1 windows after time from
  task automatic wait_windows_after(input realtime from, input int spans);
    longint limit;
    bit     done;
    limit = core_edge + 40000;
    do begin
      wait_core_edges(8);
      done = 1'b1;
      for (int s = 0; s < LANES; s++)
        if (window_after(s, from) < 0 || board.win_time[s].size() <= window_after(s, from) + spans)
          done = 1'b0;
    end while (!done && core_edge < limit);
  endtask

  // Samples of lane s from the first window start after time from to the start spans later
  task automatic backlog_rate(input int s, input realtime from, input int spans, output int samples,
                              output real span_ns);
    int first;
    first = window_after(s, from);
    samples = 0;
    span_ns = 0.0;
    if (first < 0 || board.win_time[s].size() <= first + spans)
      return;
    samples = board.win_first[s][first + spans] - board.win_first[s][first];
    span_ns = board.win_time[s][first + spans] - board.win_time[s][first];
  endtask

  // Mode N on entry e with frames of 2^fft_log2 samples and no CP
  task automatic reader_backlog_n(input int e, input int fft_log2, input real hold_ns, input int spans, input bit tone);
    dfe_entry_t entry;
    realtime    rise;
    int         samples;
    real        span_ns;
    real        rate;
    longint     limit;
    entry = reset_entry(e);
    entry.fft_log2 = fft_log2;
    entry.cp = 0;
    entry.cp_first = 0;
    control_write(4'h0, 1'b0, e);
    start_epoch(entry, 4'hF, 1'b0, tone);
    traffic_set(TRAFFIC_HALF);
    limit = core_edge + 20000;
    while (board.win_first[LANES-1].size() < 2 && core_edge < limit)
      wait_core_edges(8);
    ready_hold = 1'b1;
    #(hold_ns);
    ready_hold = 1'b0;
    rise = $realtime;
    wait_windows_after(rise, spans);
    for (int s = 0; s < LANES; s++) begin
      backlog_rate(s, rise, spans, samples, span_ns);
      if (span_ns <= 0.0) begin
        fail($sformatf("reader rate: lane %0d shows fewer than %0d windows after fft_ready rose", s, spans + 1));
        continue;
      end
      rate = real'(samples) / (span_ns / (0.001 * pll_b_ps));
      note($sformatf("reader rate, entry %0d, N = %0d, lane %0d: %0d samples in %0.1f ns (%0.3f a core cycle, %0.1f Msps) after fft_ready was held low for %0.0f ns",
                     e, 1 << fft_log2, s, samples, span_ns, rate, 1000.0 * real'(samples) / span_ns, hold_ns));
      if (rate < READER_LEAST_RATE)
        fail($sformatf("reader rate, entry %0d, N = %0d, lane %0d: %0d samples in %0.1f ns, %0.3f a core cycle while the backlog drains, below %0.2f",
                       e, 1 << fft_log2, s, samples, span_ns, rate, READER_LEAST_RATE));
    end
    drain(400);
    epoch_end();
    expect_no_drops($sformatf("the backlog on entry %0d", e));
  endtask

  // Mode W at 640 Msps, one Farrow output per input (step 1.0, decimation 1) and 16-sample
  // windows without CP, so that the Farrow writes at the deframer's rate. After a backlog of
  // 0.5 us the windows must leave faster than the Farrow writes, and the backlog must be gone
  // within 2 us, as it is for any reader above 800 Msps. A reader slower than the writer
  // fills the overlap buffer and then drops words.
  task automatic reader_backlog_w();
    dfe_entry_t entry;
    realtime    rise;
    int         samples;
    real        span_ns;
    int         waiting_start [4];
    int         waiting_end [4];
    int         seen;
    entry = make_entry(32'h0100_0000, 0, 0, 4, 0, 0);
    start_epoch(entry_245(4, 20, 24), 4'hF, 1'b1, 1'b1);
    traffic_set(TRAFFIC_HALF);
    wait_status(32'h1, 32'h1, 20000.0, "mode W");
    drain(200);
    epoch_end();

    control_write(4'h0, 1'b1, 0);
    start_epoch(entry, 4'hF, 1'b1, 1'b1);
    traffic_set(TRAFFIC_FULL);
    wait_windows_after(0.0, 4);

    // Words offered and not yet taken, read at a window start of lane 0
    seen = board.win_first[0].size();
    while (board.win_first[0].size() == seen)
      @(negedge clk_core_out);
    for (int s = 0; s < LANES; s++)
      waiting_start[s] = offered[s] - int'(transfers[s]);

    ready_hold = 1'b1;
    #500;
    ready_hold = 1'b0;
    rise = $realtime;
    wait_windows_after(rise, 8);
    for (int s = 0; s < LANES; s++) begin
      backlog_rate(s, rise, 8, samples, span_ns);
      if (span_ns <= 0.0) begin
        fail($sformatf("reader rate in mode W: lane %0d shows fewer than 9 windows after fft_ready rose", s));
        continue;
      end
      note($sformatf("reader rate in mode W, lane %0d: %0d samples in %0.1f ns (%0.1f Msps) after fft_ready was held low for 500 ns",
                     s, samples, span_ns, 1000.0 * real'(samples) / span_ns));
      if (1000.0 * real'(samples) / span_ns <= 640.0)
        fail($sformatf("reader rate in mode W, lane %0d: %0d samples in %0.1f ns (%0.1f Msps), not above the 640 Msps that the Farrow writes",
                       s, samples, span_ns, 1000.0 * real'(samples) / span_ns));
    end

    while ($realtime < rise + 2000.0)
      @(negedge clk_core_out);
    seen = board.win_first[0].size();
    while (board.win_first[0].size() == seen)
      @(negedge clk_core_out);
    for (int s = 0; s < LANES; s++) begin
      waiting_end[s] = offered[s] - int'(transfers[s]);
      if (waiting_end[s] > waiting_start[s] + 32)
        fail($sformatf("reader rate in mode W, lane %0d: 2 us after fft_ready rose, %0d more words wait than before it was held low",
                       s, waiting_end[s] - waiting_start[s]));
    end
    drain(400);
    epoch_end();
    expect_no_drops("the backlog in mode W");
  endtask

  // Every entry gets a frame of 64 or 128 samples without CP. Entry 1 and entry 0 are
  // measured in mode N, entry 0 with a longer hold for its lower rate.
  task automatic test_reader_rate();
    dfe_entry_t entry;
    watchdog_ns = $realtime + 60000.0;
    restart_bench();
    for (int e = 0; e < 4; e++) begin
      entry = reset_entry(e);
      entry.fft_log2 = (e % 2 == 1) ? 6 : 7;
      entry.cp = 0;
      entry.cp_first = 0;
      program_entry(e, entry);
    end
    reader_backlog_n(1, 6, 1500.0, 3, 1'b1);
    reader_backlog_n(0, 7, 3000.0, 2, 1'b0);
    reader_backlog_w();
  endtask

  // NUMEROLOGY REQUEST LATE IN A SLOT
  // Entry 1 (fft_log2 4) and entry 3 (fft_log2 5, so that its windows show where it starts)
  // alternate in mode N. Each request is made at another point of slot X as the readers show
  // it: in windows 10 to 12, in the CP of symbol 13 and in window 13. The words offered by the
  // time the write is acknowledged bound how far each writer can be, since the model gives
  // the words that each output needs. Where every writer is then short of the last
  // SLOT_END_MARGIN outputs of slot X, the new entry must start with slot X + 1.
  localparam int SLOT_END_MARGIN = 4;

  task automatic test_slot_switch();
    dfe_entry_t entries [2];
    int         numbers [2] = '{1, 3};
    int         point_window [8] = '{11, 13, 12, 12, 12, 12, 10, 13};
    int         point_delay [8] = '{0, 0, 2, 0, 5, 0, 5, 6};
    bit         point_past [8] = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};   // delay counted from the window's end
    int         request_slot [8];
    int         request_words [8][4];
    int         request_window [8];
    int         request_samples [8];
    int         request_to [8];
    int         current;
    int         slot;
    int         n;
    int         first;
    int         length;
    int         slot_end;
    int         done;
    int         ahead;
    int         lowest;
    int         symbol13;
    int         started;
    real        period_ns;
    longint     limit;
    watchdog_ns = $realtime + 120000.0;
    restart_bench();
    entries[0] = entry_245(4, 18, 22);
    entries[1] = make_entry(32'h0535_5555, 2, 1, 5, 20, 16);
    control_write(4'h0, 1'b0, numbers[0]);
    program_entry(numbers[1], entries[1]);
    start_epoch(entries[0], 4'hF, 1'b0, 1'b1);
    traffic_set(TRAFFIC_HALF);

    current = 0;
    for (int r = 0; r < 8; r++) begin
      n = 1 << entries[current].fft_log2;
      period_ns = 0.001 * real'(dfr_ps) * real'(entries[current].step) / 16777216.0;
      slot = board.win_first[0].size() / SLOT_SYMBOLS;
      if (board.win_first[0].size() > slot * SLOT_SYMBOLS + point_window[r])
        slot++;
      limit = core_edge + 40000;
      while (board.win_first[0].size() <= slot * SLOT_SYMBOLS + point_window[r] && core_edge < limit)
        @(negedge clk_core_out);
      #(period_ns * real'(point_delay[r] + (point_past[r] ? n : 0)));
      request_to[r] = 1 - current;
      epoch_request(numbers[request_to[r]]);
      control_write(control_lanes, control_mode, numbers[request_to[r]]);
      request_slot[r] = slot;
      for (int s = 0; s < 4; s++)
        request_words[r][s] = ack_words[s];
      request_window[r] = ack_windows - 1;
      request_samples[r] = ack_samples;
      cfg_expect(ADDR_STATUS, 32'h40, 32'h40, "STATUS right after a numerology request late in a slot");
      wait_status(32'h70, 32'(numbers[request_to[r]]) << 4, 40000.0,
                  $sformatf("numerology %0d in the readers", numbers[request_to[r]]));
      current = request_to[r];
    end
    #500;
    drain(400);
    epoch_end();
    expect_no_drops("numerology requests late in slots");

    // Where each writer was, and the slot at which the new entry started
    for (int r = 0; r < 8; r++) begin
      slot = request_slot[r];
      if (board.model.lane[0].slot_base.size() <= slot + 1) begin
        fail($sformatf("slot switch request %0d: the model has no end of slot %0d", r, slot));
        continue;
      end
      ahead = -1000000;
      for (int s = 0; s < LANES; s++) begin
        done = -1;
        for (int k = 0; k < board.model.lane[s].out.size() && board.model.lane[s].out[k].word <= request_words[r][s]; k++)
          done = k;
        if (board.model.lane[s].slot_base.size() > slot + 1 &&
            done - (board.model.lane[s].slot_base[slot + 1] - 1) > ahead)
          ahead = done - (board.model.lane[s].slot_base[slot + 1] - 1);
      end
      slot_end = board.model.lane[0].slot_base[slot + 1] - board.model.lane[0].slot_base[slot];
      void'(board.model.window(0, request_window[r], 0, first, length));
      lowest = first + request_samples[r] - board.win_first[0][request_window[r]] - 1 - board.model.lane[0].slot_base[slot];
      symbol13 = slot_end - (1 << entries[1 - request_to[r]].fft_log2) - entries[1 - request_to[r]].cp;
      started = -1;
      for (int j = slot + 1; j * SLOT_SYMBOLS < board.win_first[0].size() && started < 0; j++)
        if (board.observed_length(0, j * SLOT_SYMBOLS) == (1 << entries[request_to[r]].fft_log2))
          started = j;
      note($sformatf("slot switch request %0d to entry %0d in slot %0d: writers between outputs %0d and %0d of a %0d-output slot whose symbol 13 starts at %0d, entry %0d starts with slot %0d",
                     r, numbers[request_to[r]], slot, lowest, slot_end - 1 + ahead, slot_end, symbol13,
                     numbers[request_to[r]], started));
      if (ahead <= -SLOT_END_MARGIN && started != slot + 1)
        fail($sformatf("slot switch request %0d to entry %0d, made while every writer was in slot %0d at most at output %0d of %0d (symbol 13 from %0d): entry %0d starts with slot %0d, expected %0d",
                       r, numbers[request_to[r]], slot, slot_end - 1 + ahead, slot_end, symbol13,
                       numbers[request_to[r]], started, slot + 1));
      else if (started != slot + 1 && started != slot + 2)
        fail($sformatf("slot switch request %0d to entry %0d in slot %0d: entry %0d starts with slot %0d", r,
                       numbers[request_to[r]], slot, numbers[request_to[r]], started));
    end
  endtask

  // FRAME CLAMP
  task automatic test_frame_clamp();
    watchdog_ns = $realtime + 30000.0;
    restart_bench();
    for (int e = 0; e < 4; e++)
      check_frame_clamp(e);
  endtask

  // NUMEROLOGY SWITCH PAIRS
  // +mode=w|n +from=E +to=E, with E a reset-table entry index. Each entry keeps its step and codes and gets
  // a short frame whose symbol 0 has cp_first 16, so that window 0 of the new slot starts at the edge of the
  // CP guard. The switch happens once, from a clean start on the old entry. This run is not in the list of
  // sign-off runs; make numerology-pairs runs it on the RTL with a view of each lane's Farrow.
  // With +backlog=N the old entry has 64-sample symbols, so that its slot is longer than the 976 samples by
  // which the writer can lead a stalled reader. fft_ready is then held low in every lane from
  // backlog_lead + 976 outputs before the end of the old slot (+backlog_lead=N, 40 unless given), the
  // writer stops short of the slot end and the FIFOs fill. The probe bench raises each lane's ready at N
  // words in its FIFO, so the slot-ending decision falls while the lanes drain that backlog at the
  // deframer's own rate.
  localparam int PROBE_CP_FIRST = 16;
  int probe_cp = 18;
  int backlog_lead = 40;

  function automatic dfe_entry_t probe_entry(input int e, input int fft_log2);
    dfe_entry_t entry;
    entry = reset_entry(e);
    entry.fft_log2 = fft_log2;
    entry.cp = probe_cp;
    entry.cp_first = PROBE_CP_FIRST;
    return entry;
  endfunction

  function automatic real path_period(input dfe_entry_t entry, input bit spaced2);
    return real'((spaced2 + 1) << dfe_decim_of(entry, spaced2));
  endfunction

  task automatic test_switch_pair();
    string      mode_text;
    bit         mode_w;
    int         from_entry;
    int         to_entry;
    int         skew;
    dfe_entry_t old_entry;
    dfe_entry_t new_entry;
    longint     limit;
    int         first;
    int         length;
    int         count;
    int         window_start;
    int         new_mixed [4];
    int         backlog;
    int         hold_index;
    int         taken_index;
    if (!$value$plusargs("mode=%s", mode_text) || !$value$plusargs("from=%d", from_entry) ||
        !$value$plusargs("to=%d", to_entry)) begin
      fail("switch_pair needs +mode=w|n, +from=E and +to=E");
      return;
    end
    if (!$value$plusargs("skew=%d", skew))
      skew = 1;
    void'($value$plusargs("cp=%d", probe_cp));
    // A shorter dfr_clk period keeps the lane reading every other cycle, as after a FIFO backlog
    void'($value$plusargs("dfr_ps=%d", dfr_ps));
    if (!$value$plusargs("backlog=%d", backlog))
      backlog = 0;
    void'($value$plusargs("backlog_lead=%d", backlog_lead));
    mode_w = (mode_text == "w");
    if (!mode_w && mode_text != "n")
      fail($sformatf("switch_pair: mode %s is neither w nor n", mode_text));
    if (from_entry == to_entry || from_entry < 0 || from_entry > 3 || to_entry < 0 || to_entry > 3)
      fail($sformatf("switch_pair: entries %0d and %0d are not two reset-table entries", from_entry, to_entry));
    old_entry = probe_entry(from_entry, (backlog > 0) ? 6 : 4);
    new_entry = probe_entry(to_entry, 5);
    if (real'(old_entry.step) / 16777216.0 < path_period(old_entry, !mode_w) ||
        real'(new_entry.step) / 16777216.0 < path_period(new_entry, !mode_w))
      fail($sformatf("switch_pair: entry %0d or %0d cannot be used in mode %s", from_entry, to_entry, mode_text));
    note($sformatf("switch_pair: cp %0d, dfr_clk %0d ps, skew %0d dfr periods per lane", probe_cp, dfr_ps, skew));
    note($sformatf("switch_pair mode %s: entry %0d (step %0.4f, path period %0.0f) to entry %0d (step %0.4f, path period %0.0f), new step %s the old path period",
                   mode_text, from_entry, real'(old_entry.step) / 16777216.0, path_period(old_entry, !mode_w), to_entry,
                   real'(new_entry.step) / 16777216.0, path_period(new_entry, !mode_w),
                   (real'(new_entry.step) / 16777216.0 < path_period(old_entry, !mode_w)) ? "shorter than" : "not shorter than"));
    watchdog_ns = 120000.0;
    release_resets();
    for (int s = 0; s < LANES; s++)
      dfr_skew[s] = skew * s;

    // Mode W is entered on a warm-up epoch, so that the probed epoch has no rate step
    if (mode_w) begin
      start_epoch(entry_245(4, 20, 24), 4'hF, 1'b1, 1'b1);
      traffic_set(TRAFFIC_HALF);
      wait_status(32'h1, 32'h1, 20000.0, "mode W");
      drain(200);
      epoch_end();
    end

    control_write(4'h0, mode_w, from_entry);
    start_epoch(old_entry, 4'hF, mode_w, 1'b1);
    program_entry(to_entry, new_entry);
    traffic_set(mode_w ? TRAFFIC_FULL : TRAFFIC_HALF);
    limit = core_edge + 40000;
    while (board.win_first[0].size() < ((backlog > 0) ? 1 : 2) && core_edge < limit)
      wait_core_edges(16);
    request_numerology(to_entry);

    // FIFO backlog at the slot end
    if (backlog > 0) begin
      hold_index = dfe_slot_length(old_entry) - 976 - backlog_lead;
      taken_index = -1;
      while (taken_index < hold_index && core_edge < limit) begin
        @(posedge clk_core_out);
        if (board.win_first[0].size() > 0)
          taken_index = dfe_window_start(old_entry, board.win_first[0].size() - 1, 0) + board.obs_i[0].size() -
                        board.win_first[0][board.win_first[0].size() - 1] - 1;
      end
      ready_held = 4'hF;
      note($sformatf("switch_pair: fft_ready held low after lane 0 took output %0d of a %0d-output slot", taken_index,
                     dfe_slot_length(old_entry)));
      limit = core_edge + 40000;
      while (ready_held != 4'h0 && core_edge < limit)
        wait_core_edges(4);
      if (ready_held != 4'h0) begin
        fail($sformatf("switch_pair: fft_ready still held in lanes %b, no FIFO reached %0d words", ready_held, backlog));
        ready_held = 4'h0;
      end
    end
    wait_status(32'h70, 32'(to_entry) << 4, 60000.0, $sformatf("numerology %0d in the readers", to_entry));
    limit = core_edge + 60000;
    while (board.win_first[0].size() < SLOT_SYMBOLS + 6 && core_edge < limit)
      wait_core_edges(16);
    if (board.win_first[0].size() < SLOT_SYMBOLS + 6)
      fail($sformatf("switch_pair: lane 0 shows %0d windows, %0d expected", board.win_first[0].size(), SLOT_SYMBOLS + 6));
    drain(400);
    epoch_end();
    expect_no_drops("the numerology switch");

    // Windows of the new slot against the model's transients
    for (int s = 0; s < LANES; s++) begin
      new_mixed[s] = 0;
      window_start = -1;
      if (board.model.lane[s].slot_base.size() < 2) begin
        fail($sformatf("switch_pair lane %0d: the model has no second slot", s));
        continue;
      end
      for (int w = SLOT_SYMBOLS; w < board.win_first[s].size(); w++) begin
        void'(board.model.window(s, w, 0, first, length));
        if (w == SLOT_SYMBOLS)
          window_start = first - board.model.lane[s].slot_base[1];
        count = board.observed_length(s, w);
        for (int i = 0; i < count && first + i < board.model.lane[s].out.size(); i++)
          if (board.model.lane[s].out[first + i].mixed)
            new_mixed[s]++;
      end
      note($sformatf("switch_pair lane %0d: window 0 of the new slot starts at index %0d, %0d model transients inside the new slot's windows",
                     s, window_start, new_mixed[s]));
      if (board.win_edge[s].size() > SLOT_SYMBOLS)
        note($sformatf("switch_pair lane %0d: first sample of window %0d taken at core edge %0d, %0.3f ns", s,
                       SLOT_SYMBOLS, board.win_edge[s][SLOT_SYMBOLS], board.win_time[s][SLOT_SYMBOLS]));
      if (window_start != PROBE_CP_FIRST)
        fail($sformatf("switch_pair lane %0d: window 0 of the new slot starts at index %0d, not %0d", s, window_start,
                       PROBE_CP_FIRST));
      if (new_mixed[s] != 0)
        fail($sformatf("switch_pair lane %0d: %0d transient samples of the model inside the new slot's windows", s,
                       new_mixed[s]));
    end
    $display("FIGURE switch_pair_timing_error %0.5f", board.epoch_worst_phase / 64.0);
    $display("FIGURE switch_pair_limit_share %0.4f", board.epoch_worst_phase);
    $display("FIGURE switch_pair_transients %0d", board.epoch_mixed_samples);

    for (int s = 0; s < LANES; s++)
      dfr_skew[s] = 0;
  endtask

  // RUNS
  // Each run has its own process, so the simulator compiles them as separate routines.

  bit run_started = 1'b0;
  bit run_done = 1'b0;

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      run_done = 1'b1;
    end
  end

  // The mode N measurement starts from all three resets, as it would at power-up.
  initial begin
    wait (run_started);
    if (test_name == "throughput") begin
      test_throughput(1'b1);
      rst_core_n = 1'b0;
      rst_dfr_n = 1'b0;
      rst_cfg_n = 1'b0;
      test_throughput(1'b0);
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "mode_switch") begin
      test_mode_switch();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "decimation_switch") begin
      test_decimation_switch();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "numerology") begin
      test_numerology();
      test_slot_switch();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "timing_advance") begin
      test_timing_advance();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ready") begin
      test_ready();
      test_reader_rate();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets_alone") begin
      test_resets_alone();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets_together") begin
      test_resets_together();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "registers") begin
      test_registers();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "powerup") begin
      test_powerup();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "corner_cases") begin
      test_corner_cases();
      test_lane_disable();
      run_done = 1'b1;
    end
  end

  // Each of these also runs in the sign-off list, after the run named in brackets: lane_disable
  // (corner_cases), reader_rate (ready), slot_switch (numerology) and frame_clamp (registers,
  // inside its table fields).
  initial begin
    wait (run_started);
    if (test_name == "lane_disable") begin
      test_lane_disable();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reader_rate") begin
      test_reader_rate();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "slot_switch") begin
      test_slot_switch();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "frame_clamp") begin
      test_frame_clamp();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "switch_pair") begin
      test_switch_pair();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name != "switch_pair" && test_name != "workload" && test_name != "throughput" && test_name != "mode_switch" && test_name != "decimation_switch" && test_name != "numerology" && test_name != "timing_advance" && test_name != "ready" && test_name != "resets_alone" && test_name != "resets_together" && test_name != "registers" && test_name != "powerup" && test_name != "corner_cases" &&
        test_name != "lane_disable" && test_name != "reader_rate" && test_name != "slot_switch" && test_name != "frame_clamp") begin
      fail($sformatf("unknown run %s", test_name));
      run_done = 1'b1;
    end
  end

  // WATCHDOG

  initial begin
    watchdog_ns = 40000.0;
    #1;
    while ($realtime < watchdog_ns)
      #100;
    fail($sformatf("watchdog: run %s passed %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN

  initial begin
    errors = 0;
    notes = 0;
    for (int s = 0; s < LANES; s++) begin
      offered[s] = 0;
      lane_index[s] = 0;
      budget_used[s] = 0;
      transfers[s] = 0;
      symbols_seen[s] = 0;
      valid_seen[s] = 1'b0;
    end
    core_state_reset();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;
    $display("run %s, seed %0d", test_name, seed);

    run_started = 1'b1;
    wait (run_done);

    if (epoch_active)
      epoch_end();
    $display("run %s ends at %0.1f ns, %0d notes", test_name, $realtime, notes);
    if (errors == 0 && board.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors, %0d in the scoreboard)", errors, board.errors);
    $finish;
  end

endmodule
