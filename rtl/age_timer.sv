// Mark pulse for the FIFO age bound, one per 64 timestamp ticks.
module age_timer (
  input  logic clk,
  input  logic rst_n,
  input  logic mode_lo,
  output logic mark_tick
);

  logic [5:0] cycle_count;
  logic       interval_end;

  // A CORE cycle is one tick in HI and two in LO
  assign interval_end = mode_lo ? (cycle_count[4:0] == 5'd31) : (cycle_count == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      mark_tick   <= 1'b0;
    end else begin
      cycle_count <= cycle_count + 6'd1;
      mark_tick   <= interval_end;
    end
  end

endmodule
