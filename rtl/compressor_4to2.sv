// Row of 4:2 compressors taking four operands to a sum and a carry row, modulo 2^WIDTH.
module compressor_4to2 #(
  parameter int WIDTH = 25
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  input  logic [WIDTH-1:0] in3,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  wire partial [WIDTH];
  wire transfer [WIDTH+1];   // first-level carry into the next column, independent of the carry in
  wire upper [WIDTH];

  assign transfer[0] = 1'b0;

  for (genvar i = 0; i < WIDTH; i++) begin : g_column
    full_adder u_first (
      .a     (in0[i]),
      .b     (in1[i]),
      .c     (in2[i]),
      .sum   (partial[i]),
      .carry (transfer[i+1])
    );

    full_adder u_second (
      .a     (partial[i]),
      .b     (in3[i]),
      .c     (transfer[i]),
      .sum   (sum[i]),
      .carry (upper[i])
    );
  end

  assign carry[0] = 1'b0;
  for (genvar i = 1; i < WIDTH; i++) begin : g_carry
    assign carry[i] = upper[i-1];
  end

endmodule
