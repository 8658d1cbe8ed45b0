// Drives the pair former miter for the counterexample search, with both multiply-adds fed from the gold slope registers.
module proof_top (
  input logic         in_rst_n,
  input logic         in_scan_en,
  input logic [11:0]  in_lever_front,
  input logic [11:0]  in_lever_rear,
  input logic         in_event_valid,
  input logic [7:0]   in_event_count,
  input logic [263:0] in_event_hits,
  input logic [47:0]  slope_free,
  input logic [43:0]  slope_base_free
);

  wire        trigger;
  wire [47:0] gold_slope;
  wire [43:0] gold_slope_base;

  reg in_clk = 1'b0;

  always @($global_clock) begin
    in_clk <= !in_clk;
  end

  miter u_miter (
    .in_clk          (in_clk),
    .in_rst_n        (in_rst_n),
    .in_scan_en      (in_scan_en),
    .in_lever_front  (in_lever_front),
    .in_lever_rear   (in_lever_rear),
    .in_event_valid  (in_event_valid),
    .in_event_count  (in_event_count),
    .in_event_hits   (in_event_hits),
    .in_slope_i      (slope_free),
    .in_slope_base_i (slope_base_free),
    .gold_slope      (gold_slope),
    .gold_slope_base (gold_slope_base),
    .trigger         (trigger)
  );

  initial assume (!in_rst_n);

  always @* begin
    assume (slope_free == gold_slope && slope_base_free == gold_slope_base);
  end

endmodule
