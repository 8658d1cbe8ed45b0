// Range energy to WEPL by table lookup and linear interpolation, with the APB path to the table.
module wepl_conv (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lookup_valid,
  input  logic [2:0]  lookup_stage,
  input  logic [11:0] lookup_energy,
  output logic        result_valid,
  output logic [11:0] result_wepl,
  output logic [7:0]  result_square,
  input  logic        table_request,
  input  logic        table_write,
  input  logic [9:0]  table_address,
  input  logic [31:0] table_wdata,
  output logic        table_done,
  output logic [31:0] table_rdata
);

  // ARBITRATION
  // A lookup always takes the macro. A table access waits for a cycle without one, and it is not taken
  // again until csr has dropped the request.
  logic table_busy;
  logic table_take;

  assign table_take = table_request && !table_busy && !lookup_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_busy <= 1'b0;
    end else if (table_take) begin
      table_busy <= 1'b1;
    end else if (!table_request) begin
      table_busy <= 1'b0;
    end
  end

  // MACRO INPUTS
  // Registered, so nothing but wire lies between these flops and the macro pins.
  logic        memory_enable;
  logic        memory_write;
  logic        memory_read;
  logic [9:0]  memory_address;
  logic [31:0] memory_wdata;
  logic        issue_lookup;
  logic        issue_table_read;
  logic        issue_table_write;
  logic [4:0]  issue_fraction;     // energy[4:0]

  logic        address_clock;
  logic        wdata_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable     <= 1'b0;
      memory_write      <= 1'b0;
      memory_read       <= 1'b0;
      issue_lookup      <= 1'b0;
      issue_table_read  <= 1'b0;
      issue_table_write <= 1'b0;
    end else begin
      memory_enable     <= lookup_valid || table_take;
      memory_write      <= table_take && table_write;
      memory_read       <= lookup_valid || (table_take && !table_write);
      issue_lookup      <= lookup_valid;
      issue_table_read  <= table_take && !table_write;
      issue_table_write <= table_take && table_write;
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (lookup_valid || table_take),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock or negedge rst_n) begin
    if (!rst_n) begin
      memory_address <= '0;
      issue_fraction <= '0;
    end else if (lookup_valid) begin
      memory_address <= {lookup_stage, lookup_energy[11:5]};
      issue_fraction <= lookup_energy[4:0];
    end else begin
      memory_address <= table_address;
    end
  end

  // The write data is taken only for a table write, the one access that reads it at the macro.
  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (table_take && table_write),
    .test_enable (scan_en),
    .gated_clk   (wdata_clock)
  );

  always_ff @(posedge wdata_clock or negedge rst_n) begin
    if (!rst_n) begin
      memory_wdata <= '0;
    end else begin
      memory_wdata <= table_wdata;
    end
  end

  // TABLE
  logic [31:0] table_word;

  sram_wepl u_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .memory_enable (memory_enable),
    .write_enable  (memory_write),
    .read_enable   (memory_read),
    .address       (memory_address),
    .write_data    (memory_wdata),
    .read_data     (table_word)
  );

  // The macro answers one cycle after the access, and the wrapper registers the word a cycle later.
  logic       access_lookup;
  logic       access_table_read;
  logic [4:0] access_fraction;
  logic       word_lookup;
  logic       word_table_read;
  logic [4:0] word_fraction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_lookup     <= 1'b0;
      access_table_read <= 1'b0;
      access_fraction   <= '0;
      word_lookup       <= 1'b0;
      word_table_read   <= 1'b0;
      word_fraction     <= '0;
    end else begin
      access_lookup     <= issue_lookup;
      access_table_read <= issue_table_read;
      access_fraction   <= issue_fraction;
      word_lookup       <= access_lookup;
      word_table_read   <= access_table_read;
      word_fraction     <= access_fraction;
    end
  end

  // APB ANSWER
  // A write is done once it has been issued, a read once its word sits in the read register. A lookup
  // read in the following cycle overwrites that register only one cycle later.
  assign table_done  = issue_table_write || word_table_read;
  assign table_rdata = table_word;

  // INTERPOLATION
  // (value << 4) + slope * energy[4:0] + 128 in 22 bits, with the rounding constant in the tree. Every
  // table word fits, so bit 21 is the sign and bit 20 of a positive sum means a WEPL past 4095.
  logic [21:0] interpolation_sum;
  logic [21:0] interpolation_carry;
  logic [21:0] rounded;
  logic        wepl_valid;
  logic [11:0] wepl;

  multiply_add #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (5),
    .ADDEND_WIDTH       (16),
    .ADDEND_SHIFT       (4),
    .OFFSET             (32'd128),
    .COLUMNS            (22)
  ) u_interpolation (
    .multiplicand (table_word[15:0]),
    .multiplier   (word_fraction),
    .addend       (table_word[31:16]),
    .sum          (interpolation_sum),
    .carry        (interpolation_carry)
  );

  carry_select_adder #(
    .WIDTH     (22),
    .LOW_WIDTH (10)
  ) u_round_adder (
    .a        (interpolation_sum),
    .b        (interpolation_carry),
    .carry_in (1'b0),
    .sum      (rounded)
  );

  // Loaded only with a lookup, which keeps the unknown word of an unread macro out of the pipeline.
  logic wepl_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wepl_valid <= 1'b0;
    end else begin
      wepl_valid <= word_lookup;
    end
  end

  clock_gate u_wepl_gate (
    .clk         (clk),
    .enable      (word_lookup),
    .test_enable (scan_en),
    .gated_clk   (wepl_clock)
  );

  always_ff @(posedge wepl_clock or negedge rst_n) begin
    if (!rst_n) begin
      wepl <= '0;
    end else if (rounded[21]) begin
      wepl <= '0;
    end else if (rounded[20]) begin
      wepl <= 12'hFFF;
    end else begin
      wepl <= rounded[19:8];
    end
  end

  // SCALED SQUARE
  logic [23:0] square_sum;
  logic [23:0] square_carry;
  logic [23:0] square;

  squarer #(
    .WIDTH   (12),
    .SIGNED  (1'b0),
    .COLUMNS (24)
  ) u_squarer (
    .operand (wepl),
    .sum     (square_sum),
    .carry   (square_carry)
  );

  carry_select_adder #(
    .WIDTH     (24),
    .LOW_WIDTH (12)
  ) u_square_adder (
    .a        (square_sum),
    .b        (square_carry),
    .carry_in (1'b0),
    .sum      (square)
  );

  // The result is taken only with a valid one, since the binner reads it only with its valid.
  logic result_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= wepl_valid;
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (wepl_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      result_wepl   <= '0;
      result_square <= '0;
    end else begin
      result_wepl   <= wepl;
      result_square <= square[23:16];
    end
  end

endmodule
