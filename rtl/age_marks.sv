// Ring of write-pointer marks taken on each age tick, giving the oldest live mark.
module age_marks (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       mark_tick,
  input  logic       half_tick,
  input  logic       arrival_hold,   // words now arriving may have been held back by a neighbour
  input  logic [9:0] write_count,
  input  logic       write_word,
  output logic [9:0] oldest_mark
);

  // The ring shifts on the tick, but the newest mark is written one cycle later, once the word
  // that was at the pin during the tick has been written or dropped. The mark then splits the
  // words by arrival cycle without waiting for this cycle's pop.
  logic [9:0] mark [6];
  logic       tick_seen;
  logic [9:0] write_mark;

  assign write_mark  = write_count + {9'd0, write_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_seen <= 1'b0;
    end else begin
      tick_seen <= mark_tick;
    end
  end

  // HELD ARRIVALS
  // A word that a neighbour held back over a switch arrives up to 96 ticks late. While arrival_hold
  // is high, each mark taken follows the write count until 96 ticks after its own tick, half an
  // interval after the next one, so every word written then ages from 96 ticks before it arrived, but
  // never from before the hold. Two marks follow at most.
  logic [1:0] follow;
  logic [1:0] follow_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      follow <= '0;
    end else if (!arrival_hold) begin
      follow <= '0;
    end else if (mark_tick) begin
      follow <= {follow[0], 1'b1};
    end else if (half_tick) begin
      follow[1] <= 1'b0;
    end
  end

  assign follow_load = follow & {2{arrival_hold}};

  // NEWEST MARK
  logic newest_clock;

  clock_gate u_newest_gate (
    .clk         (clk),
    .enable      (tick_seen || follow_load[0]),
    .test_enable (scan_en),
    .gated_clk   (newest_clock)
  );

  always_ff @(posedge newest_clock or negedge rst_n) begin
    if (!rst_n) begin
      mark[0] <= '0;
    end else begin
      mark[0] <= write_mark;
    end
  end

  // SECOND MARK
  logic second_clock;

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (mark_tick || follow_load[1]),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock or negedge rst_n) begin
    if (!rst_n) begin
      mark[1] <= '0;
    end else begin
      mark[1] <= mark_tick ? mark[0] : write_mark;
    end
  end

  // OLDER MARKS
  logic shift_clock;

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (mark_tick),
    .test_enable (scan_en),
    .gated_clk   (shift_clock)
  );

  for (genvar k = 2; k < 6; k++) begin : g_older
    always_ff @(posedge shift_clock or negedge rst_n) begin
      if (!rst_n) begin
        mark[k] <= '0;
      end else begin
        mark[k] <= mark[k-1];
      end
    end
  end

  // LATE WORDS
  // A mark that still follows after the next tick also takes the words written in the 32 ticks after
  // that tick. With the 64-tick ring alone those words would be dropped 224 ticks after they arrived,
  // too early for a word that was not held and still waits behind the builder's backlog. They are
  // kept for half an interval more: until the half tick after the oldest mark's own tick, the bound
  // stands at the next mark's value from its own tick, where that is the older of the two. Every word
  // written while marks follow is then dropped 256 to 288 ticks after it arrived, and no word earlier
  // or later than before.
  logic [9:0] tick_mark [5];   // the ring's values at their own ticks, before any following
  logic       tick_clock;
  logic       half_pending;
  logic       early_half;
  logic       late_ahead;      // the marks that become the two oldest at the next tick split an interval
  logic       late_held;
  logic       late_oldest;

  clock_gate u_tick_gate (
    .clk         (clk),
    .enable      (tick_seen),
    .test_enable (scan_en),
    .gated_clk   (tick_clock)
  );

  always_ff @(posedge tick_clock or negedge rst_n) begin
    if (!rst_n) begin
      tick_mark[0] <= '0;
    end else begin
      tick_mark[0] <= write_mark;
    end
  end

  for (genvar k = 1; k < 5; k++) begin : g_tick_older
    always_ff @(posedge shift_clock or negedge rst_n) begin
      if (!rst_n) begin
        tick_mark[k] <= '0;
      end else begin
        tick_mark[k] <= tick_mark[k-1];
      end
    end
  end

  // Positions 3 and 4 change only on the tick, so the compare is registered a cycle ahead of its use.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_pending <= 1'b0;
      late_ahead   <= 1'b0;
      late_held    <= 1'b0;
    end else begin
      late_ahead <= pct_evr_pkg::written_before(mark[4], tick_mark[3]);
      if (mark_tick) begin
        half_pending <= 1'b1;
        late_held    <= late_ahead;
      end else if (half_tick) begin
        half_pending <= 1'b0;
      end
    end
  end

  // OLDEST MARK
  // On the tick the ring shifts at the clock edge, so the bound already uses the shifted positions.
  assign early_half  = (mark_tick || half_pending) && !half_tick;
  assign late_oldest = mark_tick ? late_ahead : late_held;

  always_comb begin
    if (early_half && late_oldest) begin
      oldest_mark = mark_tick ? tick_mark[3] : tick_mark[4];
    end else begin
      oldest_mark = mark_tick ? mark[4] : mark[5];
    end
  end

endmodule
