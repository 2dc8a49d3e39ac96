// Control, numerology table, status and counter registers on core_clk.
module dfe_registers #(
  parameter int LANES = 4
) (
  input  logic               clock,
  input  logic               reset,
  // PORT
  input  logic               transfer_request,
  input  logic               transfer_write,
  input  logic [13:0]        transfer_address,
  input  logic [31:0]        transfer_wdata,
  output logic               transfer_acknowledge,
  output logic [31:0]        transfer_rdata,
  // CONTROL
  // Entries are {numerology[1:0], dec_n[1:0], dec_w[1:0], fft_log2[3:0], cp_first[10:0], cp[10:0], step[31:0]}.
  output logic               mode_request,
  output logic [1:0]         numerology_request,
  output logic [LANES-1:0]   lane_enable,
  output logic [63:0]        request_entry,
  output logic [63:0]        table_entry,
  // STATUS
  input  logic               select_a,
  input  logic               mode_pending,
  input  logic [1:0]         reader_numerology,
  input  logic               switch_pending,
  input  logic               running,
  input  logic [LANES-1:0]   last_spaced2,
  input  logic [15:0]        windows,
  input  logic               clamp_event,
  input  logic [8*LANES-1:0] drop_gray        // dfr_clk domain
);

  // CORE SIDE OF THE HANDSHAKE
  logic        request_seen;
  logic        access_write;
  logic [13:0] access_address;
  logic [31:0] access_wdata;
  logic        write_strobe;

  dfe_sync u_request_sync (
    .clock   (clock),
    .clear_n (1'b1),
    .data_in (transfer_request),
    .data_out(request_seen)
  );

  typedef enum logic [1:0] {
    IDLE,
    CAPTURE,
    ACCESS,
    ANSWER
  } access_state_t;

  access_state_t state;
  logic          acknowledge;

  // The core clock is stopped while rst_core_n is low, so the acknowledge flop cannot
  // clear then. The asynchronous reset takes it away from the port at once instead.
  assign transfer_acknowledge = acknowledge & !reset;

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          state <= ACCESS;
        end
        ACCESS: begin
          acknowledge <= 1'b1;
          state <= ANSWER;
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The port holds these fields while its request is high.
  always_ff @(posedge clock) begin
    if (state == CAPTURE) begin
      access_write <= transfer_write;
      access_address <= transfer_address;
      access_wdata <= transfer_wdata;
    end
  end

  assign write_strobe = (state == ACCESS) & access_write;

  // NUMEROLOGY TABLE
  localparam logic [31:0] RESET_STEP [4] = '{32'h0535_5555, 32'h029A_AAAB, 32'h014D_5555, 32'h0A6A_AAAB};
  localparam logic [1:0]  RESET_DEC_W [4] = '{2'd2, 2'd1, 2'd0, 2'd2};
  localparam logic [1:0]  RESET_DEC_N [4] = '{2'd1, 2'd0, 2'd0, 2'd2};

  logic [31:0] step [4];
  logic [1:0]  dec_w [4];
  logic [1:0]  dec_n [4];
  logic [3:0]  fft_log2 [4];
  logic [10:0] cp [4];
  logic [10:0] cp_first [4];
  logic [63:0] entry [4];

  // FFT sizes are stored clamped to 4 to 12, so FRAME reads back the size in use.
  logic [3:0] written_log2;

  assign written_log2 = (access_wdata[3:0] < 4'd4) ? 4'd4
                      : ((access_wdata[3:0] > 4'd12) ? 4'd12 : access_wdata[3:0]);

  for (genvar index = 0; index < 4; index++) begin : g_entry
    always_ff @(posedge clock) begin
      if (reset) begin
        step[index] <= RESET_STEP[index];
        dec_w[index] <= RESET_DEC_W[index];
        dec_n[index] <= RESET_DEC_N[index];
        fft_log2[index] <= 4'd12;
        cp[index] <= 11'd288;
        cp_first[index] <= 11'd320;
      end else if (write_strobe) begin
        if (access_address == 14'h0040 + 14'(4 * index)) begin
          step[index] <= access_wdata;
        end
        if (access_address == 14'h0041 + 14'(4 * index)) begin
          dec_w[index] <= access_wdata[1:0];
          dec_n[index] <= access_wdata[5:4];
        end
        if (access_address == 14'h0042 + 14'(4 * index)) begin
          fft_log2[index] <= written_log2;
        end
        if (access_address == 14'h0043 + 14'(4 * index)) begin
          cp[index] <= access_wdata[10:0];
          cp_first[index] <= access_wdata[26:16];
        end
      end
    end

    assign entry[index] = {2'(index), dec_n[index], dec_w[index], fft_log2[index], cp_first[index], cp[index], step[index]};
  end

  // CONTROL
  logic control_write;
  logic new_request;

  assign control_write = write_strobe & (access_address == 14'h0001);
  assign new_request = control_write & (access_wdata[5:4] != numerology_request);

  always_ff @(posedge clock) begin
    if (reset) begin
      mode_request <= 1'b0;
      numerology_request <= 2'd0;
      lane_enable <= '1;
    end else if (control_write) begin
      mode_request <= access_wdata[0];
      numerology_request <= access_wdata[5:4];
      lane_enable <= access_wdata[8 +: LANES];
    end
  end

  // The requested entry is frozen when the request is made.
  always_ff @(posedge clock) begin
    if (new_request) begin
      request_entry <= entry[access_wdata[5:4]];
    end
  end

  assign table_entry = entry[numerology_request];

  // DROP COUNTERS
  logic [7:0] drop_seen [LANES];
  logic [7:0] drop_count [LANES];
  logic [7:0] drop_binary [LANES];
  logic [LANES-1:0] drop_changed;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_drop
    dfe_sync #(
      .WIDTH(8)
    ) u_drop_sync (
      .clock   (clock),
      .clear_n (1'b1),
      .data_in (drop_gray[8*lane +: 8]),
      .data_out(drop_seen[lane])
    );

    always_comb begin
      drop_binary[lane][7] = drop_seen[lane][7];
      for (int position = 6; position >= 0; position--) begin
        drop_binary[lane][position] = drop_binary[lane][position + 1] ^ drop_seen[lane][position];
      end
    end

    always_ff @(posedge clock) begin
      drop_count[lane] <= drop_binary[lane];
    end

    assign drop_changed[lane] = (drop_binary[lane] != drop_count[lane]);
  end

  // EVENTS
  // Events are ignored for three cycles after reset, while the drop synchronizers fill.
  logic [LANES-1:0] drop_event;
  logic             clamp_flag;
  logic [1:0]       warm_up;
  logic             events_clear;

  assign events_clear = write_strobe & (access_address == 14'h0003);

  always_ff @(posedge clock) begin
    if (reset) begin
      warm_up <= '0;
    end else if (warm_up != 2'd3) begin
      warm_up <= warm_up + 2'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      drop_event <= '0;
      clamp_flag <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if ((warm_up == 2'd3) & drop_changed[lane]) begin
          drop_event[lane] <= 1'b1;
        end else if (events_clear & access_wdata[lane]) begin
          drop_event[lane] <= 1'b0;
        end
      end
      if (clamp_event) begin
        clamp_flag <= 1'b1;
      end else if (events_clear & access_wdata[4]) begin
        clamp_flag <= 1'b0;
      end
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_address)
      14'h0000: read_value = 32'h4D44_4645;
      14'h0001: begin
        read_value[0] = mode_request;
        read_value[5:4] = numerology_request;
        read_value[8 +: LANES] = lane_enable;
      end
      14'h0002: begin
        read_value[0] = select_a;
        read_value[1] = mode_pending;
        read_value[5:4] = reader_numerology;
        read_value[6] = switch_pending;
        read_value[8 +: LANES] = last_spaced2;
        read_value[12] = running;
      end
      14'h0003: begin
        read_value[LANES-1:0] = drop_event;
        read_value[4] = clamp_flag;
      end
      14'h0008: read_value = {16'd0, windows};
      default: begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (access_address == 14'h0004 + 14'(lane)) begin
            read_value[7:0] = drop_count[lane];
          end
        end
        for (int index = 0; index < 4; index++) begin
          if (access_address == 14'h0040 + 14'(4 * index)) begin
            read_value = step[index];
          end
          if (access_address == 14'h0041 + 14'(4 * index)) begin
            read_value[1:0] = dec_w[index];
            read_value[5:4] = dec_n[index];
          end
          if (access_address == 14'h0042 + 14'(4 * index)) begin
            read_value[3:0] = fft_log2[index];
          end
          if (access_address == 14'h0043 + 14'(4 * index)) begin
            read_value[10:0] = cp[index];
            read_value[26:16] = cp_first[index];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clock) begin
    if (state == ACCESS) begin
      transfer_rdata <= read_value;
    end
  end

endmodule
