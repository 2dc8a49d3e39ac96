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
  input  logic               room,          // aligner free space at least 48
  output logic               busy,          // input queue holds two samples or more
  output logic               primed,
  output logic         [7:0] base_time,
  output logic               tick,
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  // Schedule, in cycles after the decision that ticks: mu in 1, coefficients of I in 1 and of Q in
  // 2, then each Horner step takes three cycles (multiplier stages 1 and 2, add), I one cycle ahead
  // of Q. out_i is loaded in 10 and out_q in 11, so out_valid is high 12 cycles after tick.
  localparam int LAST = 11;
  localparam int DEPTH = 7;

  // INPUT QUEUE

  logic signed [23:0] queue_i [DEPTH];
  logic signed [23:0] queue_q [DEPTH];
  logic         [7:0] queue_time [DEPTH];
  logic         [2:0] queue_count;
  logic         [2:0] write_index;
  logic               queue_empty;
  logic               head_valid;
  logic signed [23:0] head_i;
  logic signed [23:0] head_q;
  logic         [7:0] head_time;
  logic               enter;         // the head sample moves into the tap line
  logic               push;
  logic               pop;

  always_comb begin
    queue_empty = (queue_count == 3'd0);
    head_valid = in_valid | !queue_empty;
    head_i = queue_empty ? in_i : queue_i[0];
    head_q = queue_empty ? in_q : queue_q[0];
    head_time = queue_empty ? in_time[7:0] : queue_time[0];
    busy = (queue_count >= 3'd2);
  end

  always_comb begin
    pop = enter & !queue_empty;
    push = in_valid & !(enter & queue_empty);
    write_index = queue_count - 3'(pop);
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (push && write_index == 3'(k)) begin
        queue_i[k] <= in_i;
        queue_q[k] <= in_q;
        queue_time[k] <= in_time[7:0];
      end else if (pop && k < DEPTH - 1) begin
        queue_i[k] <= queue_i[k+1];
        queue_q[k] <= queue_q[k+1];
        queue_time[k] <= queue_time[k+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  // TAP LINE

  logic signed [23:0] line_i [4];  // index 0 oldest
  logic signed [23:0] line_q [4];
  logic         [7:0] line_time [4];
  logic         [2:0] fill;

  always_ff @(posedge clk) begin
    if (enter) begin
      line_i[3] <= head_i;
      line_q[3] <= head_q;
      line_time[3] <= head_time;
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
    end else if (enter && !fill[2]) begin
      fill <= fill + 3'd1;
    end
  end

  // DECISION LOOP
  // The line is open while it may hold output times not yet decided. A decision that outputs is
  // followed by a cycle for the coefficients of Q, in which the advanced tau is compared with t2;
  // the line closes there if tau has reached t2, so that the next sample can enter at once. A
  // decision that does not output closes the line in its own cycle. A line gives at most four
  // outputs, the most that a usable entry puts in one gap, so a step below the input spacing
  // cannot hold the lane on one line.

  logic [31:0] tau;
  logic  [7:0] past_centre;   // integer part of tau - t2
  logic        reached;       // tau at or past t2
  logic        running;
  logic        line_open;
  logic        decide;
  logic        line_done;
  logic  [1:0] line_outputs;  // outputs on this line, 0 after four
  logic [LAST:1] slot;        // tick was this many cycles ago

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
    primed = fill[2];
    base_time = line_time[1];
    running = run & primed;
    past_centre = tau[31:24] - line_time[2];
    reached = !past_centre[7];
    decide = line_open & running & room & !tau_load & !slot[1];
    tick = decide & !reached;
    line_done = !line_open | (decide & reached) | (slot[1] & (reached | (line_outputs == 2'd0)));
    enter = head_valid & (!running | line_done);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_open <= 1'b0;
    end else if (enter) begin
      line_open <= 1'b1;
    end else if (line_done) begin
      line_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | enter) begin
      line_outputs <= '0;
    end else if (tick) begin
      line_outputs <= line_outputs + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
    end else begin
      slot <= {slot[LAST-1:1], tick};
    end
  end

  // MU
  // mu = d1 / (t2 - t1) by a reciprocal rounded down, so that the product never reaches 1. A gap of
  // one period needs no product, and its reciprocal would not fit 20 bits.

  logic  [7:0] span;
  logic  [7:0] lead;          // integer part of tau - t1
  logic [19:0] distance;      // d1 in Q4.16
  logic [19:0] reciprocal;    // 2^20 / span in Q0.20
  logic [19:0] distance_held;
  logic [19:0] reciprocal_held;
  logic        unit_span_held;   // a gap of one dfr period takes d1 as mu
  logic        unit_span_late;
  logic [15:0] distance_late;    // beside the product register
  logic [41:0] scaled;
  logic [15:0] mu_first;

  always_comb begin
    span = line_time[2] - line_time[1];
    lead = tau[31:24] - line_time[1];
    case (span)
      8'd1: reciprocal = 20'hfffff;
      8'd2: reciprocal = 20'h80000;
      8'd3: reciprocal = 20'h55555;
      8'd4: reciprocal = 20'h40000;
      8'd5: reciprocal = 20'h33333;
      8'd6: reciprocal = 20'h2aaaa;
      8'd7: reciprocal = 20'h24924;
      8'd8: reciprocal = 20'h20000;
      8'd9: reciprocal = 20'h1c71c;
      8'd10: reciprocal = 20'h19999;
      8'd11: reciprocal = 20'h1745d;
      8'd12: reciprocal = 20'h15555;
      8'd13: reciprocal = 20'h13b13;
      8'd14: reciprocal = 20'h12492;
      8'd15: reciprocal = 20'h11111;
      default: reciprocal = 20'h10000;
    endcase
    if (lead[7]) begin
      distance = '0;
    end else if (lead[6:4] != 3'd0) begin
      distance = 20'hfffff;
    end else begin
      distance = {lead[3:0], tau[23:8]};
    end
  end

  always_ff @(posedge clk) begin
    if (tick) begin
      distance_held <= distance;
      reciprocal_held <= reciprocal;
      unit_span_held <= (span == 8'd1);
    end
  end

  dfe_multiplier #(.A_WIDTH(21), .B_WIDTH(21), .STAGES(1)) u_multiplier_mu (
    .clk,
    .a({1'b0, distance_held}),
    .b({1'b0, reciprocal_held}),
    .product(scaled)
  );

  // The direct mu of a unit gap is delayed like the product, so that both hold for I and Q.
  always_ff @(posedge clk) begin
    unit_span_late <= unit_span_held;
    distance_late <= distance_held[15:0];
  end

  // Each Horner step holds mu for its I and Q cycles. A later decision can follow after 2 cycles,
  // so each hold register is loaded from a one-cycle copy of the one before.
  logic [15:0] mu_first_copy;
  logic [15:0] mu_second;
  logic [15:0] mu_second_copy;
  logic [15:0] mu_third;

  always_comb begin
    mu_first = unit_span_late ? distance_late : scaled[35:20];
  end

  always_ff @(posedge clk) begin
    mu_first_copy <= mu_first;
    if (slot[4]) begin
      mu_second <= mu_first_copy;
    end
    mu_second_copy <= mu_second;
    if (slot[7]) begin
      mu_third <= mu_second_copy;
    end
  end

  // COEFFICIENTS

  logic signed [23:0] p0;
  logic signed [23:0] p1;
  logic signed [23:0] p2;
  logic signed [23:0] p3;
  logic signed [26:0] coefficient_3_early;
  logic signed [27:0] coefficient_2_early;
  logic signed [24:0] coefficient_1_early;
  logic signed [23:0] centre_early;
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

  // One stage more waits for mu
  always_ff @(posedge clk) begin
    coefficient_3_early <= 27'(p3) - 27'(p0) + 27'(p1) + (27'(p1) <<< 1) - 27'(p2) - (27'(p2) <<< 1);
    coefficient_2_early <= (28'(p0) <<< 1) - 28'(p3) - 28'(p1) - (28'(p1) <<< 2) + (28'(p2) <<< 2);
    coefficient_1_early <= 25'(p2) - 25'(p0);
    centre_early <= p1;
    coefficient_3 <= coefficient_3_early;
    coefficient_2 <= coefficient_2_early;
    coefficient_1 <= coefficient_1_early;
    centre <= centre_early;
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
