// WEPL table macro (1024x32, single port) with its read register.
module sram_wepl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        memory_enable,
  input  logic        write_enable,
  input  logic        read_enable,
  input  logic [9:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] macro_data;

  // All macro pins are active high. A_DLY must be tied high, and the BIST port is unused.
  RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'b0),
    .A_BIST_DIN  (32'b0),
    .A_BIST_BM   (32'b0)
  );

  // Clock to output is about 7.3 ns at the slow corner, so the output goes straight into this register.
  // The output changes only after a read, and the register is clocked only in the cycle after one.
  logic read_done;
  logic read_data_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= memory_enable && read_enable;
    end
  end

  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (read_data_clock)
  );

  always_ff @(posedge read_data_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

endmodule
