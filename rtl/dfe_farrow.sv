// Cubic Farrow resampler with I and Q sharing three pipelined Horner multipliers.
module dfe_farrow (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic signed [23:0] in_i,
  input  logic signed [23:0] in_q,
  input  logic        [15:0] in_time,
  input  logic        [31:0] step,
  input  logic               run,
  input  logic               tau_load,
  input  logic        [31:0] tau_value,
  output logic               primed,
  output logic         [7:0] base_time,
  output logic               tick,
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  // Schedule, in cycles after the decision that ticks: coefficients of I in 0 and of Q in 1, then
  // each Horner step takes three cycles (multiplier stages 1 and 2, add), I one cycle ahead of Q.
  // out_i is loaded in 9 and out_q in 10, so out_valid is high 11 cycles after tick.
  localparam int LAST = 10;

  // TAP LINE

  logic signed [23:0] line_i [4];  // index 0 oldest
  logic signed [23:0] line_q [4];
  logic         [7:0] line_time [4];
  logic         [2:0] fill;
  logic               pending;     // a sample has entered and waits for its decision
  logic               decide;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      line_i[3] <= in_i;
      line_q[3] <= in_q;
      line_time[3] <= in_time[7:0];
      for (int k = 0; k < 3; k++) begin
        line_i[k] <= line_i[k+1];
        line_q[k] <= line_q[k+1];
        line_time[k] <= line_time[k+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      pending <= 1'b0;
    end else begin
      if (in_valid && !fill[2]) begin
        fill <= fill + 3'd1;
      end
      pending <= in_valid | (pending & ~decide);
    end
  end

  // The line must not move between the decision and the coefficients of Q in the next cycle.
  always_comb begin
    primed = fill[2];
    base_time = line_time[1];
    decide = pending & run & primed & ~tau_load & ~in_valid;
  end

  // DECISION LOOP

  logic [31:0] tau;
  logic  [7:0] past_centre;   // integer part of tau - t2

  dfe_phase_accumulator u_phase (
    .clk,
    .rst,
    .load(tau_load),
    .load_value(tau_value),
    .advance(tick),
    .step,
    .phase(tau)
  );

  always_comb begin
    past_centre = tau[31:24] - line_time[2];
    tick = decide & past_centre[7];
  end

  // MU

  logic  [7:0] span;
  logic  [1:0] shift;
  logic  [7:0] lead;          // integer part of tau - t1
  logic [30:0] scaled;
  logic [15:0] mu;

  always_comb begin
    span = line_time[2] - line_time[1];
    if (span[7:3] != 5'd0) begin
      shift = 2'd3;
    end else if (span[2]) begin
      shift = 2'd2;
    end else if (span[1]) begin
      shift = 2'd1;
    end else begin
      shift = 2'd0;
    end
    lead = tau[31:24] - line_time[1];
    scaled = {lead[6:0], tau[23:0]} >> shift;
    if (lead[7]) begin
      mu = '0;
    end else if (scaled[30:24] != 7'd0) begin
      mu = 16'hffff;
    end else begin
      mu = scaled[23:8];
    end
  end

  // Each Horner step holds mu for its I and Q cycles. A later decision can follow after 2 cycles,
  // so each hold register is loaded from a one-cycle copy of the one before.
  logic [15:0] mu_first;
  logic [15:0] mu_first_copy;
  logic [15:0] mu_second;
  logic [15:0] mu_second_copy;
  logic [15:0] mu_third;
  logic [LAST:1] slot;        // tick was this many cycles ago

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
    end else begin
      slot <= {slot[LAST-1:1], tick};
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      mu_first <= mu;
    end
    mu_first_copy <= mu_first;
    if (slot[3]) begin
      mu_second <= mu_first_copy;
    end
    mu_second_copy <= mu_second;
    if (slot[6]) begin
      mu_third <= mu_second_copy;
    end
  end

  // COEFFICIENTS

  logic signed [23:0] p0;
  logic signed [23:0] p1;
  logic signed [23:0] p2;
  logic signed [23:0] p3;
  logic signed [26:0] coefficient_3;
  logic signed [27:0] coefficient_2;
  logic signed [24:0] coefficient_1;
  logic signed [23:0] centre;

  // I in the decision cycle, Q in the next
  always_comb begin
    p0 = slot[1] ? line_q[0] : line_i[0];
    p1 = slot[1] ? line_q[1] : line_i[1];
    p2 = slot[1] ? line_q[2] : line_i[2];
    p3 = slot[1] ? line_q[3] : line_i[3];
  end

  always_ff @(posedge clk) begin
    coefficient_3 <= 27'(p3) - 27'(p0) + 27'(p1) + (27'(p1) <<< 1) - 27'(p2) - (27'(p2) <<< 1);
    coefficient_2 <= (28'(p0) <<< 1) - 28'(p3) - 28'(p1) - (28'(p1) <<< 2) + (28'(p2) <<< 2);
    coefficient_1 <= 25'(p2) - 25'(p0);
    centre <= p1;
  end

  // Coefficients wait for their Horner step: c2 two cycles, c1 five and c0 (twice the centre) eight.
  logic signed [27:0] coefficient_2_delay [2];
  logic signed [24:0] coefficient_1_delay [5];
  logic signed [23:0] centre_delay [8];

  always_ff @(posedge clk) begin
    coefficient_2_delay[0] <= coefficient_2;
    coefficient_2_delay[1] <= coefficient_2_delay[0];
    coefficient_1_delay[0] <= coefficient_1;
    for (int k = 1; k < 5; k++) begin
      coefficient_1_delay[k] <= coefficient_1_delay[k-1];
    end
    centre_delay[0] <= centre;
    for (int k = 1; k < 8; k++) begin
      centre_delay[k] <= centre_delay[k-1];
    end
  end

  // HORNER STEPS

  // ((h * mu + 2^15) >>> 16) + c is taken as bits 44:16 of the product, plus bit 15, plus c.
  // Every h fits 29 bits, so the sum is formed modulo 2^29.
  logic signed [43:0] product_first;
  logic signed [45:0] product_second;
  logic signed [45:0] product_third;
  logic signed [28:0] horner_first;
  logic signed [28:0] horner_second;

  // c3 needs 27 bits only, so the first multiplier is narrower
  dfe_multiplier #(.A_WIDTH(27), .B_WIDTH(17), .STAGES(2)) u_multiplier_first (
    .clk,
    .a(coefficient_3),
    .b({1'b0, mu_first}),
    .product(product_first)
  );

  always_ff @(posedge clk) begin
    horner_first <= 29'(signed'(product_first[43:16])) + 29'(product_first[15]) + 29'(coefficient_2_delay[1]);
  end

  dfe_multiplier #(.A_WIDTH(29), .B_WIDTH(17), .STAGES(2)) u_multiplier_second (
    .clk,
    .a(horner_first),
    .b({1'b0, mu_second}),
    .product(product_second)
  );

  always_ff @(posedge clk) begin
    horner_second <= product_second[44:16] + 29'(product_second[15]) + 29'(coefficient_1_delay[4]);
  end

  dfe_multiplier #(.A_WIDTH(29), .B_WIDTH(17), .STAGES(2)) u_multiplier_third (
    .clk,
    .a(horner_second),
    .b({1'b0, mu_third}),
    .product(product_third)
  );

  // OUTPUT

  // The last Horner add and the output rounding are one sum: with c0 = 2 * p1,
  // ((((h * mu + 2^15) >>> 16) + c0) + 2^8) >>> 9 equals (h * mu + p1 * 2^17 + 2^24 + 2^15) >>> 25.
  logic signed [45:0] output_sum;
  logic signed [20:0] output_value;
  logic signed [15:0] output_sample;

  always_comb begin
    output_sum = product_third + (46'(centre_delay[7]) <<< 17) + 46'sd16809984;
    output_value = 21'(output_sum >>> 25);
    if (output_value > 21'sd32767) begin
      output_sample = 16'sh7fff;
    end else if (output_value < -21'sd32768) begin
      output_sample = 16'sh8000;
    end else begin
      output_sample = output_value[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (slot[LAST-1]) begin
      out_i <= output_sample;
    end
    if (slot[LAST]) begin
      out_q <= output_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= slot[LAST];
    end
  end

endmodule
