// One score lane: residuals of a front/rear pairing, their squares and the chi-square.
module score_lane #(
  parameter int LANE  = 0,
  parameter int LANES = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            offer_active,
  input  logic [2:0]      rear_group,
  input  logic [3:0]      rear_count,
  input  logic            rear_load,
  input  logic [9*52-1:0] rear_pairs,
  input  logic [51:0]     front_operand,
  output logic            chi_valid,
  output logic [24:0]     chi
);

  function automatic logic [11:0] saturate12(input logic [14:0] value);
    if (value[14:11] == 4'b0000 || value[14:11] == 4'b1111) begin
      saturate12 = value[11:0];
    end else if (value[14]) begin
      saturate12 = 12'h800;
    end else begin
      saturate12 = 12'h7FF;
    end
  endfunction

  // REAR OPERAND
  // Lane l only ever takes the store entries l, l + LANES and so on, so its mux is small and each rear
  // entry fans out to one lane.
  logic [5:0]  rear_index;
  logic        offered;
  logic        operand_clock;
  logic        operand_valid;
  logic [51:0] rear_selected;
  logic [51:0] rear_operand;

  assign rear_index = 6'(rear_group * LANES + LANE);
  assign offered    = offer_active && rear_index < 6'(rear_count);

  always_comb begin
    rear_selected = '0;
    for (int g = 0; g * LANES + LANE < 9; g++) begin
      rear_selected = rear_selected | (rear_pairs[52*(g*LANES + LANE) +: 52] & {52{rear_group == 3'(g)}});
    end
  end

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (rear_load && offered),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock or negedge rst_n) begin
    if (!rst_n) begin
      rear_operand <= '0;
    end else begin
      rear_operand <= rear_selected;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= offered;
    end
  end

  // RESIDUALS
  // The rear slope is stored negated, so the slope residual is a sum.
  logic [13:0] front_position_x;
  logic [13:0] front_position_y;
  logic [11:0] front_slope_x;
  logic [11:0] front_slope_y;
  logic [13:0] rear_position_x;
  logic [13:0] rear_position_y;
  logic [11:0] rear_slope_x;
  logic [11:0] rear_slope_y;
  logic [14:0] position_x_difference;
  logic [14:0] position_y_difference;
  logic [12:0] slope_x_difference;
  logic [12:0] slope_y_difference;
  logic        residual_valid;
  logic [11:0] residual_position_x;
  logic [11:0] residual_position_y;
  logic [11:0] residual_slope_x;
  logic [11:0] residual_slope_y;

  assign {front_position_x, front_position_y, front_slope_x, front_slope_y} = front_operand;
  assign {rear_position_x, rear_position_y, rear_slope_x, rear_slope_y}     = rear_operand;

  assign position_x_difference = {front_position_x[13], front_position_x} - {rear_position_x[13], rear_position_x};
  assign position_y_difference = {front_position_y[13], front_position_y} - {rear_position_y[13], rear_position_y};
  assign slope_x_difference    = {front_slope_x[11], front_slope_x} + {rear_slope_x[11], rear_slope_x};
  assign slope_y_difference    = {front_slope_y[11], front_slope_y} + {rear_slope_y[11], rear_slope_y};

  // Each stage below is clocked only with its valid. An idle lane's chi then keeps an old value, which
  // the minimum never takes, because its key carries the invalid bit and lane 0 is valid in every
  // offer cycle.
  logic residual_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_valid <= 1'b0;
    end else begin
      residual_valid <= operand_valid;
    end
  end

  clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (residual_clock)
  );

  always_ff @(posedge residual_clock or negedge rst_n) begin
    if (!rst_n) begin
      residual_position_x <= '0;
      residual_position_y <= '0;
      residual_slope_x    <= '0;
      residual_slope_y    <= '0;
    end else begin
      residual_position_x <= saturate12(position_x_difference);
      residual_position_y <= saturate12(position_y_difference);
      residual_slope_x    <= saturate12({{2{slope_x_difference[12]}}, slope_x_difference});
      residual_slope_y    <= saturate12({{2{slope_y_difference[12]}}, slope_y_difference});
    end
  end

  // SQUARES
  // Each squarer leaves an offset of 2^23, and the four offsets add up to 2^25, which the 25-bit merge
  // drops.
  logic [3:0][24:0] square_sum;
  logic [3:0][24:0] square_carry;
  logic [1:0][24:0] pair_sum;
  logic [1:0][24:0] pair_carry;
  logic [24:0] merged_sum;
  logic [24:0] merged_carry;
  logic        square_valid;
  logic [24:0] square_total_sum;
  logic [24:0] square_total_carry;

  squarer #(
    .WIDTH   (12),
    .SIGNED  (1'b1),
    .COLUMNS (25)
  ) u_square_position_x (
    .operand (residual_position_x),
    .sum     (square_sum[0]),
    .carry   (square_carry[0])
  );

  squarer #(
    .WIDTH   (12),
    .SIGNED  (1'b1),
    .COLUMNS (25)
  ) u_square_position_y (
    .operand (residual_position_y),
    .sum     (square_sum[1]),
    .carry   (square_carry[1])
  );

  squarer #(
    .WIDTH   (12),
    .SIGNED  (1'b1),
    .COLUMNS (25)
  ) u_square_slope_x (
    .operand (residual_slope_x),
    .sum     (square_sum[2]),
    .carry   (square_carry[2])
  );

  squarer #(
    .WIDTH   (12),
    .SIGNED  (1'b1),
    .COLUMNS (25)
  ) u_square_slope_y (
    .operand (residual_slope_y),
    .sum     (square_sum[3]),
    .carry   (square_carry[3])
  );

  // MERGE
  compressor_4to2 #(
    .WIDTH (25)
  ) u_merge_position (
    .in0   (square_sum[0]),
    .in1   (square_carry[0]),
    .in2   (square_sum[1]),
    .in3   (square_carry[1]),
    .sum   (pair_sum[0]),
    .carry (pair_carry[0])
  );

  compressor_4to2 #(
    .WIDTH (25)
  ) u_merge_slope (
    .in0   (square_sum[2]),
    .in1   (square_carry[2]),
    .in2   (square_sum[3]),
    .in3   (square_carry[3]),
    .sum   (pair_sum[1]),
    .carry (pair_carry[1])
  );

  compressor_4to2 #(
    .WIDTH (25)
  ) u_merge_all (
    .in0   (pair_sum[0]),
    .in1   (pair_carry[0]),
    .in2   (pair_sum[1]),
    .in3   (pair_carry[1]),
    .sum   (merged_sum),
    .carry (merged_carry)
  );

  logic square_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= residual_valid;
    end
  end

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (residual_valid),
    .test_enable (scan_en),
    .gated_clk   (square_clock)
  );

  always_ff @(posedge square_clock or negedge rst_n) begin
    if (!rst_n) begin
      square_total_sum   <= '0;
      square_total_carry <= '0;
    end else begin
      square_total_sum   <= merged_sum;
      square_total_carry <= merged_carry;
    end
  end

  // CHI-SQUARE
  logic [24:0] chi_total;

  carry_select_adder #(
    .WIDTH     (25),
    .LOW_WIDTH (12)
  ) u_adder (
    .a        (square_total_sum),
    .b        (square_total_carry),
    .carry_in (1'b0),
    .sum      (chi_total)
  );

  logic chi_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chi_valid <= 1'b0;
    end else begin
      chi_valid <= square_valid;
    end
  end

  clock_gate u_chi_gate (
    .clk         (clk),
    .enable      (square_valid),
    .test_enable (scan_en),
    .gated_clk   (chi_clock)
  );

  always_ff @(posedge chi_clock or negedge rst_n) begin
    if (!rst_n) begin
      chi <= '0;
    end else begin
      chi <= chi_total;
    end
  end

endmodule
