// Pipelined two's-complement multiplier with Baugh-Wooley partial products and a Dadda tree.

module dfe_multiplier #(
  parameter int A_WIDTH = 29,
  parameter int B_WIDTH = 17,
  parameter int STAGES = 2
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;

  // TREE PLANNING

  // Partial-product bits in a column before reduction
  function automatic int initial_height(input int column);
    int low;
    int high;
    low = (column - A_WIDTH + 1 > 0) ? column - A_WIDTH + 1 : 0;
    high = (column < B_WIDTH - 1) ? column : B_WIDTH - 1;
    return high - low + 1;
  endfunction

  function automatic int max_height();
    int result;
    result = 0;
    for (int column = 0; column < WIDTH; column++) begin
      if (initial_height(column) > result) begin
        result = initial_height(column);
      end
    end
    return result;
  endfunction

  localparam int MAX_HEIGHT = max_height();

  // Dadda limits 2, 3, 4, 6, 9, 13, 19, ...; index 1 is 2
  function automatic int dadda_limit(input int index);
    int limit;
    limit = 2;
    for (int k = 1; k < index; k++) begin
      limit = (limit * 3) / 2;
    end
    return limit;
  endfunction

  function automatic int stage_count();
    int count;
    count = 0;
    while (dadda_limit(count + 1) < MAX_HEIGHT) begin
      count++;
    end
    return count;
  endfunction

  localparam int TREE_STAGES = stage_count();
  localparam int FIGURE_BITS = 8;
  localparam int PLAN_BITS = 3 * FIGURE_BITS * (TREE_STAGES + 1) * WIDTH;

  // The reduction is planned once. Per stage and column it holds the height at the stage input,
  // the full adders and the half adders.
  function automatic logic [PLAN_BITS-1:0] make_plan();
    logic [PLAN_BITS-1:0] result;
    int height [WIDTH];
    int full_adders [WIDTH];
    int half_adders [WIDTH];
    int carries;
    int limit;
    int excess;
    int base;
    result = '0;
    for (int c = 0; c < WIDTH; c++) begin
      height[c] = initial_height(c);
    end
    for (int s = 0; s <= TREE_STAGES; s++) begin
      limit = (s < TREE_STAGES) ? dadda_limit(TREE_STAGES - s) : MAX_HEIGHT;
      for (int c = 0; c < WIDTH; c++) begin
        carries = (c > 0) ? full_adders[c-1] + half_adders[c-1] : 0;
        excess = height[c] + carries - limit;
        full_adders[c] = (excess > 0) ? excess / 2 : 0;
        half_adders[c] = (excess > 0) ? excess % 2 : 0;
        base = 3 * FIGURE_BITS * (s * WIDTH + c);
        result[base +: FIGURE_BITS] = FIGURE_BITS'(height[c]);
        result[base + FIGURE_BITS +: FIGURE_BITS] = FIGURE_BITS'(full_adders[c]);
        result[base + 2 * FIGURE_BITS +: FIGURE_BITS] = FIGURE_BITS'(half_adders[c]);
      end
      for (int c = WIDTH - 1; c >= 0; c--) begin
        carries = (c > 0) ? full_adders[c-1] + half_adders[c-1] : 0;
        height[c] = height[c] - 2 * full_adders[c] - half_adders[c] + carries;
      end
    end
    return result;
  endfunction

  localparam logic [PLAN_BITS-1:0] PLAN = make_plan();

  // kind 0 height at the stage input, 1 full adders, 2 half adders
  function automatic int plan(input int kind, input int stage, input int column);
    return int'(PLAN[3 * FIGURE_BITS * (stage * WIDTH + column) + kind * FIGURE_BITS +: FIGURE_BITS]);
  endfunction

  // PARTIAL PRODUCTS AND DADDA REDUCTION

  // Modified Baugh-Wooley partial products and Dadda column reduction after Orlov and Tsilker,
  // "Computer Organization", chapter 7, section "Speeding up integer multiplication" (Baugh-Wooley
  // algorithm, figures 7.31 and 7.32; Wallace and Dadda trees, table 7.3 and figure 7.41).

  for (genvar level = 0; level <= TREE_STAGES; level++) begin : g_level
    logic [MAX_HEIGHT-1:0] bits [WIDTH];
    logic [MAX_HEIGHT-1:0] held [WIDTH];

    if (level == 0) begin : g_products
      for (genvar column = 0; column < WIDTH; column++) begin : g_column
        for (genvar j = 0; j < B_WIDTH; j++) begin : g_row
          localparam int I = column - j;
          if (I >= 0 && I < A_WIDTH) begin : g_bit
            localparam int SLOT = (column < A_WIDTH) ? j : j - (column - A_WIDTH + 1);
            if ((I == A_WIDTH - 1) != (j == B_WIDTH - 1)) begin : g_inverted
              assign bits[column][SLOT] = ~(a[I] & b[j]);
            end else begin : g_plain
              assign bits[column][SLOT] = a[I] & b[j];
            end
          end
        end
      end
    end else begin : g_reduce
      localparam int STAGE = level - 1;
      for (genvar column = 0; column < WIDTH; column++) begin : g_column
        localparam int HEIGHT = plan(0, STAGE, column);
        localparam int FULL = plan(1, STAGE, column);
        localparam int HALF = plan(2, STAGE, column);
        localparam int PASS = HEIGHT - 3 * FULL - 2 * HALF;
        localparam int CARRY_BASE = (column + 1 < WIDTH) ? plan(0, STAGE, column + 1) - 2 * plan(1, STAGE, column + 1)
                                                           - plan(2, STAGE, column + 1) : 0;

        // column order: full-adder sums, half-adder sums, passed bits, carries from below
        for (genvar f = 0; f < FULL; f++) begin : g_full
          logic x;
          logic y;
          logic z;
          assign x = g_level[level-1].held[column][3*f];
          assign y = g_level[level-1].held[column][3*f+1];
          assign z = g_level[level-1].held[column][3*f+2];
          assign bits[column][f] = x ^ y ^ z;
          if (column + 1 < WIDTH) begin : g_carry
            assign bits[column+1][CARRY_BASE+f] = (x & y) | (x & z) | (y & z);
          end
        end

        for (genvar h = 0; h < HALF; h++) begin : g_half
          logic x;
          logic y;
          assign x = g_level[level-1].held[column][3*FULL+2*h];
          assign y = g_level[level-1].held[column][3*FULL+2*h+1];
          assign bits[column][FULL+h] = x ^ y;
          if (column + 1 < WIDTH) begin : g_carry
            assign bits[column+1][CARRY_BASE+FULL+h] = x & y;
          end
        end

        for (genvar p = 0; p < PASS; p++) begin : g_pass
          assign bits[column][FULL+HALF+p] = g_level[level-1].held[column][3*FULL+2*HALF+p];
        end
      end
    end

    // The last level is registered ahead of the final adder. Only bits that exist get a register,
    // so that none of them is constant.
    for (genvar column = 0; column < WIDTH; column++) begin : g_hold
      localparam int HEIGHT = plan(0, level, column);
      for (genvar k = 0; k < HEIGHT; k++) begin : g_bit
        if (STAGES >= 2 && level == TREE_STAGES) begin : g_register
          always_ff @(posedge clk) begin
            held[column][k] <= bits[column][k];
          end
        end else begin : g_wire
          assign held[column][k] = bits[column][k];
        end
      end
    end
  end

  // CARRY-SAVE ROWS

  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  for (genvar column = 0; column < WIDTH; column++) begin : g_rows
    localparam int HEIGHT = plan(0, TREE_STAGES, column);
    if (HEIGHT >= 1) begin : g_sum
      assign sum_row[column] = g_level[TREE_STAGES].held[column][0];
    end else begin : g_zero_sum
      assign sum_row[column] = 1'b0;
    end
    if (HEIGHT >= 2) begin : g_carry
      assign carry_row[column] = g_level[TREE_STAGES].held[column][1];
    end else begin : g_zero_carry
      assign carry_row[column] = 1'b0;
    end
  end

  // FINAL ADDER

  localparam int DEPTH = (STAGES >= 2) ? STAGES - 1 : 1;

  // The Baugh-Wooley correction ones are added here, not in the tree, so that no tree bit and no
  // carry-save register is constant.
  localparam logic [WIDTH-1:0] CORRECTION = (WIDTH'(1) << (A_WIDTH - 1)) + (WIDTH'(1) << (B_WIDTH - 1))
                                            + (WIDTH'(1) << (WIDTH - 1));

  logic signed [WIDTH-1:0] total;
  logic signed [WIDTH-1:0] delay [DEPTH];

  always_comb begin
    total = sum_row + carry_row + CORRECTION;
  end

  // stages beyond two only delay the result
  always_ff @(posedge clk) begin
    delay[0] <= total;
    for (int k = 1; k < DEPTH; k++) begin
      delay[k] <= delay[k-1];
    end
  end

  assign product = delay[DEPTH-1];

endmodule
