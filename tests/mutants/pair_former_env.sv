// Drives the pair former miter: a free-running clock and a reset at power-up.
module proof_top (
  input logic         in_rst_n,
  input logic         in_scan_en,
  input logic [11:0]  in_lever_front,
  input logic [11:0]  in_lever_rear,
  input logic         in_event_valid,
  input logic [7:0]   in_event_count,
  input logic [263:0] in_event_hits,
  input logic [47:0]  in_slope_i,       // cut slope registers, shared by both copies
  input logic [43:0]  in_slope_base_i
);

  wire trigger;

  // One clock phase per step. Every input, rst_n included, may change in any phase.
  reg in_clk = 1'b0;

  always @($global_clock) begin
    in_clk <= !in_clk;
  end

  miter u_miter (.*);

  initial assume (!in_rst_n);

endmodule
