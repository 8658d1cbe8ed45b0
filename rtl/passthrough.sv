// Two CLK_PT register stages carrying the storage-link bus across the block.
module passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic [127:0] out_data
);

  logic         stage_valid; // north stage
  logic [127:0] stage_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_data  <= '0;
      out_valid   <= 1'b0;
      out_data    <= '0;
    end else begin
      stage_valid <= in_valid;
      stage_data  <= in_data;
      out_valid   <= stage_valid;
      out_data    <= stage_data;
    end
  end

endmodule
