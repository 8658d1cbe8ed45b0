// Two-flop synchronizer for a single level signal.
module sync_bit #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_async,
  output logic data_sync
);

  logic first_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= RESET_VALUE;
      data_sync   <= RESET_VALUE;
    end else begin
      first_stage <= data_async;
      data_sync   <= first_stage;
    end
  end

endmodule
