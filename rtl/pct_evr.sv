// Proton CT event reconstructor, top level.
module pct_evr #(
  parameter int SCORE_LANES = pct_evr_pkg::SCORE_LANES
) (
  // Tracker planes
  input  logic         hit0_valid,
  input  logic [31:0]  hit0_data,
  input  logic         hit1_valid,
  input  logic [31:0]  hit1_data,
  input  logic         hit2_valid,
  input  logic [31:0]  hit2_data,
  input  logic         hit3_valid,
  input  logic [31:0]  hit3_data,

  // Range detector
  input  logic         range_valid,
  input  logic [24:0]  range_data,

  // Storage link pass-through
  input  logic         clk_pt,
  input  logic         rst_pt_n,
  input  logic         pt_in_valid,
  input  logic [127:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [127:0] pt_out_data,

  // Histogram stream
  output logic         hist_valid,
  input  logic         hist_ready,
  output logic         hist_last,
  output logic [63:0]  hist_data,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Clocks and reset
  input  logic         clk_ts,
  input  logic         clk_osc,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         clk_sel_lo,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // CLOCK ROOTS

  logic clk_ts_flop;
  logic clk_osc_flop;
  logic mux_clk;
  logic core_clk;
  logic pclk_root;
  logic clk_pt_root;
  logic enable_ts;
  logic enable_osc;

  clock_test_mux u_ts_root (
    .clk_functional (clk_ts),
    .clk_test       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (clk_ts_flop)
  );

  clock_test_mux u_osc_root (
    .clk_functional (clk_osc),
    .clk_test       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (clk_osc_flop)
  );

  clock_mux u_clock_mux (
    .clk_ts          (clk_ts),
    .clk_osc         (clk_osc),
    .clk_ts_flop     (clk_ts_flop),
    .clk_osc_flop    (clk_osc_flop),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .clk_sel_lo      (clk_sel_lo),
    .clk_core        (mux_clk),
    .enable_ts       (enable_ts),
    .enable_osc      (enable_osc)
  );

  clock_test_mux u_core_root (
    .clk_functional (mux_clk),
    .clk_test       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (core_clk)
  );

  clock_test_mux u_pclk_root (
    .clk_functional (pclk),
    .clk_test       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (pclk_root)
  );

  clock_test_mux u_clk_pt_root (
    .clk_functional (clk_pt),
    .clk_test       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (clk_pt_root)
  );

  // RESETS

  logic core_rst_n;
  logic apb_rst_n;
  logic request_rst_n;
  logic acknowledge_rst_n;
  logic pt_rst_n;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk         (pclk_root),
    .rst_async_n (presetn),
    .test_mode   (test_mode),
    .rst_sync_n  (apb_rst_n)
  );

  // presetn again, released on CORE, for the register side of the APB handshake
  reset_sync u_request_reset (
    .clk         (core_clk),
    .rst_async_n (presetn),
    .test_mode   (test_mode),
    .rst_sync_n  (request_rst_n)
  );

  // rst_n again, released on PCLK, for the bridge side of the APB handshake
  reset_sync u_acknowledge_reset (
    .clk         (pclk_root),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (acknowledge_rst_n)
  );

  reset_sync u_pt_reset (
    .clk         (clk_pt_root),
    .rst_async_n (rst_pt_n),
    .test_mode   (test_mode),
    .rst_sync_n  (pt_rst_n)
  );

  // SWITCH GUARD

  logic port_hold;
  logic timer_hold;
  logic arrival_hold;
  logic mode_lo;
  logic osc_enabled;

  switch_guard u_switch_guard (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .clk_sel_lo (clk_sel_lo),
    .enable_ts  (enable_ts),
    .enable_osc (enable_osc),
    .port_hold   (port_hold),
    .timer_hold  (timer_hold),
    .arrival_hold (arrival_hold),
    .mode_lo     (mode_lo),
    .osc_enabled (osc_enabled)
  );

  // HIT INGEST

  logic         mark_tick;
  logic         half_tick;
  logic [3:0]   hit_valid;
  logic [127:0] hit_data;
  logic [3:0]   hit_head_valid;
  logic [127:0] hit_head_data;
  logic [3:0]   hit_pop;
  logic [63:0]  hit_overflow_count;
  logic [63:0]  hit_aged_count;
  logic [15:0]  counter_clear;    // bit k clears counter k

  assign hit_valid = {hit3_valid, hit2_valid, hit1_valid, hit0_valid};
  assign hit_data  = {hit3_data, hit2_data, hit1_data, hit0_data};

  // The age timer weighs each cycle by the enable itself, because mode_lo
  // follows a switch only when the port hold ends.
  age_timer u_age_timer (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .mode_lo   (osc_enabled),
    .mark_tick (mark_tick),
    .half_tick (half_tick)
  );

  for (genvar p = 0; p < 4; p++) begin : g_plane
    hit_ingest u_hit_ingest (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .mark_tick      (mark_tick),
      .half_tick      (half_tick),
      .intake_hold    (port_hold),
      .arrival_hold   (arrival_hold),
      .hit_valid      (hit_valid[p]),
      .hit_data       (hit_data[32*p +: 32]),
      .head_valid     (hit_head_valid[p]),
      .head_data      (hit_head_data[32*p +: 32]),
      .head_pop       (hit_pop[p]),
      .clear_overflow (counter_clear[p]),
      .clear_aged     (counter_clear[5+p]),
      .overflow_count (hit_overflow_count[16*p +: 16]),
      .aged_count     (hit_aged_count[16*p +: 16])
    );
  end

  // RANGE FIFO

  logic        range_head_valid;
  logic        range_head_aged;
  logic [24:0] range_head_data;
  logic        range_next_valid;
  logic [24:0] range_next_data;
  logic        range_pop;
  logic        range_held;
  logic [15:0] range_overflow_count;
  logic [15:0] range_aged_count;

  range_fifo u_range_fifo (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .mark_tick      (mark_tick),
    .half_tick      (half_tick),
    .intake_hold    (port_hold),
    .arrival_hold   (arrival_hold),
    .range_valid    (range_valid),
    .range_data     (range_data),
    .head_valid     (range_head_valid),
    .head_aged      (range_head_aged),
    .head_data      (range_head_data),
    .next_valid     (range_next_valid),
    .next_data      (range_next_data),
    .head_pop       (range_pop),
    .head_held      (range_held),
    .clear_overflow (counter_clear[4]),
    .clear_aged     (counter_clear[9]),
    .overflow_count (range_overflow_count),
    .aged_count     (range_aged_count)
  );

  // COINCIDENCE BUILDER

  logic         run;
  logic         table_loaded;
  logic         clear_done;
  logic         build_enable;
  logic [9:0]   window;
  logic [7:0]   timeout;
  logic         event_valid;
  logic         event_ready;
  logic [7:0]   event_count;
  logic [263:0] event_hits;
  logic         lookup_valid;
  logic [2:0]   lookup_stage;
  logic [11:0]  lookup_energy;
  logic         credit_return;
  logic         coincidence_idle;
  logic [15:0]  stray_count;
  logic [15:0]  extra_count;
  logic [15:0]  incomplete_count;
  logic [15:0]  event_total;

  assign build_enable = run & table_loaded & clear_done & ~port_hold;

  coincidence u_coincidence (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enable           (build_enable),
    .timer_hold       (timer_hold),
    .window           (window),
    .timeout          (timeout),
    .hit_head_valid   (hit_head_valid),
    .hit_head_data    (hit_head_data),
    .hit_pop          (hit_pop),
    .range_head_valid (range_head_valid),
    .range_head_aged  (range_head_aged),
    .range_head_data  (range_head_data),
    .range_next_valid (range_next_valid),
    .range_next_data  (range_next_data),
    .range_pop        (range_pop),
    .range_held       (range_held),
    .event_valid      (event_valid),
    .event_ready      (event_ready),
    .event_count      (event_count),
    .event_hits       (event_hits),
    .lookup_valid     (lookup_valid),
    .lookup_stage     (lookup_stage),
    .lookup_energy    (lookup_energy),
    .credit_return    (credit_return),
    .idle             (coincidence_idle),
    .counter_clear    (counter_clear[13:10]),
    .stray_count      (stray_count),
    .extra_count      (extra_count),
    .incomplete_count (incomplete_count),
    .event_total      (event_total)
  );

  // TRACK SCORER

  logic [11:0] lever_front;
  logic [11:0] lever_rear;
  logic [24:0] cut;
  logic        score_valid;
  logic        score_accept;
  logic [7:0]  score_projection;
  logic [2:0]  score_angle;
  logic [24:0] score_chi;
  logic        scorer_idle;

  track_scorer #(
    .LANES (SCORE_LANES)
  ) u_track_scorer (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .lever_front       (lever_front),
    .lever_rear        (lever_rear),
    .cut               (cut),
    .event_valid       (event_valid),
    .event_ready       (event_ready),
    .event_count       (event_count),
    .event_hits        (event_hits),
    .result_valid      (score_valid),
    .result_accept     (score_accept),
    .result_projection (score_projection),
    .result_angle      (score_angle),
    .result_chi        (score_chi),
    .idle              (scorer_idle)
  );

  // WEPL CONVERTER

  logic        wepl_valid;
  logic [11:0] wepl_value;
  logic [7:0]  wepl_square;
  logic        table_request;
  logic        table_write;
  logic [9:0]  table_address;
  logic [31:0] table_wdata;
  logic        table_done;
  logic [31:0] table_rdata;

  wepl_conv u_wepl_conv (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lookup_valid  (lookup_valid),
    .lookup_stage  (lookup_stage),
    .lookup_energy (lookup_energy),
    .result_valid  (wepl_valid),
    .result_wepl   (wepl_value),
    .result_square (wepl_square),
    .table_request (table_request),
    .table_write   (table_write),
    .table_address (table_address),
    .table_wdata   (table_wdata),
    .table_done    (table_done),
    .table_rdata   (table_rdata)
  );

  // BINNER AND READOUT

  logic        change_request;
  logic        change_refused;
  logic        active_half;
  logic        idle_drained;
  logic        readout_busy;
  logic        loop_idle;
  logic [15:0] history_count;
  logic [15:0] rejected_count;

  binner u_binner (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .score_valid      (score_valid),
    .score_accept     (score_accept),
    .score_projection (score_projection),
    .score_angle      (score_angle),
    .wepl_valid       (wepl_valid),
    .wepl_value       (wepl_value),
    .wepl_square      (wepl_square),
    .credit_return    (credit_return),
    .change_request   (change_request),
    .change_refused   (change_refused),
    .clear_done       (clear_done),
    .active_half      (active_half),
    .idle_drained     (idle_drained),
    .readout_busy     (readout_busy),
    .loop_idle        (loop_idle),
    .history_count    (history_count),
    .rejected_count   (rejected_count),
    .clear_history    (counter_clear[14]),
    .clear_rejected   (counter_clear[15]),
    .port_hold        (port_hold),
    .hist_valid       (hist_valid),
    .hist_ready       (hist_ready),
    .hist_last        (hist_last),
    .hist_data        (hist_data)
  );

  // CONTROL

  logic              request;
  logic              request_tag;
  logic              request_write;
  logic [11:0]       request_address;
  logic [31:0]       request_wdata;
  logic              acknowledge;
  logic              acknowledge_tag;
  logic [31:0]       acknowledge_rdata;
  logic              pipeline_idle;
  logic [16*17-1:0]  counters;

  assign pipeline_idle = coincidence_idle & scorer_idle & loop_idle;

  // Counter map
  assign counters[16*0  +: 64] = hit_overflow_count;
  assign counters[16*4  +: 16] = range_overflow_count;
  assign counters[16*5  +: 64] = hit_aged_count;
  assign counters[16*9  +: 16] = range_aged_count;
  assign counters[16*10 +: 16] = stray_count;
  assign counters[16*11 +: 16] = extra_count;
  assign counters[16*12 +: 16] = incomplete_count;
  assign counters[16*13 +: 16] = event_total;
  assign counters[16*14 +: 16] = history_count;
  assign counters[16*15 +: 16] = rejected_count;
  assign counters[16*16 +: 16] = 16'h0000;

  apb_bridge u_apb_bridge (
    .pclk              (pclk_root),
    .presetn           (apb_rst_n),
    .core_rst_n        (acknowledge_rst_n),
    .paddr             (apb_paddr),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .pwdata            (apb_pwdata),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .request           (request),
    .request_tag       (request_tag),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge_async (acknowledge),
    .acknowledge_tag   (acknowledge_tag),
    .acknowledge_rdata (acknowledge_rdata)
  );

  csr u_csr (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .bridge_rst_n      (request_rst_n),
    .scan_en           (scan_en),
    .request_async     (request),
    .request_tag       (request_tag),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_tag   (acknowledge_tag),
    .acknowledge_rdata (acknowledge_rdata),
    .run               (run),
    .table_loaded      (table_loaded),
    .window            (window),
    .timeout           (timeout),
    .cut               (cut),
    .lever_front       (lever_front),
    .lever_rear        (lever_rear),
    .change_request    (change_request),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_wdata       (table_wdata),
    .table_done        (table_done),
    .table_rdata       (table_rdata),
    .clear_done        (clear_done),
    .pipeline_idle     (pipeline_idle),
    .active_half       (active_half),
    .idle_drained      (idle_drained),
    .readout_busy      (readout_busy),
    .mode_lo           (mode_lo),
    .port_hold         (port_hold),
    .change_refused    (change_refused),
    .counters          (counters),
    .counter_clear     (counter_clear)
  );

  // PASS-THROUGH

  passthrough u_passthrough (
    .clk       (clk_pt_root),
    .rst_n     (pt_rst_n),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data)
  );

  // SCAN

  // Chains are stitched after synthesis and drive scan_out there.
  assign scan_out = 8'h00;

endmodule
