`timescale 1ns/1ps

module scan_shift_tb;

  localparam int LANES = 4;
  localparam int CHAINS = 8;
  localparam int SCAN_PS = 10000;
  localparam int EXTRA_BITS = 128;          // pattern bits beyond the chain length
  localparam int START_CYCLES = 12;         // scan_clk cycles for the scan leg of the clock mux to open

  // CLOCKS AND RESETS
  // Only the scan clock runs. The PLL legs of the core clock mux stay cleared from rst_core_n.
  logic clk_pll_a = 1'b0;
  logic clk_pll_b = 1'b0;
  logic clk_dfr = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n;
  logic rst_dfr_n;
  logic rst_cfg_n;

  // PORTS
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
  logic                scan_en = 1'b1;
  logic                test_mode = 1'b1;
  logic [7:0]          scan_in = '0;
  wire  [7:0]          scan_out;

  marshfield_dfe dut (
    .clk_pll_a   (clk_pll_a),
    .clk_pll_b   (clk_pll_b),
    .clk_dfr     (clk_dfr),
    .clk_cfg     (clk_cfg),
    .clk_scan    (clk_scan),
    .rst_core_n  (rst_core_n),
    .rst_dfr_n   (rst_dfr_n),
    .rst_cfg_n   (rst_cfg_n),
    .dfr_valid   (dfr_valid),
    .dfr_data    (dfr_data),
    .fft_valid   (fft_valid),
    .fft_symbol  (fft_symbol),
    .fft_data    (fft_data),
    .fft_ready   (fft_ready),
    .fft_ta_valid(fft_ta_valid),
    .fft_ta_data (fft_ta_data),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .clk_core_out(clk_core_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    #0.05;
    forever begin
      clk_scan = 1'b1;
      #(0.001 * (SCAN_PS / 2));
      clk_scan = 1'b0;
      #(0.001 * (SCAN_PS - SCAN_PS / 2));
    end
  end

  initial begin
    #0.001;
    rst_core_n = 1'b0;
    rst_dfr_n = 1'b0;
    rst_cfg_n = 1'b0;
    #50;
    rst_core_n = 1'b1;
    rst_dfr_n = 1'b1;
    rst_cfg_n = 1'b1;
  end

  // REPORTING
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // CHAIN DESCRIPTION
  // One line per element, "chain <i> <position> <instance> <kind>" with kind flop or lockup,
  // and one "length <i> <n>" line per chain that counts its flops. Anything else is refused.
  int flops [CHAINS];
  int lockups [CHAINS];
  int declared [CHAINS];
  int next_position [CHAINS];

  task automatic read_chains(input string path);
    int    file;
    int    line_number;
    string line;
    string element;
    string kind;
    int    chain;
    int    position;
    int    count;
    int    fields;
    for (int i = 0; i < CHAINS; i++) begin
      flops[i] = 0;
      lockups[i] = 0;
      declared[i] = -1;
      next_position[i] = -1;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("chain description %s cannot be read", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      fields = $sscanf(line, "chain %d %d %s %s", chain, position, element, kind);
      if (fields == 4) begin
        if (chain < 0 || chain >= CHAINS) begin
          fail($sformatf("%s:%0d: chain %0d out of range", path, line_number, chain));
          continue;
        end
        if (next_position[chain] >= 0 && position != next_position[chain])
          fail($sformatf("%s:%0d: chain %0d position %0d follows %0d", path, line_number, chain, position,
                         next_position[chain] - 1));
        next_position[chain] = position + 1;
        if (kind == "flop")
          flops[chain]++;
        else if (kind == "lockup")
          lockups[chain]++;
        else
          fail($sformatf("%s:%0d: element kind %s", path, line_number, kind));
        continue;
      end
      fields = $sscanf(line, "length %d %d", chain, count);
      if (fields == 2 && chain >= 0 && chain < CHAINS) begin
        declared[chain] = count;
        continue;
      end
      fail($sformatf("%s:%0d: line not understood: %s", path, line_number, line));
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++) begin
      if (flops[i] == 0)
        fail($sformatf("chain %0d has no flop in %s", i, path));
      if (declared[i] < 0)
        fail($sformatf("chain %0d has no length line in %s", i, path));
      else if (declared[i] != flops[i])
        fail($sformatf("chain %0d: length line says %0d, the element lines hold %0d flops", i, declared[i], flops[i]));
    end
  endtask

  // SHIFT
  // scan_in changes and scan_out is sampled on the falling edge of clk_scan, half a cycle
  // away from the rising edge that shifts the chains.
  bit [31:0] pattern_state [CHAINS];
  bit        sent [CHAINS][$];
  logic      seen [CHAINS][$];

  function automatic bit next_bit(input int chain);
    pattern_state[chain] = pattern_state[chain] ^ (pattern_state[chain] << 13);
    pattern_state[chain] = pattern_state[chain] ^ (pattern_state[chain] >> 17);
    pattern_state[chain] = pattern_state[chain] ^ (pattern_state[chain] << 5);
    return pattern_state[chain][0];
  endfunction

  // Compares chain i with a given delay and inversion over the bits that have come out.
  function automatic int mismatches(input int chain, input int delay, input bit inverted, input int bits);
    int count;
    count = 0;
    for (int k = 0; k < bits; k++)
      if (seen[chain][k + delay] !== (sent[chain][k] ^ inverted))
        count++;
    return count;
  endfunction

  // MAIN
  initial begin
    string path;
    int    longest;
    int    cycles;
    int    bits [CHAINS];
    int    wrong;
    int    compared;
    int    total_flops;
    int    total_lockups;
    int    shortest_chain;
    int    longest_chain;
    bit    inverted;
    bit    found;
    string measured;

    if (!$value$plusargs("chains=%s", path))
      path = "";
    if (path == "")
      fail("no chain description given (+chains=FILE)");
    else
      read_chains(path);
    if (errors > 0) begin
      $display("FAIL scan_shift: the chain description was refused, no shift run");
      $finish;
    end

    longest = 0;
    total_flops = 0;
    total_lockups = 0;
    shortest_chain = flops[0];
    longest_chain = flops[0];
    for (int i = 0; i < CHAINS; i++) begin
      bits[i] = flops[i] + EXTRA_BITS;
      if (flops[i] + bits[i] > longest)
        longest = flops[i] + bits[i];
      total_flops += flops[i];
      total_lockups += lockups[i];
      if (flops[i] < shortest_chain)
        shortest_chain = flops[i];
      if (flops[i] > longest_chain)
        longest_chain = flops[i];
      pattern_state[i] = 32'h1234_5679 + 32'h0F0F_1111 * i;
    end
    cycles = longest + 4;

    #100;
    repeat (START_CYCLES)
      @(negedge clk_scan);
    if (clk_core_out === 1'b0 || clk_core_out === 1'b1) begin
      @(posedge clk_core_out or negedge clk_scan);
      if (clk_scan !== 1'b1)
        fail("core_clk does not follow clk_scan in test mode");
    end else begin
      fail($sformatf("clk_core_out is %b in test mode", clk_core_out));
    end

    for (int k = 0; k < cycles; k++) begin
      @(negedge clk_scan);
      for (int i = 0; i < CHAINS; i++) begin
        if (k > 0)
          seen[i].push_back(scan_out[i]);
        scan_in[i] = next_bit(i);
        sent[i].push_back(scan_in[i]);
      end
    end
    @(negedge clk_scan);
    for (int i = 0; i < CHAINS; i++)
      seen[i].push_back(scan_out[i]);

    // A bit applied before rising edge k reaches scan_out after edge k + length - 1, and is
    // sampled at index k + length - 1. Every SDFH stage inverts, a lockup latch does not.
    compared = 0;
    for (int i = 0; i < CHAINS; i++) begin
      inverted = flops[i] % 2;
      wrong = mismatches(i, flops[i] - 1, inverted, bits[i]);
      compared += bits[i];
      if (wrong == 0) begin
        $display("chain %0d: %0d flops, %0d lockup latches, %0d bits out after exactly %0d cycles, %s", i, flops[i],
                 lockups[i], bits[i], flops[i], inverted ? "inverted" : "not inverted");
        continue;
      end
      found = 1'b0;
      measured = "no delay up to the pattern's end matches";
      for (int delay = 0; delay + bits[i] <= seen[i].size() && !found; delay++)
        for (int polarity = 0; polarity < 2 && !found; polarity++)
          if (mismatches(i, delay, polarity[0], bits[i]) == 0) begin
            found = 1'b1;
            measured = $sformatf("the pattern comes out after %0d cycles, %s", delay + 1,
                                 polarity ? "inverted" : "not inverted");
          end
      fail($sformatf("chain %0d: %0d of %0d bits wrong for %0d flops (%s), %s", i, wrong, bits[i], flops[i],
                     inverted ? "inverted" : "not inverted", measured));
    end

    if (errors == 0)
      $display("PASS scan_shift: 8 chains of %0d to %0d flops (%0d flops, %0d lockup latches), %0d bits compared, every chain exact in length and inversion",
               shortest_chain, longest_chain, total_flops, total_lockups, compared);
    else
      $display("FAIL scan_shift: %0d errors over 8 chains of %0d to %0d flops", errors, shortest_chain, longest_chain);
    $finish;
  end

endmodule
