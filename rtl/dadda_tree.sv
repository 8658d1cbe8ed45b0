// Dadda reduction of a partial-product matrix to a sum row and a carry row.
module dadda_tree #(
  parameter int                   COLUMNS = 25,
  parameter int                   DEPTH   = 8,     // tallest input column, at least 2
  parameter logic [8*COLUMNS-1:0] HEIGHTS = '0     // bits used in each input column
) (
  input  logic [COLUMNS*DEPTH-1:0] matrix,         // column c, row h at c*DEPTH + h
  output logic [COLUMNS-1:0]       sum,
  output logic [COLUMNS-1:0]       carry
);

  // REDUCTION PLAN
  // Dadda procedure as in "Design and Verification of Fast 32 Bit Binary Floating Point Multiplier by
  // Increasing Speed of Mantissa Multiplication", section "Floating Point Multiplier Algorithm". The
  // stage limits run 2, 3, 4, 6, 9, 13, and each stage uses only as many adders as bring every column,
  // with the carries it receives, down to its limit.

  function automatic int height_limit(input int stage_number);
    int limit;
    limit = 2;
    for (int k = 1; k < stage_number; k++) begin
      limit = (3 * limit) / 2;
    end
    height_limit = limit;
  endfunction

  function automatic int stage_total();
    int total;
    total = 0;
    for (int k = 1; k <= 12; k++) begin
      if (height_limit(k) < DEPTH) begin
        total = k;
      end
    end
    stage_total = total;
  endfunction

  localparam int STAGES = stage_total();

  // Whole plan in one table: for every stage and column the height before the stage and the full and
  // half adders it gets there, 8 bits each. Columns -1 and COLUMNS are kept empty, so neighbours can be
  // looked up at both edges.
  localparam int ENTRIES = (STAGES + 1) * (COLUMNS + 2);

  function automatic logic [24*ENTRIES-1:0] make_plan();
    logic [24*ENTRIES-1:0] plan_table;
    logic [8*COLUMNS-1:0]  height;
    int full;
    int half;
    int carry_in;
    int excess;
    int limit;
    plan_table = '0;
    height     = HEIGHTS;
    for (int s = 0; s <= STAGES; s++) begin
      limit    = height_limit(STAGES - s);
      carry_in = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        excess = int'(height[8*c +: 8]) + carry_in - limit;
        full   = 0;
        half   = 0;
        if (s < STAGES && excess > 0) begin
          full = excess / 2;
          half = excess % 2;
        end
        plan_table[24*(s*(COLUMNS+2) + c + 1) +: 24] = {8'(half), 8'(full), height[8*c +: 8]};
        height[8*c +: 8] = 8'(int'(height[8*c +: 8]) - 2 * full - half + carry_in);
        carry_in = full + half;
      end
    end
    make_plan = plan_table;
  endfunction

  localparam logic [24*ENTRIES-1:0] PLAN = make_plan();

  // Every stage keeps DEPTH rows per column, and rows above the column height are tied low. Each
  // stage is a vector of its own, so a simulator can order the stages without iterating.
  for (genvar s = 0; s <= STAGES; s++) begin : g_level
    wire [COLUMNS*DEPTH-1:0] bits;
  end

  // INPUT MATRIX
  for (genvar c = 0; c < COLUMNS; c++) begin : g_input
    for (genvar h = 0; h < DEPTH; h++) begin : g_row
      if (h < HEIGHTS[8*c +: 8]) begin : g_used
        assign g_level[0].bits[c*DEPTH + h] = matrix[c*DEPTH + h];
      end else begin : g_empty
        assign g_level[0].bits[c*DEPTH + h] = 1'b0;
      end
    end
  end

  // STAGES
  // A column of the next stage holds its own sums first, then the carries of the column below,
  // then the bits that passed untouched.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      localparam int BASE        = 24 * (s * (COLUMNS + 2) + c + 1);
      localparam int HEIGHT      = int'(PLAN[BASE +: 8]);
      localparam int FULL        = int'(PLAN[BASE + 8 +: 8]);
      localparam int HALF        = int'(PLAN[BASE + 16 +: 8]);
      localparam int CARRY_IN    = int'(PLAN[BASE - 16 +: 8]) + int'(PLAN[BASE - 8 +: 8]);
      localparam int ABOVE_OWN   = int'(PLAN[BASE + 32 +: 8]) + int'(PLAN[BASE + 40 +: 8]);
      localparam int CONSUMED    = 3 * FULL + 2 * HALF;
      localparam int KEPT        = FULL + HALF + CARRY_IN;
      localparam int NEXT_HEIGHT = KEPT + HEIGHT - CONSUMED;

      for (genvar k = 0; k < FULL; k++) begin : g_full
        wire carry_out;
        full_adder u_full (
          .a     (g_level[s].bits[c*DEPTH + 3*k]),
          .b     (g_level[s].bits[c*DEPTH + 3*k + 1]),
          .c     (g_level[s].bits[c*DEPTH + 3*k + 2]),
          .sum   (g_level[s + 1].bits[c*DEPTH + k]),
          .carry (carry_out)
        );
        if (c + 1 < COLUMNS) begin : g_carry
          assign g_level[s + 1].bits[(c + 1)*DEPTH + ABOVE_OWN + k] = carry_out;
        end
      end

      for (genvar k = 0; k < HALF; k++) begin : g_half
        wire carry_out;
        half_adder u_half (
          .a     (g_level[s].bits[c*DEPTH + 3*FULL + 2*k]),
          .b     (g_level[s].bits[c*DEPTH + 3*FULL + 2*k + 1]),
          .sum   (g_level[s + 1].bits[c*DEPTH + FULL + k]),
          .carry (carry_out)
        );
        if (c + 1 < COLUMNS) begin : g_carry
          assign g_level[s + 1].bits[(c + 1)*DEPTH + ABOVE_OWN + FULL + k] = carry_out;
        end
      end

      for (genvar m = 0; m < HEIGHT - CONSUMED; m++) begin : g_pass
        assign g_level[s + 1].bits[c*DEPTH + KEPT + m] = g_level[s].bits[c*DEPTH + CONSUMED + m];
      end

      for (genvar h = NEXT_HEIGHT; h < DEPTH; h++) begin : g_empty
        assign g_level[s + 1].bits[c*DEPTH + h] = 1'b0;
      end
    end
  end

  // TWO ROWS OUT
  for (genvar c = 0; c < COLUMNS; c++) begin : g_output
    assign sum[c]   = g_level[STAGES].bits[c*DEPTH];
    assign carry[c] = g_level[STAGES].bits[c*DEPTH + 1];
  end

endmodule
