// Counts the core cycles in which each register enable of the block is asserted.
module power_duty_monitor (
  input logic core_clk,
  input logic core_rst_n,
  input logic pclk,
  input logic apb_rst_n
);

  localparam int CORE_GROUPS = 52;
  localparam int APB_GROUPS = 2;

  logic [CORE_GROUPS-1:0] core_enable;
  logic [APB_GROUPS-1:0]  apb_enable;
  string                  core_label [CORE_GROUPS];
  string                  apb_label [APB_GROUPS];
  longint                 core_on [CORE_GROUPS];
  longint                 apb_on [APB_GROUPS];
  longint                 core_cycles;
  longint                 apb_cycles;

  // HIT INGEST
  for (genvar plane = 0; plane < 4; plane++) begin : g_plane
    assign core_enable[6*plane]   = pct_evr.g_plane[plane].u_hit_ingest.queue_push;
    assign core_enable[6*plane+1] = pct_evr.g_plane[plane].u_hit_ingest.head_from_queue
                                    || pct_evr.g_plane[plane].u_hit_ingest.head_from_sram;
    assign core_enable[6*plane+2] = pct_evr.g_plane[plane].u_hit_ingest.head_leave;
    assign core_enable[6*plane+3] = pct_evr.g_plane[plane].u_hit_ingest.read_issue;
    assign core_enable[6*plane+4] = pct_evr.g_plane[plane].u_hit_ingest.write_word;
    assign core_enable[6*plane+5] = pct_evr.g_plane[plane].u_hit_ingest.head_from_queue;
    initial begin
      core_label[6*plane]   = $sformatf("g_plane[%0d].u_hit_ingest.queue_push", plane);
      core_label[6*plane+1] = $sformatf("g_plane[%0d].u_hit_ingest.head_from_queue|head_from_sram", plane);
      core_label[6*plane+2] = $sformatf("g_plane[%0d].u_hit_ingest.head_leave", plane);
      core_label[6*plane+3] = $sformatf("g_plane[%0d].u_hit_ingest.read_issue", plane);
      core_label[6*plane+4] = $sformatf("g_plane[%0d].u_hit_ingest.u_age_marks.write_word", plane);
      core_label[6*plane+5] = $sformatf("g_plane[%0d].u_hit_ingest.head_from_queue", plane);
    end
  end

  // AGE MARKS
  assign core_enable[24] = pct_evr.g_plane[0].u_hit_ingest.u_age_marks.mark_tick;
  assign core_enable[25] = pct_evr.g_plane[0].u_hit_ingest.u_age_marks.tick_seen;
  initial core_label[24] = "g_plane[0].u_hit_ingest.mark_tick";
  initial core_label[25] = "g_plane[0].u_hit_ingest.u_age_marks.tick_seen";

  // RANGE FIFO
  assign core_enable[26] = pct_evr.u_range_fifo.ring_push;
  assign core_enable[27] = pct_evr.u_range_fifo.head_leave;
  assign core_enable[28] = pct_evr.u_range_fifo.next_from_ring;
  assign core_enable[29] = pct_evr.u_range_fifo.next_from_ring || pct_evr.u_range_fifo.next_from_pin;
  assign core_enable[30] = pct_evr.u_range_fifo.head_from_next || pct_evr.u_range_fifo.head_from_pin;
  assign core_enable[31] = pct_evr.u_range_fifo.write_word;
  initial core_label[26] = "u_range_fifo.ring_push";
  initial core_label[27] = "u_range_fifo.head_leave";
  initial core_label[28] = "u_range_fifo.next_from_ring";
  initial core_label[29] = "u_range_fifo.next_from_ring|next_from_pin";
  initial core_label[30] = "u_range_fifo.head_from_next|head_from_pin";
  initial core_label[31] = "u_range_fifo.u_age_marks.write_word";

  // COINCIDENCE AND PAIR FORMER
  assign core_enable[32] = pct_evr.u_coincidence.opening;
  assign core_enable[33] = pct_evr.u_coincidence.push;
  assign core_enable[34] = pct_evr.u_track_scorer.u_pair_former.form_start;
  assign core_enable[35] = pct_evr.u_track_scorer.u_pair_former.issue;
  assign core_enable[36] = pct_evr.u_track_scorer.u_pair_former.offer_start;
  initial core_label[32] = "u_coincidence.opening";
  initial core_label[33] = "u_coincidence.push";
  initial core_label[34] = "u_track_scorer.u_pair_former.form_start";
  initial core_label[35] = "u_track_scorer.u_pair_former.issue";
  initial core_label[36] = "u_track_scorer.u_pair_former.offer_start";

  // SCORE MINIMUM AND WEPL
  assign core_enable[37] = pct_evr.u_track_scorer.u_score_min.group_valid;
  assign core_enable[38] = pct_evr.u_track_scorer.u_score_min.group_valid
                           && pct_evr.u_track_scorer.u_score_min.group_last;
  assign core_enable[39] = pct_evr.u_wepl_conv.word_lookup;
  assign core_enable[40] = pct_evr.lookup_valid;
  assign core_enable[41] = pct_evr.lookup_valid || pct_evr.u_wepl_conv.table_take;
  initial core_label[37] = "u_track_scorer.u_score_min.group_valid";
  initial core_label[38] = "u_track_scorer.u_score_min.group_valid&group_last";
  initial core_label[39] = "u_wepl_conv.word_lookup";
  initial core_label[40] = "lookup_valid";
  initial core_label[41] = "lookup_valid|u_wepl_conv.table_take";

  // BINNER AND READOUT
  assign core_enable[42] = pct_evr.u_binner.u_wepl_fifo.write;
  assign core_enable[43] = pct_evr.u_binner.u_score_fifo.write;
  assign core_enable[44] = pct_evr.u_binner.pop_accept;
  assign core_enable[45] = pct_evr.u_binner.clearing;
  assign core_enable[46] = pct_evr.u_binner.swap;
  assign core_enable[47] = pct_evr.u_binner.u_readout.port_load;
  assign core_enable[48] = pct_evr.u_binner.u_readout.fetch_valid[2];
  assign core_enable[49] = pct_evr.u_binner.u_readout.read_request;
  initial core_label[42] = "u_binner.u_wepl_fifo.write";
  initial core_label[43] = "u_binner.u_score_fifo.write";
  initial core_label[44] = "u_binner.pop_accept";
  initial core_label[45] = "u_binner.clearing";
  initial core_label[46] = "u_binner.swap";
  initial core_label[47] = "u_binner.u_readout.port_load";
  initial core_label[48] = "u_binner.u_readout.fetch_valid";
  initial core_label[49] = "u_binner.u_readout.read_request";

  // CSR
  assign core_enable[50] = pct_evr.u_csr.idle;
  assign core_enable[51] = pct_evr.u_csr.config_write;
  initial core_label[50] = "u_csr.idle";
  initial core_label[51] = "u_csr.config_write";

  // APB BRIDGE
  assign apb_enable[0] = pct_evr.u_apb_bridge.launch;
  assign apb_enable[1] = pct_evr.u_apb_bridge.access_phase;
  initial apb_label[0] = "u_apb_bridge.launch";
  initial apb_label[1] = "u_apb_bridge.access_phase";

  // COUNTING
  initial begin
    core_cycles = 0;
    apb_cycles = 0;
    for (int group = 0; group < CORE_GROUPS; group++) core_on[group] = 0;
    for (int group = 0; group < APB_GROUPS; group++) apb_on[group] = 0;
  end

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      core_cycles++;
      for (int group = 0; group < CORE_GROUPS; group++) begin
        if (core_enable[group] === 1'b1) core_on[group]++;
      end
    end
  end

  always @(posedge pclk) begin
    if (apb_rst_n) begin
      apb_cycles++;
      for (int group = 0; group < APB_GROUPS; group++) begin
        if (apb_enable[group] === 1'b1) apb_on[group]++;
      end
    end
  end

  final begin
    $display("DUTY_CYCLES core %0d", core_cycles);
    $display("DUTY_CYCLES pclk %0d", apb_cycles);
    for (int group = 0; group < CORE_GROUPS; group++) begin
      $display("DUTY core %s %0d", core_label[group], core_on[group]);
    end
    for (int group = 0; group < APB_GROUPS; group++) begin
      $display("DUTY pclk %s %0d", apb_label[group], apb_on[group]);
    end
  end

endmodule

bind pct_evr power_duty_monitor power_duty_monitor (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .pclk       (pclk_root),
  .apb_rst_n  (apb_rst_n)
);
