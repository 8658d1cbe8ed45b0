// Sweep of a CLK_TS restart across the forced disable of the clock mux, with cell delays.
`timescale 1ns/1ps
module mux_race_tb;

  localparam real TS_HALF      = 5.0;
  localparam real OSC_HALF     = 10.0;
  localparam real OFFSET_FIRST = -1.0;  // ns from force_lo at the clear cells
  localparam real OFFSET_STEP  = 0.01;
  localparam int  OFFSET_COUNT = 201;
  localparam real PHASE_LIMIT  = 4.5;

  typedef enum int {
    FROM_LOW,                           // stopped low, the swept edge is the first rise
    RUNNING,                            // restarted 20 ns earlier, the swept edge is the third rise
    FROM_HIGH                           // stopped high, the swept edge is the first fall
  } restart_t;

  logic clk_ts     = 1'b0;
  logic clk_osc    = 1'b0;
  logic rst_n      = 1'b0;
  logic clk_sel_lo = 1'b0;
  logic clk_core;
  logic enable_ts;
  logic enable_osc;

  // CLOCKS
  // CLK_TS toggles while ts_run is set. ts_start, when set, gives the time of its next edge.
  logic ts_run   = 1'b1;
  real  ts_start = -1.0;

  always #(OSC_HALF) clk_osc = ~clk_osc;

  initial begin
    forever begin
      if (ts_run) begin
        #(TS_HALF);
        if (ts_run) clk_ts = ~clk_ts;
      end else if (ts_start >= 0.0) begin
        #(ts_start - $realtime);
        clk_ts   = ~clk_ts;
        ts_start = -1.0;
        ts_run   = 1'b1;
      end else begin
        #0.01;
      end
    end
  end

  clock_mux u_mux (
    .clk_ts, .clk_osc, .clk_ts_flop(clk_ts), .clk_osc_flop(clk_osc), .rst_n, .test_mode(1'b0),
    .clk_sel_lo, .clk_core, .enable_ts, .enable_osc
  );

  initial begin
    string sdf;
    if ($value$plusargs("sdf=%s", sdf)) $sdf_annotate(sdf, u_mux);
  end

  // PHASES
  // Phases are measured only while a trial is armed, so that resets are left out.
  logic armed = 1'b0;
  real  t_edge = -1.0;
  real  trial_high;
  real  trial_low;
  real  min_high = 1.0e9;
  real  min_low  = 1.0e9;

  always @(clk_core) begin
    if (armed && t_edge >= 0.0) begin
      if (clk_core === 1'b0 && $realtime - t_edge < trial_high) trial_high = $realtime - t_edge;
      if (clk_core === 1'b1 && $realtime - t_edge < trial_low) trial_low = $realtime - t_edge;
    end
    t_edge = $realtime;
  end

  // CLK_TS edges that passed after the force, to show that the sweep crosses the decision
  logic forced = 1'b0;
  int   late_edges;
  int   passed = 0;

  always @(posedge clk_core) begin
    if (armed && forced && enable_osc !== 1'b1) late_edges++;
  end

  // TRIALS
  int  failures = 0;
  int  trials   = 0;
  real force_delay = -1.0;

  task automatic trial(input restart_t kind, input real offset);
    real t_select;
    real t_force;
    real t_swept;

    armed      = 1'b0;
    rst_n      = 1'b0;
    clk_sel_lo = 1'b0;
    ts_start   = -1.0;
    ts_run     = 1'b1;
    #200;
    rst_n = 1'b1;
    wait (enable_ts === 1'b1);
    #100;
    t_edge     = -1.0;
    trial_high = 1.0e9;
    trial_low  = 1.0e9;
    late_edges = 0;
    forced     = 1'b0;
    armed      = 1'b1;

    // stop CLK_TS
    if (kind == FROM_HIGH) @(posedge clk_ts);
    else @(negedge clk_ts);
    ts_run = 1'b0;

    // select LO, then restart
    @(posedge clk_osc);
    #3.1;
    clk_sel_lo = 1'b1;
    t_select   = $realtime;
    if (force_delay >= 0.0) begin
      t_swept  = t_select + force_delay + offset;
      ts_start = (kind == RUNNING) ? t_swept - 4 * TS_HALF : t_swept;
    end
    wait (u_mux.force_lo === 1'b1);
    t_force = $realtime;
    forced  = 1'b1;
    if (force_delay < 0.0) force_delay = t_force - t_select;
    if (t_force - t_select - force_delay > 0.001 || force_delay - (t_force - t_select) > 0.001) begin
      $display("ERROR force_lo %.3f ns after the select, %.3f ns in the first trial", t_force - t_select, force_delay);
      failures++;
    end

    #1500;
    armed = 1'b0;
    trials++;
    if (late_edges > 0) passed++;
    $display("trial %s offset %.2f ns: %0d CORE rises from CLK_TS after force_lo", kind.name(), offset, late_edges);
    if (enable_osc !== 1'b1 || enable_ts !== 1'b0) begin
      $display("ERROR %s offset %.2f ns: switch not complete (enable_ts %b, enable_osc %b)",
               kind.name(), offset, enable_ts, enable_osc);
      failures++;
    end
    if (trial_high < PHASE_LIMIT || trial_low < PHASE_LIMIT) begin
      $display("RUNT %s offset %.2f ns: CORE high phase %.3f ns, low phase %.3f ns",
               kind.name(), offset, trial_high, trial_low);
      failures++;
    end
    if (trial_high < min_high) min_high = trial_high;
    if (trial_low < min_low) min_low = trial_low;
  endtask

  initial begin
    restart_t kind;

    // first trial with CLK_TS dead, which also measures when force_lo rises
    trial(FROM_LOW, 0.0);
    $display("force_lo %.3f ns after the select", force_delay);

    kind = kind.first();
    do begin
      for (int step = 0; step < OFFSET_COUNT; step++) begin
        trial(kind, OFFSET_FIRST + step * OFFSET_STEP);
      end
      kind = kind.next();
    end while (kind != kind.first());

    if (failures == 0 && trials == 1 + 3 * OFFSET_COUNT) begin
      $display("CLK_TS passed CORE edges after force_lo in %0d trials", passed);
      $display("MUX RACE PASS: %0d trials, minimum CORE high phase %.3f ns, low phase %.3f ns", trials, min_high, min_low);
    end else begin
      $display("MUX RACE FAIL: %0d failures in %0d trials, minimum CORE high phase %.3f ns, low phase %.3f ns",
               failures, trials, min_high, min_low);
    end
    $finish;
  end

endmodule
