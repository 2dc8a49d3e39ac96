// Receive digital front end: four streams from the deframer to FFT windows.
module marshfield_dfe #(
  parameter int LANES = 4
) (
  input  logic                clk_pll_a,
  input  logic                clk_pll_b,
  input  logic                clk_dfr,
  input  logic                clk_cfg,
  input  logic                clk_scan,
  input  logic                rst_core_n,
  input  logic                rst_dfr_n,
  input  logic                rst_cfg_n,
  // DEFRAMER
  input  logic [LANES-1:0]    dfr_valid,
  input  logic [48*LANES-1:0] dfr_data,
  // FFT ENGINE
  output logic [LANES-1:0]    fft_valid,
  output logic [LANES-1:0]    fft_symbol,
  output logic [32*LANES-1:0] fft_data,
  input  logic [LANES-1:0]    fft_ready,
  input  logic                fft_ta_valid,
  input  logic [15:0]         fft_ta_data,
  // REGISTER PORT
  input  logic                cfg_req,
  input  logic                cfg_write,
  input  logic [15:0]         cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic                cfg_ack,
  output logic [31:0]         cfg_rdata,
  // CLOCK AND TEST
  output logic                clk_core_out,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  // CLOCKS
  logic core_clk;
  logic dfr_clk;
  logic cfg_clk;
  logic select_a;

  dfe_clock_mux u_clock_mux (
    .clock_a   (clk_pll_a),
    .clock_b   (clk_pll_b),
    .clock_scan(clk_scan),
    .select_a  (select_a),
    .test_mode (test_mode),
    .reset_n   (rst_core_n),
    .core_clock(core_clk)
  );

  dfe_test_clock_mux u_dfr_clock_mux (
    .clock     (clk_dfr),
    .scan_clock(clk_scan),
    .test_mode (test_mode),
    .clock_out (dfr_clk)
  );

  dfe_test_clock_mux u_cfg_clock_mux (
    .clock     (clk_cfg),
    .scan_clock(clk_scan),
    .test_mode (test_mode),
    .clock_out (cfg_clk)
  );

  assign clk_core_out = core_clk;

  // RESETS
  logic core_reset;
  logic dfr_reset;
  logic cfg_reset;

  dfe_reset_sync u_core_reset_sync (
    .clock    (core_clk),
    .reset_n  (rst_core_n),
    .test_mode(test_mode),
    .reset    (core_reset)
  );

  dfe_reset_sync u_dfr_reset_sync (
    .clock    (dfr_clk),
    .reset_n  (rst_dfr_n),
    .test_mode(test_mode),
    .reset    (dfr_reset)
  );

  dfe_reset_sync u_cfg_reset_sync (
    .clock    (cfg_clk),
    .reset_n  (rst_cfg_n),
    .test_mode(test_mode),
    .reset    (cfg_reset)
  );

  // TIMESTAMP
  // One copy of the offer time serves the input registers of every FIFO.
  logic [15:0] timestamp;
  logic [15:0] offer_time;

  always_ff @(posedge dfr_clk) begin
    if (dfr_reset) begin
      timestamp <= '0;
    end else begin
      timestamp <= timestamp + 16'd1;
    end
  end

  always_ff @(posedge dfr_clk) begin
    offer_time <= timestamp;
  end

  // CORE RESET SEEN BY THE FIFO WRITE SIDES
  logic core_reset_seen;

  dfe_sync u_core_reset_sync_dfr (
    .clock   (dfr_clk),
    .clear_n (1'b1),
    .data_in (core_reset),
    .data_out(core_reset_seen)
  );

  // DEFRAMER RESET SEEN BY THE CORE
  logic dfr_reset_seen;

  dfe_sync u_dfr_reset_sync_core (
    .clock   (core_clk),
    .clear_n (1'b1),
    .data_in (dfr_reset),
    .data_out(dfr_reset_seen)
  );

  // REGISTER PORT
  logic        transfer_request;
  logic        transfer_write;
  logic [13:0] transfer_address;
  logic [31:0] transfer_wdata;
  logic        transfer_acknowledge;
  logic [31:0] transfer_rdata;

  // The register port must stop answering as soon as the core reset is asserted, so it
  // takes rst_core_n through a reset synchronizer of its own rather than a plain one.
  logic core_reset_cfg;

  dfe_reset_sync u_core_reset_sync_cfg (
    .clock    (cfg_clk),
    .reset_n  (rst_core_n),
    .test_mode(test_mode),
    .reset    (core_reset_cfg)
  );

  dfe_cfg_port u_cfg_port (
    .clock               (cfg_clk),
    .reset               (cfg_reset),
    .core_reset          (core_reset_cfg),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .transfer_request    (transfer_request),
    .transfer_write      (transfer_write),
    .transfer_address    (transfer_address),
    .transfer_wdata      (transfer_wdata),
    .transfer_acknowledge(transfer_acknowledge),
    .transfer_rdata      (transfer_rdata)
  );

  // REGISTERS AND SEQUENCER
  logic               mode_request;
  logic [1:0]         numerology_request;
  logic [LANES-1:0]   lane_enable;
  logic [63:0]        request_entry;
  logic [63:0]        table_entry;
  logic               mode_pending;
  logic [1:0]         reader_numerology;
  logic               switch_pending;
  logic               running;
  logic [15:0]        windows;
  logic               clamp_event;
  logic [8*LANES-1:0] drop_gray;

  logic               restart;
  logic               run;
  logic               tau_load;
  logic [7:0]         start_time;
  logic               start_window;
  logic               read_turn;
  logic [15:0]        window_offset;
  logic               switch_armed;
  logic [7:0]         switch_slot;
  logic [63:0]        switch_entry;
  logic [63:0]        current_entry;
  logic [LANES-1:0]   primed;
  logic [8*LANES-1:0] base_time;
  logic [LANES-1:0]   window_ready;
  logic [LANES-1:0]   offset_clamped;
  logic [LANES-1:0]   reader_slot_start;
  logic [LANES-1:0]   reader_with_writer;
  logic [2*LANES-1:0] lane_numerology;
  logic [8*LANES-1:0] writer_slot;
  logic [LANES-1:0]   writer_slot_end;
  logic [LANES-1:0]   word_spaced2;
  logic [LANES-1:0]   last_spaced2;

  dfe_registers #(
    .LANES(LANES)
  ) u_registers (
    .clock               (core_clk),
    .reset               (core_reset),
    .transfer_request    (transfer_request),
    .transfer_write      (transfer_write),
    .transfer_address    (transfer_address),
    .transfer_wdata      (transfer_wdata),
    .transfer_acknowledge(transfer_acknowledge),
    .transfer_rdata      (transfer_rdata),
    .mode_request        (mode_request),
    .numerology_request  (numerology_request),
    .lane_enable         (lane_enable),
    .request_entry       (request_entry),
    .table_entry         (table_entry),
    .select_a            (select_a),
    .mode_pending        (mode_pending),
    .reader_numerology   (reader_numerology),
    .switch_pending      (switch_pending),
    .running             (running),
    .last_spaced2        (last_spaced2),
    .windows             (windows),
    .clamp_event         (clamp_event),
    .drop_gray           (drop_gray)
  );

  dfe_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clock             (core_clk),
    .reset             (core_reset),
    .rst_core_n        (rst_core_n),
    .mode_request      (mode_request),
    .numerology_request(numerology_request),
    .lane_enable       (lane_enable),
    .request_entry     (request_entry),
    .table_entry       (table_entry),
    .select_a          (select_a),
    .mode_pending      (mode_pending),
    .reader_numerology (reader_numerology),
    .switch_pending    (switch_pending),
    .running           (running),
    .windows           (windows),
    .clamp_event       (clamp_event),
    .fft_ta_valid      (fft_ta_valid),
    .fft_ta_data       (fft_ta_data),
    .restart           (restart),
    .deframer_reset    (dfr_reset_seen),
    .run               (run),
    .tau_load          (tau_load),
    .start_time        (start_time),
    .start_window      (start_window),
    .read_turn         (read_turn),
    .window_offset     (window_offset),
    .switch_armed      (switch_armed),
    .switch_slot       (switch_slot),
    .switch_entry      (switch_entry),
    .current_entry     (current_entry),
    .primed            (primed),
    .base_time         (base_time),
    .window_ready      (window_ready),
    .offset_clamped    (offset_clamped),
    .reader_slot_start (reader_slot_start),
    .reader_with_writer(reader_with_writer),
    .lane_numerology   (lane_numerology),
    .writer_slot       (writer_slot),
    .writer_slot_end   (writer_slot_end),
    .word_spaced2      (word_spaced2)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dfe_lane u_lane (
      .clock             (core_clk),
      .core_reset        (core_reset),
      .scan_enable       (scan_en),
      .lane_enable       (lane_enable[lane]),
      .dfr_clock         (dfr_clk),
      .dfr_reset         (dfr_reset),
      .core_reset_seen   (core_reset_seen),
      .offer_time        (offer_time),
      .dfr_valid         (dfr_valid[lane]),
      .dfr_data          (dfr_data[48*lane +: 48]),
      .drop_gray         (drop_gray[8*lane +: 8]),
      .restart           (restart),
      .run               (run),
      .tau_load          (tau_load),
      .start_time        (start_time),
      .start_window      (start_window),
      .read_turn         (read_turn),
      .window_offset     (window_offset),
      .switch_armed      (switch_armed),
      .switch_slot       (switch_slot),
      .switch_entry      (switch_entry),
      .current_entry     (current_entry),
      .primed            (primed[lane]),
      .base_time         (base_time[8*lane +: 8]),
      .window_ready      (window_ready[lane]),
      .offset_clamped    (offset_clamped[lane]),
      .reader_slot_start (reader_slot_start[lane]),
      .reader_with_writer(reader_with_writer[lane]),
      .reader_numerology (lane_numerology[2*lane +: 2]),
      .writer_slot       (writer_slot[8*lane +: 8]),
      .writer_slot_end   (writer_slot_end[lane]),
      .word_spaced2      (word_spaced2[lane]),
      .last_spaced2      (last_spaced2[lane]),
      .fft_ready         (fft_ready[lane]),
      .fft_valid         (fft_valid[lane]),
      .fft_symbol        (fft_symbol[lane]),
      .fft_data          (fft_data[32*lane +: 32])
    );
  end

  // SCAN
  // The chains are stitched in the layout, so the outputs stay low here.
  assign scan_out = 8'd0;

endmodule
