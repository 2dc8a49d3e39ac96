// Four-phase register port on cfg_clk with a level handshake into the core.
module dfe_cfg_port (
  input  logic        clock,
  input  logic        reset,
  input  logic        core_reset,        // rst_core_n asserted at once, released on cfg_clk
  // HOST
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  // CORE
  output logic        transfer_request,
  output logic        transfer_write,
  output logic [13:0] transfer_address,   // word address
  output logic [31:0] transfer_wdata,
  input  logic        transfer_acknowledge,
  input  logic [31:0] transfer_rdata
);

  logic core_reset_seen;
  logic acknowledge_seen;

  assign core_reset_seen = core_reset;

  dfe_sync u_acknowledge_sync (
    .clock   (clock),
    .clear_n (1'b1),
    .data_in (transfer_acknowledge),
    .data_out(acknowledge_seen)
  );

  // HANDSHAKE
  // The held fields cross to the core unsynchronized. They are stable from one cycle
  // before transfer_request rises until the core has answered.
  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    ANSWER
  } port_state_t;

  port_state_t state;
  logic        accept;
  logic        acknowledge_held;
  logic        answer;

  // An acknowledge counts only when it has been seen for two cycles with the core out
  // of reset. A core reset that meets a transfer takes the acknowledge away within the
  // same synchronizer delay, and the request stays up until the core serves it again.
  always_ff @(posedge clock) begin
    acknowledge_held <= acknowledge_seen;
  end

  assign answer = acknowledge_seen & acknowledge_held & !core_reset_seen;

  assign accept = (state == IDLE) & cfg_req & !core_reset_seen & !acknowledge_seen;

  always_ff @(posedge clock) begin
    if (accept) begin
      transfer_write <= cfg_write;
      transfer_address <= cfg_addr[15:2];
      transfer_wdata <= cfg_wdata;
    end
  end

  always_ff @(posedge clock) begin
    if (state == REQUEST & answer) begin
      cfg_rdata <= transfer_rdata;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= IDLE;
      transfer_request <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          transfer_request <= 1'b1;
          if (answer) begin
            transfer_request <= 1'b0;
            cfg_ack <= 1'b1;
            state <= ANSWER;
          end
        end
        default: begin
          if (!cfg_req & !acknowledge_seen) begin
            cfg_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
