// Two cascaded half-band decimators with the decimation path select.
module dfe_halfband (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic signed [23:0] in_i,
  input  logic signed [23:0] in_q,
  input  logic        [15:0] in_time,
  input  logic               in_spaced2,
  input  logic         [1:0] dec_w,
  input  logic         [1:0] dec_n,
  output logic               in_produces,
  output logic               out_valid,
  output logic signed [23:0] out_i,
  output logic signed [23:0] out_q,
  output logic        [15:0] out_time
);

  // Inputs are registered first. Schedule, in cycles after the registered sample: stage-one pre-add
  // of I in 1 and of Q in 2, stage-one result of I in 3 and of Q in 4, stage-two pre-add of I in 4
  // and of Q in 5, stage-two result of I in 6 and of Q in 7. Every path loads out_i and out_time in
  // cycle 6 and out_q in cycle 7, so the latency from in_valid to out_valid is 9 cycles for all of
  // them. Inputs are at least 2 cycles apart.
  localparam int LAST = 7;

  // Every path leaves with the centre x[n-15]. Dec 1 and dec 2 read it from the stage-one tap line,
  // which is 10 taps longer than the filter for this.
  localparam int CENTRE = 15;
  localparam int SPAN = 25;     // spacings kept, back to x[n-25], the oldest input under stage two
  localparam int TAPS = 21;
  localparam int TIMES = 18;

  localparam logic [1:0] PATH_DIRECT = 2'd0;
  localparam logic [1:0] PATH_HALF = 2'd1;
  localparam logic [1:0] PATH_QUARTER = 2'd2;

  // FILTER ARITHMETIC

  // 3*(x0+x10) - 25*(x2+x8) + 150*(x4+x6) + 256*x5 + 256, the rounding term for the shift by 9
  function automatic logic signed [33:0] shift_add(input logic signed [24:0] outer,
                                                    input logic signed [24:0] middle,
                                                    input logic signed [24:0] inner,
                                                    input logic signed [23:0] centre);
    logic signed [33:0] outer_wide;
    logic signed [33:0] middle_wide;
    logic signed [33:0] inner_wide;
    logic signed [33:0] centre_wide;
    outer_wide = 34'(outer);
    middle_wide = 34'(middle);
    inner_wide = 34'(inner);
    centre_wide = 34'(centre);
    return outer_wide + (outer_wide <<< 1)
         - (middle_wide <<< 4) - (middle_wide <<< 3) - middle_wide
         + (inner_wide <<< 7) + (inner_wide <<< 4) + (inner_wide <<< 2) + (inner_wide <<< 1)
         + (centre_wide <<< 8) + 34'sd256;
  endfunction

  function automatic logic signed [23:0] saturate(input logic signed [24:0] value);
    if (value > 25'sd8388607) begin
      return 24'sh7fffff;
    end else if (value < -25'sd8388608) begin
      return 24'sh800000;
    end
    return value[23:0];
  endfunction

  // STAGE COUNTERS

  // Sample counts run up and then alternate between their last two values, so that bit 0 is the
  // parity and a count of 5 (15 for inputs) or more stays visible.
  logic [4:0] input_count;
  logic [2:0] half_count;
  logic       input_real;
  logic       centre_real;
  logic       window_real;
  logic       span_real;
  logic       makes_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_count <= '0;
      half_count <= '0;
    end else if (in_valid) begin
      input_count <= (input_count == 5'd27) ? 5'd26 : input_count + 5'd1;
      if (makes_half) begin
        half_count <= (half_count == 3'd7) ? 3'd6 : half_count + 3'd1;
      end
    end
  end

  // PATH CHOICE
  // An output follows the code of its centre x[n-15] (spaced_line[k] is the spacing of x[n-1-k]).
  // Codes are taken from the current entry when the centre is chosen, so a numerology switch
  // changes the path of every centre chosen after it. Dec 2 and dec 4 give their first output at
  // once and their last one regardless of parity, so that a path change leaves no gap wider than
  // either period. The first input after a restart takes the spacing of the second, because its
  // own spacing reaches back across the restart.
  logic       spaced_line [SPAN];
  logic [1:0] path;
  logic [1:0] next_path;       // code of x[n-14]
  logic [1:0] next_quarter;    // code of x[n-13], the next stage-two centre
  logic       half_held;       // previous input gave a dec 2 output
  logic       quarter_held;    // previous stage-two sample gave a dec 4 output
  logic       makes_direct;
  logic       makes_half_output;
  logic       makes_quarter;

  function automatic logic [1:0] path_of(input logic spaced2, input logic [1:0] code_w,
                                         input logic [1:0] code_n);
    logic [1:0] code;
    code = spaced2 ? code_n : code_w;
    return (code == 2'd0) ? PATH_DIRECT : (code == 2'd1) ? PATH_HALF : PATH_QUARTER;
  endfunction

  // Path of the centre x[n-15+ahead]. Where the spacing changes under a filter's taps, the
  // filter would move the sample's time, so the sample falls back to a shorter path: dec 4 to
  // dec 2 when x[n-5] or x[n-25] is spaced unlike the centre, and dec 2 to dec 1 when x[n-10] or
  // x[n-20] is.
  function automatic logic [1:0] centre_path(input int ahead);
    logic       centre_spaced;
    logic [1:0] code;
    logic       second_mixed;
    logic       first_mixed;
    centre_spaced = spaced_line[CENTRE-1-ahead];
    code = path_of(centre_spaced, dec_w, dec_n);
    second_mixed = (spaced_line[CENTRE-11-ahead] != centre_spaced)
                 | (span_real & (spaced_line[SPAN-1-ahead] != centre_spaced));
    first_mixed = (spaced_line[CENTRE-6-ahead] != centre_spaced)
                | (window_real & (spaced_line[CENTRE+4-ahead] != centre_spaced));
    if ((code == PATH_QUARTER) & second_mixed) begin
      code = PATH_HALF;
    end
    if ((code == PATH_HALF) & first_mixed) begin
      code = PATH_DIRECT;
    end
    return code;
  endfunction

  always_comb begin
    input_real = input_count >= 5'd5;
    centre_real = input_count >= 5'd15;
    window_real = input_count >= 5'd20;
    span_real = input_count >= 5'd25;
    makes_half = input_real & input_count[0];
    path = centre_path(0);
    next_path = centre_path(1);
    next_quarter = centre_path(2);
    makes_direct = centre_real & (path == PATH_DIRECT);
    makes_half_output = centre_real & (path == PATH_HALF)
                      & (!half_held | (next_path != PATH_HALF));
    makes_quarter = makes_half & (half_count >= 3'd5) & (path == PATH_QUARTER)
                  & (!quarter_held | (next_path != PATH_QUARTER) | (next_quarter != PATH_QUARTER));
    in_produces = in_valid & (makes_direct | makes_half_output | makes_quarter);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < SPAN; k++) begin
        spaced_line[k] <= 1'b0;
      end
      half_held <= 1'b0;
      quarter_held <= 1'b0;
    end else if (in_valid) begin
      spaced_line[0] <= in_spaced2;
      spaced_line[1] <= (input_count == 5'd1) ? in_spaced2 : spaced_line[0];
      for (int k = 2; k < SPAN; k++) begin
        spaced_line[k] <= spaced_line[k-1];
      end
      half_held <= makes_half_output;
      if (makes_half) begin
        quarter_held <= makes_quarter;
      end
    end
  end

  // INPUT REGISTER

  logic               sample_valid;
  logic               sample_half;
  logic               sample_output;
  logic         [1:0] sample_path;
  logic signed [23:0] sample_i;
  logic signed [23:0] sample_q;
  logic        [15:0] sample_time;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
      sample_half <= 1'b0;
      sample_output <= 1'b0;
    end else begin
      sample_valid <= in_valid;
      sample_half <= in_valid & makes_half;
      sample_output <= in_produces;
    end
  end

  always_ff @(posedge clk) begin
    sample_path <= path;
    sample_i <= in_i;
    sample_q <= in_q;
    sample_time <= in_time;
  end

  // SCHEDULE

  logic [LAST-2:1] slot;         // sample cycle was this many cycles ago
  logic [4:1]      slot_half;    // and that input makes a stage-one result
  logic [LAST:1]   slot_output;  // and that input produces an output
  logic [1:0]    slot_path [LAST:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
      slot_half <= '0;
      slot_output <= '0;
    end else begin
      slot <= {slot[LAST-3:1], sample_valid};
      slot_half <= {slot_half[3:1], sample_half};
      slot_output <= {slot_output[LAST-1:1], sample_output};
    end
  end

  always_ff @(posedge clk) begin
    slot_path[1] <= sample_path;
    for (int k = 2; k <= LAST; k++) begin
      slot_path[k] <= slot_path[k-1];
    end
  end

  // Taps move on with every later sample, so a delayed read of a tap line picks the tap that the
  // sample has reached by then. Only the slots that can hold a later sample, with inputs at least
  // 2 cycles apart, are counted.
  logic       moved_half;
  logic [1:0] moved_output_i;
  logic [1:0] moved_output_q;

  always_comb begin
    moved_half = slot[1];
    moved_output_i = 2'(slot[1]) + 2'(slot[2]) + 2'(slot[3]) + 2'(slot[4]);
    moved_output_q = moved_output_i + 2'(slot[5]);
  end

  // STAGE ONE TAPS

  logic signed [23:0] first_i [TAPS];
  logic signed [23:0] first_q [TAPS];
  logic        [15:0] first_time [TIMES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < TAPS; k++) begin
        first_i[k] <= '0;
        first_q[k] <= '0;
      end
    end else if (sample_valid) begin
      first_i[0] <= sample_i;
      first_q[0] <= sample_q;
      for (int k = 1; k < TAPS; k++) begin
        first_i[k] <= first_i[k-1];
        first_q[k] <= first_q[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      first_time[0] <= sample_time;
      for (int k = 1; k < TIMES; k++) begin
        first_time[k] <= first_time[k-1];
      end
    end
  end

  // STAGE ONE ARITHMETIC

  logic signed [23:0] first_taps [11];
  logic signed [24:0] first_outer;
  logic signed [24:0] first_middle;
  logic signed [24:0] first_inner;
  logic signed [23:0] first_centre;
  logic signed [24:0] first_sum;      // filter output before clamping
  logic signed [23:0] first_result;

  // I in the cycle after the input, Q in the next
  always_comb begin
    for (int k = 0; k < 11; k++) begin
      first_taps[k] = slot[1] ? first_i[k] : first_q[k];
    end
  end

  always_ff @(posedge clk) begin
    first_outer <= 25'(first_taps[0]) + 25'(first_taps[10]);
    first_middle <= 25'(first_taps[2]) + 25'(first_taps[8]);
    first_inner <= 25'(first_taps[4]) + 25'(first_taps[6]);
    first_centre <= first_taps[5];
  end

  always_ff @(posedge clk) begin
    first_sum <= 25'(shift_add(first_outer, first_middle, first_inner, first_centre) >>> 9);
  end

  always_comb begin
    first_result = saturate(first_sum);
  end

  // CENTRE ARITHMETIC
  // The same filter on the taps around x[n-15] gives the dec 2 output. Dec 2 outputs can come
  // from any input, so its result is delayed to the output cycles (I in 6, Q in 7).
  logic signed [23:0] centre_taps [11];
  logic signed [24:0] centre_outer;
  logic signed [24:0] centre_middle;
  logic signed [24:0] centre_inner;
  logic signed [23:0] centre_centre;
  logic signed [24:0] centre_sum;      // filter output before clamping
  logic signed [23:0] half_delay [3];

  always_comb begin
    for (int k = 0; k < 11; k++) begin
      centre_taps[k] = slot[1] ? first_i[k + CENTRE - 5] : first_q[k + CENTRE - 5];
    end
  end

  always_ff @(posedge clk) begin
    centre_outer <= 25'(centre_taps[0]) + 25'(centre_taps[10]);
    centre_middle <= 25'(centre_taps[2]) + 25'(centre_taps[8]);
    centre_inner <= 25'(centre_taps[4]) + 25'(centre_taps[6]);
    centre_centre <= centre_taps[5];
  end

  always_ff @(posedge clk) begin
    centre_sum <= 25'(shift_add(centre_outer, centre_middle, centre_inner, centre_centre) >>> 9);
  end

  always_ff @(posedge clk) begin
    half_delay[0] <= saturate(centre_sum);
    half_delay[1] <= half_delay[0];
    half_delay[2] <= half_delay[1];
  end

  // STAGE TWO TAPS

  logic signed [23:0] second_i [11];
  logic signed [23:0] second_q [11];
  logic        [15:0] second_time [6];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 11; k++) begin
        second_i[k] <= '0;
        second_q[k] <= '0;
      end
    end else begin
      if (slot_half[3]) begin
        second_i[0] <= first_result;
        for (int k = 1; k < 11; k++) begin
          second_i[k] <= second_i[k-1];
        end
      end
      if (slot_half[4]) begin
        second_q[0] <= first_result;
        for (int k = 1; k < 11; k++) begin
          second_q[k] <= second_q[k-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_half[3]) begin
      second_time[0] <= first_time[5 + int'(moved_half)];
      for (int k = 1; k < 6; k++) begin
        second_time[k] <= second_time[k-1];
      end
    end
  end

  // STAGE TWO ARITHMETIC

  logic signed [23:0] second_taps [11];
  logic signed [24:0] second_outer;
  logic signed [24:0] second_middle;
  logic signed [24:0] second_inner;
  logic signed [23:0] second_centre;
  logic signed [24:0] second_sum;      // filter output before clamping
  logic signed [23:0] second_result;

  always_comb begin
    for (int k = 0; k < 11; k++) begin
      second_taps[k] = slot[4] ? second_i[k] : second_q[k];
    end
  end

  always_ff @(posedge clk) begin
    second_outer <= 25'(second_taps[0]) + 25'(second_taps[10]);
    second_middle <= 25'(second_taps[2]) + 25'(second_taps[8]);
    second_inner <= 25'(second_taps[4]) + 25'(second_taps[6]);
    second_centre <= second_taps[5];
  end

  always_ff @(posedge clk) begin
    second_sum <= 25'(shift_add(second_outer, second_middle, second_inner, second_centre) >>> 9);
  end

  always_comb begin
    second_result = saturate(second_sum);
  end

  // PATH SELECT

  always_ff @(posedge clk) begin
    if (slot_output[6]) begin
      case (slot_path[6])
        PATH_DIRECT: begin
          out_i <= first_i[CENTRE + int'(moved_output_i)];
          out_time <= first_time[moved_output_i[1] ? CENTRE + 2 : CENTRE + int'(moved_output_i[0])];
        end
        PATH_HALF: begin
          out_i <= half_delay[2];
          out_time <= first_time[moved_output_i[1] ? CENTRE + 2 : CENTRE + int'(moved_output_i[0])];
        end
        default: begin
          out_i <= second_result;
          out_time <= second_time[5];
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (slot_output[7]) begin
      case (slot_path[7])
        PATH_DIRECT: out_q <= first_q[CENTRE + int'(moved_output_q)];
        PATH_HALF: out_q <= half_delay[2];
        default: out_q <= second_result;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= slot_output[7];
    end
  end

endmodule
