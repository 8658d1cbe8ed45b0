// Carry-select adder built from Brent-Kung blocks, modulo 2^WIDTH.
module carry_select_adder #(
  parameter int WIDTH     = 25,
  parameter int LOW_WIDTH = 12
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // After "Design Efficient Vedic-Multiplier for Floating-Point MAC Module", section IV.A: the upper
  // block is added once with a zero carry, and its excess-1 form is selected by the lower carry.

  localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;

  logic [LOW_WIDTH-1:0]  low_sum;
  logic                  low_carry;
  logic [HIGH_WIDTH-1:0] high_sum;
  logic                  high_carry;   // dropped, the result is modulo 2^WIDTH
  logic [HIGH_WIDTH-1:0] high_sum_plus_one;

  brent_kung_adder #(
    .WIDTH (LOW_WIDTH)
  ) u_low (
    .a         (a[LOW_WIDTH-1:0]),
    .b         (b[LOW_WIDTH-1:0]),
    .carry_in  (carry_in),
    .sum       (low_sum),
    .carry_out (low_carry)
  );

  brent_kung_adder #(
    .WIDTH (HIGH_WIDTH)
  ) u_high (
    .a         (a[WIDTH-1:LOW_WIDTH]),
    .b         (b[WIDTH-1:LOW_WIDTH]),
    .carry_in  (1'b0),
    .sum       (high_sum),
    .carry_out (high_carry)
  );

  // EXCESS-1 CONVERSION
  assign high_sum_plus_one[0] = ~high_sum[0];
  for (genvar i = 1; i < HIGH_WIDTH; i++) begin : g_excess
    assign high_sum_plus_one[i] = high_sum[i] ^ (&high_sum[i-1:0]);
  end

  // SELECT
  assign sum[LOW_WIDTH-1:0]     = low_sum;
  assign sum[WIDTH-1:LOW_WIDTH] = low_carry ? high_sum_plus_one : high_sum;

endmodule
