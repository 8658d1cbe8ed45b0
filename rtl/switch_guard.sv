// Core-side port hold and mode tracking around a clock switch.
module switch_guard (
  input  logic clk,
  input  logic rst_n,
  input  logic clk_sel_lo,
  input  logic enable_ts,
  input  logic enable_osc,
  output logic port_hold,
  output logic timer_hold,      // port hold, then until the latest end of a neighbour's window
  output logic arrival_hold,    // words now written may have been held back by a neighbour
  output logic mode_lo,
  output logic osc_enabled      // CLK_OSC drives CORE, without the settling delay of mode_lo
);

  // SYNCHRONIZERS

  logic select_lo;
  logic ts_enabled;

  sync_bit u_select (
    .clk        (clk),
    .rst_n      (rst_n),
    .data_async (clk_sel_lo),
    .data_sync  (select_lo)
  );

  sync_bit u_ts_enable (
    .clk        (clk),
    .rst_n      (rst_n),
    .data_async (enable_ts),
    .data_sync  (ts_enabled)
  );

  sync_bit u_osc_enable (
    .clk        (clk),
    .rst_n      (rst_n),
    .data_async (enable_osc),
    .data_sync  (osc_enabled)
  );

  // SETTLING COUNT

  logic       select_seen;
  logic       settled;
  logic [2:0] settle_count;
  logic       settle_done;

  assign settled     = select_lo ? (osc_enabled & ~ts_enabled) : (ts_enabled & ~osc_enabled);
  assign settle_done = (settle_count == 3'd7);

  // The mode follows the select, and the hold ends, 8 cycles after the synchronized
  // enables show the requested source alone. The count is kept short because the
  // neighbours may drive again 32 new cycles after a switch that can come two old
  // cycles after the select change, well ahead of this block's own switch.
  // A change of the select restarts the count explicitly, because after a dead
  // CLK_TS the select and both enables arrive on the same edge and the settled
  // state never drops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_seen  <= 1'b0;
      settle_count <= '0;
      mode_lo      <= 1'b0;
    end else if (!settled || select_lo != select_seen) begin
      select_seen  <= select_lo;
      settle_count <= '0;
    end else if (!settle_done) begin
      settle_count <= settle_count + 3'd1;
    end else begin
      mode_lo <= select_lo;
    end
  end

  // Combinational, so the hold is up one cycle sooner ahead of the old clock's last edge.
  assign port_hold = (select_lo != mode_lo) | ~settle_done;

  // NEIGHBOUR WINDOW
  // A hold before the first settling after rst_n is no switch, and no neighbour holds words back then.
  logic settled_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled_before <= 1'b0;
    end else if (settle_done) begin
      settled_before <= 1'b1;
    end
  end

  // A neighbour may switch 16 CLK_OSC cycles after the change and then hold its words back for 32 new
  // cycles, long after this hold ends, 55 new cycles in HI and 39 in LO after it at the latest. It
  // then has 64 cycles to offer what it held. The builder's timeout stays stopped for 63 new cycles in
  // HI and 47 in LO after the hold, because an event open at the switch may still wait for those
  // words. Words are taken as held ones for 121 cycles in HI and 105 in LO, 2 cycles past the write
  // of the last word that a neighbour may offer.
  logic [6:0] window_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
    end else if (port_hold && settled_before) begin
      window_count <= select_lo ? 7'd106 : 7'd122;
    end else if (window_count != 7'd0) begin
      window_count <= window_count - 7'd1;
    end
  end

  assign timer_hold   = port_hold | (window_count >= 7'd60);
  assign arrival_hold = port_hold | (window_count != 7'd0);

endmodule
