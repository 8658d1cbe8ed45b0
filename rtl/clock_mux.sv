// Glitch-free switch of the core clock between CLK_TS and CLK_OSC.
module clock_mux (
  input  logic clk_ts,          // raw pad clock, gating only
  input  logic clk_osc,         // raw pad clock, gating only
  input  logic clk_ts_flop,     // CLK_TS behind its test mux
  input  logic clk_osc_flop,    // CLK_OSC behind its test mux
  input  logic rst_n,
  input  logic test_mode,
  input  logic clk_sel_lo,
  output logic clk_core,
  output logic enable_ts,
  output logic enable_osc
);

  // RESETS

  logic rst_ts_n;
  logic rst_osc_n;

  reset_sync u_reset_ts (
    .clk         (clk_ts_flop),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_ts_n)
  );

  reset_sync u_reset_osc (
    .clk         (clk_osc_flop),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_osc_n)
  );

  // Forced disable, off while scan shifts

  logic force_lo;
  logic stuck_high;
  logic force_active;
  logic stuck_active;

  assign force_active = force_lo & ~test_mode;
  assign stuck_active = stuck_high & ~test_mode;

  // CLK_TS SIDE

  logic       select_hi;
  logic       chain_ts_rst_n;
  logic       select_ts_sync;
  logic [3:0] select_ts_delay;
  logic       osc_enabled_ts;

  assign select_hi      = ~clk_sel_lo;
  assign chain_ts_rst_n = rst_ts_n & ~force_active;

  sync_bit u_select_ts (
    .clk        (clk_ts_flop),
    .rst_n      (chain_ts_rst_n),
    .data_async (select_hi),
    .data_sync  (select_ts_sync)
  );

  always_ff @(posedge clk_ts_flop or negedge chain_ts_rst_n) begin
    if (!chain_ts_rst_n) begin
      select_ts_delay <= '0;
    end else begin
      select_ts_delay <= {select_ts_delay[2:0], select_ts_sync};
    end
  end

  sync_bit u_osc_enable_ts (
    .clk        (clk_ts_flop),
    .rst_n      (rst_ts_n),
    .data_async (enable_osc),
    .data_sync  (osc_enabled_ts)
  );

  // Clear of enable_ts
  // The clear follows ts_open, which falls only once the forced disable holds the gate
  // (CLOCK GATING), so it can never cut a CORE phase. Once clk_ts has been seen stuck
  // high the clear is unconditional, and the high phase it ends has lasted since force_lo.
  logic ts_open;
  logic no_force_clear;
  logic enable_ts_rst_n;

  sg13g2_nor2b_1 u_force_clear (
    .A   (stuck_active),
    .B_N (ts_open),
    .Y   (no_force_clear)
  );

  sg13g2_and2_1 u_enable_ts_reset (
    .A (no_force_clear),
    .B (rst_ts_n),
    .X (enable_ts_rst_n)
  );

  always_ff @(negedge clk_ts_flop or negedge enable_ts_rst_n) begin
    if (!enable_ts_rst_n) begin
      enable_ts <= 1'b0;
    end else begin
      enable_ts <= select_ts_delay[3] & ~osc_enabled_ts;
    end
  end

  // Falling edge count
  // A two-bit Johnson count rather than a single toggle, because a toggle at
  // 100 MHz sampled by 50 MHz at a fixed phase never appears to change.
  logic [1:0] fall_count;

  always_ff @(negedge clk_ts_flop or negedge rst_ts_n) begin
    if (!rst_ts_n) begin
      fall_count <= '0;
    end else begin
      fall_count <= {fall_count[0], ~fall_count[1]};
    end
  end

  // CLK_OSC SIDE

  logic       lo_requested;
  logic [3:0] select_osc_delay;
  logic       ts_enabled_osc;

  sync_bit u_select_osc (
    .clk        (clk_osc_flop),
    .rst_n      (rst_osc_n),
    .data_async (clk_sel_lo),
    .data_sync  (lo_requested)
  );

  always_ff @(posedge clk_osc_flop or negedge rst_osc_n) begin
    if (!rst_osc_n) begin
      select_osc_delay <= '0;
    end else begin
      select_osc_delay <= {select_osc_delay[2:0], lo_requested};
    end
  end

  sync_bit u_ts_enable_osc (
    .clk        (clk_osc_flop),
    .rst_n      (rst_osc_n),
    .data_async (enable_ts),
    .data_sync  (ts_enabled_osc)
  );

  always_ff @(negedge clk_osc_flop or negedge rst_osc_n) begin
    if (!rst_osc_n) begin
      enable_osc <= 1'b0;
    end else begin
      enable_osc <= select_osc_delay[3] & ~ts_enabled_osc;
    end
  end

  // CLOCK GATING
  // u_core_gate_ts and u_core_grant form a NAND latch that arbitrates between a clk_ts
  // rise and the forced disable. ts_open can fall only while the gated clk_ts is low,
  // and once it is low no clk_ts rise passes, so the forced disable either takes the
  // gate before a rise or waits for the end of that high phase. Only the latch's own
  // metastability is left, so the two cells must be placed side by side.
  logic ts_gated_n;
  logic osc_gated_n;

  sg13g2_nand3_1 u_core_gate_ts (
    .A (clk_ts),
    .B (enable_ts),
    .C (ts_open),
    .Y (ts_gated_n)
  );

  sg13g2_nand2_1 u_core_grant (
    .A (force_active),
    .B (ts_gated_n),
    .Y (ts_open)
  );

  sg13g2_nand2_1 u_core_gate_osc (
    .A (clk_osc),
    .B (enable_osc),
    .Y (osc_gated_n)
  );

  sg13g2_nand2_2 u_core_drive (
    .A (ts_gated_n),
    .B (osc_gated_n),
    .Y (clk_core)
  );

  // DEAD CLK_TS

  logic       ts_high_osc;
  logic [1:0] fall_count_osc;
  logic [1:0] fall_count_seen;
  logic [1:0] wait_count;
  logic [1:0] high_count;
  logic       ts_quiet;

  sync_bit u_ts_level (
    .clk        (clk_osc_flop),
    .rst_n      (rst_osc_n),
    .data_async (clk_ts),
    .data_sync  (ts_high_osc)
  );

  for (genvar i = 0; i < 2; i++) begin : g_fall_sync
    sync_bit u_fall (
      .clk        (clk_osc_flop),
      .rst_n      (rst_osc_n),
      .data_async (fall_count[i]),
      .data_sync  (fall_count_osc[i])
    );
  end

  assign ts_quiet = ts_high_osc & (fall_count_osc == fall_count_seen);

  // Timeout and force
  always_ff @(posedge clk_osc_flop or negedge rst_osc_n) begin
    if (!rst_osc_n) begin
      wait_count <= '0;
      force_lo   <= 1'b0;
    end else if (!lo_requested) begin
      wait_count <= '0;
      force_lo   <= 1'b0;
    end else if (!force_lo && ts_enabled_osc) begin
      wait_count <= wait_count + 2'd1;
      force_lo   <= (wait_count == 2'd3);
    end else begin
      wait_count <= '0;
    end
  end

  // Stuck-high detection
  always_ff @(posedge clk_osc_flop or negedge rst_osc_n) begin
    if (!rst_osc_n) begin
      fall_count_seen <= '0;
      high_count      <= '0;
      stuck_high      <= 1'b0;
    end else begin
      fall_count_seen <= fall_count_osc;
      if (!force_lo) begin
        high_count <= '0;
        stuck_high <= 1'b0;
      end else if (!ts_quiet) begin
        high_count <= '0;
      end else if (!stuck_high) begin
        high_count <= high_count + 2'd1;
        stuck_high <= (high_count == 2'd3);
      end
    end
  end

endmodule
