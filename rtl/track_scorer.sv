// Track scorer: pair former, score lanes and the minimum with its cut.
module track_scorer #(
  parameter int LANES = 4          // accepted 2 to 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [11:0]  lever_front,
  input  logic [11:0]  lever_rear,
  input  logic [24:0]  cut,
  input  logic         event_valid,
  output logic         event_ready,
  input  logic [7:0]   event_count,
  input  logic [263:0] event_hits,
  output logic         result_valid,
  output logic         result_accept,
  output logic [7:0]   result_projection,
  output logic [2:0]   result_angle,
  output logic [24:0]  result_chi,
  output logic         idle
);

  localparam int LANE_LATENCY = 3;

  logic                   offer_active;
  logic [2:0]             rear_group;
  logic [3:0]             rear_count;
  logic                   rear_load;
  logic [9*52-1:0]        rear_pairs;
  logic [LANES-1:0][51:0] front_operand;   // lane l reads copy l
  logic                   operand_valid;
  logic                   operand_first;
  logic                   operand_last;
  logic                   pairs_idle;
  logic                   minimum_idle;
  logic [LANES-1:0]       chi_valid;
  logic [25*LANES-1:0]    chi;

  pair_former #(
    .LANES (LANES)
  ) u_pair_former (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .lever_front   (lever_front),
    .lever_rear    (lever_rear),
    .event_valid   (event_valid),
    .event_ready   (event_ready),
    .event_count   (event_count),
    .event_hits    (event_hits),
    .offer_active  (offer_active),
    .rear_group    (rear_group),
    .rear_count    (rear_count),
    .rear_load     (rear_load),
    .rear_pairs    (rear_pairs),
    .front_operand (front_operand),
    .operand_valid (operand_valid),
    .operand_first (operand_first),
    .operand_last  (operand_last),
    .idle          (pairs_idle)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    score_lane #(
      .LANE  (l),
      .LANES (LANES)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .offer_active  (offer_active),
      .rear_group    (rear_group),
      .rear_count    (rear_count),
      .rear_load     (rear_load),
      .rear_pairs    (rear_pairs),
      .front_operand (front_operand[l]),
      .chi_valid     (chi_valid[l]),
      .chi           (chi[25*l +: 25])
    );
  end

  score_min #(
    .LANES   (LANES),
    .LATENCY (LANE_LATENCY)
  ) u_score_min (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cut               (cut),
    .operand_valid     (operand_valid),
    .operand_first     (operand_first),
    .operand_last      (operand_last),
    .front_operand     (front_operand[0]),
    .chi_valid         (chi_valid),
    .chi               (chi),
    .result_valid      (result_valid),
    .result_accept     (result_accept),
    .result_projection (result_projection),
    .result_angle      (result_angle),
    .result_chi        (result_chi),
    .idle              (minimum_idle)
  );

  assign idle = pairs_idle && minimum_idle;

endmodule
