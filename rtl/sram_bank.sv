// One sinogram bank: a 1024x64 single-port macro and the register on its read data.
module sram_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        memory_enable,
  input  logic        write_enable,
  input  logic        read_enable,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'b0),
    .A_BIST_DIN  (64'b0),
    .A_BIST_BM   (64'b0)
  );

  // The macro's clock-to-output uses most of the cycle, so nothing may sit before this register.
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
