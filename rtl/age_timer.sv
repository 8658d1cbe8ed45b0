// Mark pulse for the FIFO age bound, one per 64 timestamp ticks.
module age_timer (
  input  logic clk,
  input  logic rst_n,
  input  logic mode_lo,
  output logic mark_tick,
  output logic half_tick      // 32 ticks after each mark
);

  logic [5:0] tick_count;
  logic [6:0] tick_sum;

  // A CORE cycle is one tick in HI and two in LO. The mark comes on the carry out
  // of the count, so the ticks counted before a switch keep their weight.
  assign tick_sum = {1'b0, tick_count} + (mode_lo ? 7'd2 : 7'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
      mark_tick  <= 1'b0;
      half_tick  <= 1'b0;
    end else begin
      tick_count <= tick_sum[5:0];
      mark_tick  <= tick_sum[6];
      half_tick  <= !tick_count[5] && tick_sum[5];
    end
  end

endmodule
