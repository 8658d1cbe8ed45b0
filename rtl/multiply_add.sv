// Signed by unsigned multiplier with one shifted addend and a constant, left in carry-save form.
module multiply_add #(
  parameter int          MULTIPLICAND_WIDTH = 12,   // signed
  parameter int          MULTIPLIER_WIDTH   = 12,   // unsigned
  parameter int          ADDEND_WIDTH       = 11,   // unsigned
  parameter int          ADDEND_SHIFT       = 8,
  parameter logic [31:0] OFFSET             = '0,
  parameter int          COLUMNS            = 25
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]   multiplier,
  input  logic [ADDEND_WIDTH-1:0]       addend,
  output logic [COLUMNS-1:0]            sum,        // sum + carry = product + (addend << ADDEND_SHIFT) + OFFSET
  output logic [COLUMNS-1:0]            carry       // modulo 2^COLUMNS
);

  // MATRIX LAYOUT
  // Products with the multiplicand's sign bit are complemented. The constant row makes up for that with
  // minus 2^(MULTIPLICAND_WIDTH-1) * (2^MULTIPLIER_WIDTH - 1), and also carries OFFSET.

  function automatic logic [COLUMNS-1:0] constant_row();
    logic [63:0] correction;
    logic [63:0] value;
    correction   = ((64'd1 << MULTIPLIER_WIDTH) - 64'd1) << (MULTIPLICAND_WIDTH - 1);
    value        = {32'd0, OFFSET} - correction;
    constant_row = value[COLUMNS-1:0];
  endfunction

  localparam logic [COLUMNS-1:0] CONSTANT = constant_row();

  function automatic logic [8*COLUMNS-1:0] height_list();
    logic [8*COLUMNS-1:0] list;
    list = '0;
    for (int i = 0; i < MULTIPLICAND_WIDTH; i++) begin
      for (int j = 0; j < MULTIPLIER_WIDTH; j++) begin
        if (i + j < COLUMNS) begin
          list[8*(i+j) +: 8] = list[8*(i+j) +: 8] + 8'd1;
        end
      end
    end
    for (int k = 0; k < ADDEND_WIDTH; k++) begin
      if (ADDEND_SHIFT + k < COLUMNS) begin
        list[8*(ADDEND_SHIFT+k) +: 8] = list[8*(ADDEND_SHIFT+k) +: 8] + 8'd1;
      end
    end
    for (int c = 0; c < COLUMNS; c++) begin
      if (CONSTANT[c]) begin
        list[8*c +: 8] = list[8*c +: 8] + 8'd1;
      end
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

  localparam logic [8*COLUMNS-1:0] HEIGHTS = height_list();
  localparam int                   DEPTH   = tallest(HEIGHTS);

  // The matrix is built in a local variable and written once, which keeps event-driven simulators fast.
  // Column c holds its products in order of the multiplicand bit, the lowest being
  // max(0, c - MULTIPLIER_WIDTH + 1), then the addend bit and the constant bit.
  logic [COLUMNS*DEPTH-1:0] matrix;

  always_comb begin : fill
    logic [COLUMNS*DEPTH-1:0] value;
    int column;
    int lowest;
    int products;
    value = '0;
    for (int i = 0; i < MULTIPLICAND_WIDTH; i++) begin
      for (int j = 0; j < MULTIPLIER_WIDTH; j++) begin
        column = i + j;
        lowest = (column > MULTIPLIER_WIDTH - 1) ? column - MULTIPLIER_WIDTH + 1 : 0;
        if (column < COLUMNS) begin
          if (i == MULTIPLICAND_WIDTH - 1) begin
            value[column*DEPTH + i - lowest] = ~(multiplicand[i] & multiplier[j]);
          end else begin
            value[column*DEPTH + i - lowest] = multiplicand[i] & multiplier[j];
          end
        end
      end
    end
    for (int c = 0; c < COLUMNS; c++) begin
      lowest   = (c > MULTIPLIER_WIDTH - 1) ? c - MULTIPLIER_WIDTH + 1 : 0;
      products = ((c < MULTIPLICAND_WIDTH - 1) ? c : MULTIPLICAND_WIDTH - 1) - lowest + 1;
      if (products < 0) begin
        products = 0;
      end
      if (c >= ADDEND_SHIFT && c < ADDEND_SHIFT + ADDEND_WIDTH) begin
        value[c*DEPTH + products] = addend[c - ADDEND_SHIFT];
        products = products + 1;
      end
      if (CONSTANT[c]) begin
        value[c*DEPTH + products] = 1'b1;
      end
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
