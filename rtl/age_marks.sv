// Ring of write-pointer marks taken on each age tick, giving the oldest live mark.
module age_marks (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       mark_tick,
  input  logic [9:0] write_count,
  input  logic       write_word,
  output logic [9:0] oldest_mark
);

  // The ring shifts on the tick, but the newest mark is written one cycle later, once the word
  // that was at the pin during the tick has been written or dropped. The mark then splits the
  // words by arrival cycle without waiting for this cycle's pop.
  logic [9:0] mark [6];
  logic       tick_seen;

  assign oldest_mark = mark_tick ? mark[4] : mark[5];

  logic newest_clock;
  logic shift_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_seen <= 1'b0;
    end else begin
      tick_seen <= mark_tick;
    end
  end

  // NEWEST MARK
  clock_gate u_newest_gate (
    .clk         (clk),
    .enable      (tick_seen),
    .test_enable (scan_en),
    .gated_clk   (newest_clock)
  );

  always_ff @(posedge newest_clock or negedge rst_n) begin
    if (!rst_n) begin
      mark[0] <= '0;
    end else begin
      mark[0] <= write_count + {9'd0, write_word};
    end
  end

  // OLDER MARKS
  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (mark_tick),
    .test_enable (scan_en),
    .gated_clk   (shift_clock)
  );

  for (genvar k = 1; k < 6; k++) begin : g_older
    always_ff @(posedge shift_clock or negedge rst_n) begin
      if (!rst_n) begin
        mark[k] <= '0;
      end else begin
        mark[k] <= mark[k-1];
      end
    end
  end

endmodule
