// Smallest chi-square of each event over all lanes and cycles, with the cut and the winner's bins.
module score_min #(
  parameter int LANES   = 4,
  parameter int LATENCY = 3      // lane stages from the operand registers to the chi registers
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [24:0]         cut,
  input  logic                operand_valid,
  input  logic                operand_first,
  input  logic                operand_last,
  input  logic [51:0]         front_operand,
  input  logic [LANES-1:0]    chi_valid,
  input  logic [25*LANES-1:0] chi,
  output logic                result_valid,
  output logic                result_accept,
  output logic [7:0]          result_projection,
  output logic [2:0]          result_angle,
  output logic [24:0]         result_chi,
  output logic                idle
);

  // Ties go to the pairing offered first: the lower lane within a cycle, the earlier cycle across
  // cycles. Keys are {invalid, chi}, so an idle lane never wins.

  localparam int GROUPS = (LANES + 3) / 4;

  // BINS
  logic [13:0] front_position_x;
  logic [7:0]  front_slope_step;    // slope_x >>> 4
  logic [7:0]  projection;
  logic [2:0]  angle;

  assign front_position_x = front_operand[51:38];
  assign front_slope_step = front_operand[23:16];

  always_comb begin
    if (front_position_x[13]) begin
      projection = 8'd0;
    end else if (front_position_x[12:11] != 2'b00) begin
      projection = 8'd255;
    end else begin
      projection = front_position_x[10:3];
    end
    if ($signed(front_slope_step) < -8'sd4) begin
      angle = 3'd0;
    end else if ($signed(front_slope_step) > 8'sd3) begin
      angle = 3'd7;
    end else begin
      angle = front_slope_step[2:0] ^ 3'b100;
    end
  end

  // LANE ALIGNMENT
  logic [LATENCY-1:0]    track_valid;
  logic [LATENCY-1:0]    track_first;
  logic [LATENCY-1:0]    track_last;
  logic [11*LATENCY-1:0] track_bins;

  logic [LATENCY-1:0] bins_load;

  assign bins_load = {track_valid[LATENCY-2:0], operand_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid <= '0;
      track_first <= '0;
      track_last  <= '0;
    end else begin
      track_valid <= {track_valid[LATENCY-2:0], operand_valid};
      track_first <= {track_first[LATENCY-2:0], operand_first};
      track_last  <= {track_last[LATENCY-2:0], operand_last};
    end
  end

  // Each bins stage is clocked only with the valid that it takes, and is read only with that valid.
  for (genvar k = 0; k < LATENCY; k++) begin : g_bins
    logic bins_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bins_load[k]),
      .test_enable (scan_en),
      .gated_clk   (bins_clock)
    );

    always_ff @(posedge bins_clock or negedge rst_n) begin
      if (!rst_n) begin
        track_bins[11*k +: 11] <= '0;
      end else if (k == 0) begin
        track_bins[11*k +: 11] <= {projection, angle};
      end else begin
        track_bins[11*k +: 11] <= track_bins[11*(k-1) +: 11];
      end
    end
  end

  // GROUP MINIMUM
  // Lanes are taken four at a time, and the group winners are registered.
  logic [26*4*GROUPS-1:0] lane_key;
  logic [26*GROUPS-1:0]   group_key;
  logic [26*GROUPS-1:0]   group_best;     // lane group g at [26*g +: 26]
  logic                   group_valid;
  logic                   group_first;
  logic                   group_last;
  logic [10:0]            group_bins;

  always_comb begin
    lane_key = {(26*4*GROUPS){1'b1}};
    for (int l = 0; l < LANES; l++) begin
      lane_key[26*l +: 26] = {!chi_valid[l], chi[25*l +: 25]};
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [3:0]  lane_wins;
    logic [25:0] winner_key;

    earliest_minimum #(
      .ENTRIES (4),
      .WIDTH   (26)
    ) u_select (
      .keys   (lane_key[26*4*g +: 26*4]),
      .winner (lane_wins)
    );

    always_comb begin
      winner_key = '0;
      for (int l = 0; l < 4; l++) begin
        winner_key = winner_key | (lane_key[26*(4*g + l) +: 26] & {26{lane_wins[l]}});
      end
    end

    assign group_key[26*g +: 26] = winner_key;
  end

  // The group winners and bins are clocked only with the lanes' valid. They are read only through the
  // running minimum and the result, which both load with group_valid.
  logic group_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_first <= 1'b0;
      group_last  <= 1'b0;
    end else begin
      group_valid <= track_valid[LATENCY-1];
      group_first <= track_first[LATENCY-1];
      group_last  <= track_last[LATENCY-1];
    end
  end

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (track_valid[LATENCY-1]),
    .test_enable (scan_en),
    .gated_clk   (group_clock)
  );

  always_ff @(posedge group_clock or negedge rst_n) begin
    if (!rst_n) begin
      group_best <= '0;
      group_bins <= '0;
    end else begin
      group_best <= group_key;
      group_bins <= track_bins[11*(LATENCY-1) +: 11];
    end
  end

  // RUNNING MINIMUM AND CUT
  // Entry 0 is the running minimum, which is older than any group winner and is void in an event's
  // first cycle. All entries are compared at once and the cut is applied to each of them in parallel, so
  // only one compare lies in front of the result registers.
  localparam int ENTRIES = GROUPS + 1;

  logic [26*ENTRIES-1:0] entry_key;
  logic [ENTRIES-1:0]    entry_wins;
  logic [ENTRIES-1:0]    entry_within_cut;
  logic [24:0]           running_chi;
  logic [10:0]           running_bins;
  logic [24:0]           best_chi;
  logic [10:0]           best_bins;
  logic                  best_accept;

  assign entry_key = {group_best, group_first, running_chi};

  earliest_minimum #(
    .ENTRIES (ENTRIES),
    .WIDTH   (26)
  ) u_select (
    .keys   (entry_key),
    .winner (entry_wins)
  );

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_within_cut[e] = entry_key[26*e +: 25] <= cut;
    end
    best_chi    = '0;
    best_accept = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      best_chi    = best_chi | (entry_key[26*e +: 25] & {25{entry_wins[e]}});
      best_accept = best_accept | (entry_within_cut[e] & entry_wins[e]);
    end
    best_bins = entry_wins[0] ? running_bins : group_bins;
  end

  logic running_clock;
  logic result_clock;

  clock_gate u_running_gate (
    .clk         (clk),
    .enable      (group_valid),
    .test_enable (scan_en),
    .gated_clk   (running_clock)
  );

  always_ff @(posedge running_clock or negedge rst_n) begin
    if (!rst_n) begin
      running_chi  <= '0;
      running_bins <= '0;
    end else begin
      running_chi  <= best_chi;
      running_bins <= best_bins;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= group_valid && group_last;
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (group_valid && group_last),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      result_accept     <= 1'b0;
      result_projection <= '0;
      result_angle      <= '0;
      result_chi        <= '0;
    end else begin
      result_accept     <= best_accept;
      result_projection <= best_bins[10:3];
      result_angle      <= best_bins[2:0];
      result_chi        <= best_chi;
    end
  end

  assign idle = !(|track_valid) && !group_valid && !result_valid;

endmodule
