// Squarer on a folded partial-product matrix, left in carry-save form.
module squarer #(
  parameter int WIDTH   = 12,
  parameter bit SIGNED  = 1'b1,
  parameter int COLUMNS = 25
) (
  input  logic [WIDTH-1:0]   operand,
  output logic [COLUMNS-1:0] sum,     // sum + carry = operand^2, plus 2^(2*WIDTH-1) when SIGNED
  output logic [COLUMNS-1:0] carry
);

  // MATRIX LAYOUT
  // Bit i alone sits in column 2i, and each product of bits i < j once in column i+j+1. For a signed
  // operand the products with the sign bit are complemented and a one is added in column WIDTH, which
  // leaves an offset of 2^(2*WIDTH-1) instead of a row of sign extension.

  function automatic logic [8*COLUMNS-1:0] height_list();
    logic [8*COLUMNS-1:0] list;
    list = '0;
    for (int i = 0; i < WIDTH; i++) begin
      for (int j = i; j < WIDTH; j++) begin
        if (j == i && 2 * i < COLUMNS) begin
          list[8*(2*i) +: 8] = list[8*(2*i) +: 8] + 8'd1;
        end else if (j > i && i + j + 1 < COLUMNS) begin
          list[8*(i+j+1) +: 8] = list[8*(i+j+1) +: 8] + 8'd1;
        end
      end
    end
    if (SIGNED && WIDTH < COLUMNS) begin
      list[8*WIDTH +: 8] = list[8*WIDTH +: 8] + 8'd1;
    end
    height_list = list;
  endfunction

  function automatic int tallest(input logic [8*COLUMNS-1:0] list);
    int value;
    value = 2;
    for (int c = 0; c < COLUMNS; c++) begin
      if (int'(list[8*c +: 8]) > value) begin
        value = int'(list[8*c +: 8]);
      end
    end
    tallest = value;
  endfunction

  localparam logic [8*COLUMNS-1:0] HEIGHTS      = height_list();
  localparam int                   DEPTH        = tallest(HEIGHTS);
  localparam int                   CONSTANT_ROW = int'(HEIGHTS[8*WIDTH +: 8]) - 1;

  // The matrix is built in a local variable and written once, which keeps event-driven simulators fast.
  // In each column the diagonal bit, when there is one, comes first, then the products by lower index.
  logic [COLUMNS*DEPTH-1:0] matrix;

  always_comb begin : fill
    logic [COLUMNS*DEPTH-1:0] value;
    int column;
    int row;
    value = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (2 * i < COLUMNS) begin
        value[2*i*DEPTH] = operand[i];
      end
    end
    for (int i = 0; i < WIDTH; i++) begin
      for (int j = 0; j < WIDTH; j++) begin
        column = i + j + 1;
        row    = (1 - column % 2) + i - ((column > WIDTH) ? column - WIDTH : 0);
        if (j > i && column < COLUMNS) begin
          if (SIGNED && j == WIDTH - 1) begin
            value[column*DEPTH + row] = ~(operand[i] & operand[j]);
          end else begin
            value[column*DEPTH + row] = operand[i] & operand[j];
          end
        end
      end
    end
    if (SIGNED && WIDTH < COLUMNS) begin
      value[WIDTH*DEPTH + CONSTANT_ROW] = 1'b1;
    end
    matrix = value;
  end

  dadda_tree #(
    .COLUMNS (COLUMNS),
    .DEPTH   (DEPTH),
    .HEIGHTS (HEIGHTS)
  ) u_tree (
    .matrix (matrix),
    .sum    (sum),
    .carry  (carry)
  );

endmodule
