// Coincidence builder: one event per range word, plane hits gathered in the timestamp window.
module coincidence
  import pct_evr_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          enable,
  input  logic          timer_hold,       // the neighbours may still be holding this event's hits back
  input  logic [9:0]    window,
  input  logic [7:0]    timeout,
  input  logic [3:0]    hit_head_valid,
  input  logic [127:0]  hit_head_data,
  output logic [3:0]    hit_pop,
  input  logic          range_head_valid,
  input  logic          range_head_aged,
  input  logic [24:0]   range_head_data,
  input  logic          range_next_valid,
  input  logic [24:0]   range_next_data,
  output logic          range_pop,
  output logic          range_held,       // the range head is the open event's word
  output logic          event_valid,
  input  logic          event_ready,
  output logic [7:0]    event_count,
  output logic [263:0]  event_hits,
  output logic          lookup_valid,
  output logic [2:0]    lookup_stage,
  output logic [11:0]   lookup_energy,
  input  logic          credit_return,
  output logic          idle,
  input  logic [3:0]    counter_clear,    // stray, extra, incomplete, total
  output logic [15:0]   stray_count,
  output logic [15:0]   extra_count,
  output logic [15:0]   incomplete_count,
  output logic [15:0]   event_total
);

  localparam int EVENT_BITS = EVENT_SLOTS * HIT_BITS;

  function automatic logic [2:0] count_ones(input logic [3:0] value);
    return {2'd0, value[0]} + {2'd0, value[1]} + {2'd0, value[2]} + {2'd0, value[3]};
  endfunction

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [2:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + {14'd0, step};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // WINDOW LIMITS
  // Offsets are d + 512, so the signed window test becomes two unsigned compares.
  // A window of 512 or more can never see a stray hit, and one of 511 or more never a later one.
  logic [9:0] stray_below;
  logic [9:0] later_above;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stray_below <= 10'd512;
      later_above <= 10'd512;
    end else begin
      stray_below <= window[9] ? 10'd0 : 10'd512 - window;
      later_above <= (window >= 10'd511) ? 10'd1023 : 10'd512 + window;
    end
  end

  // EVENT STATE
  logic                  event_open;
  logic [9:0]            event_time;
  logic [2:0]            event_stage;
  logic [11:0]           event_energy;
  logic [7:0]            timer;
  logic                  timer_expired;
  logic [3:0][1:0]       hit_count;
  logic [EVENT_BITS-1:0] slot_hit;       // slot p*3+j, as in event_hits

  // RANGE CANDIDATE
  // The event's own word stays the range head until the event closes, so the next event opens on the
  // word behind it.
  logic        candidate_valid;
  logic [24:0] candidate_word;

  assign range_held = event_open;

  assign candidate_valid = range_held ? range_next_valid : range_head_valid;
  assign candidate_word  = range_held ? range_next_data : range_head_data;

  // HEAD CLASSIFICATION
  logic [3:0][9:0] offset_current;
  logic [3:0][9:0] offset_candidate;
  logic [3:0]      later_current;
  logic [3:0]      stray_current;
  logic [3:0]      later_candidate;
  logic [3:0]      stray_candidate;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      offset_current[p]   = (hit_head_data[32*p+22 +: 10] - event_time) ^ 10'h200;
      offset_candidate[p] = (hit_head_data[32*p+22 +: 10] - candidate_word[24:15]) ^ 10'h200;
      later_current[p]    = offset_current[p] > later_above;
      stray_current[p]    = offset_current[p] < stray_below;
      later_candidate[p]  = offset_candidate[p] > later_above;
      stray_candidate[p]  = offset_candidate[p] < stray_below;
    end
  end

  // CLOSE AND OPEN
  logic       all_later;
  logic       complete;
  logic       buffer_space;
  logic       credit_available;
  logic       close_ready;
  logic       closing;
  logic       opening;
  logic       collecting;
  logic       push;
  logic [3:0] take_candidate;
  logic [3:0] take_current;
  logic [3:0] window_candidate;
  logic [3:0] window_current;
  logic [3:0] store_current;
  logic [3:0] stray_hits;
  logic [3:0] extra_hits;
  logic [1:0] buffer_valid;
  logic [3:0] credits;

  // An empty or aged plane is not later than the window, so it holds the event open.
  // An event whose range word has reached the age bound takes no more hits and closes as on its
  // timeout, because later hits would be compared with an event time that the bound no longer covers.
  assign all_later        = &(hit_head_valid & later_current);
  assign complete         = (hit_count[0] != 2'd0) && (hit_count[1] != 2'd0) && (hit_count[2] != 2'd0) && (hit_count[3] != 2'd0);
  assign buffer_space     = !buffer_valid[1];
  assign credit_available = credits != 4'd0;
  assign close_ready      = event_open && (all_later || timer_expired || range_head_aged) && (!complete || (buffer_space && credit_available));
  assign closing          = enable && close_ready;
  assign opening          = enable && candidate_valid && (!event_open || close_ready);
  assign collecting       = enable && event_open && !close_ready && !range_head_aged;
  assign push             = closing && complete;

  assign take_candidate   = hit_head_valid & ~later_candidate & {4{opening}};
  assign take_current     = hit_head_valid & ~later_current & {4{collecting}};
  assign window_candidate = take_candidate & ~stray_candidate;
  assign window_current   = take_current & ~stray_current;
  assign stray_hits       = (take_candidate & stray_candidate) | (take_current & stray_current);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      store_current[p] = window_current[p] && (hit_count[p] != 2'd3);
      extra_hits[p]    = window_current[p] && (hit_count[p] == 2'd3);
    end
  end

  // Pops are formed apart from the wide opening and collecting nets, which carry heavy fanout.
  assign hit_pop   = {4{enable}} & hit_head_valid & ((close_ready || !event_open) ? (~later_candidate & {4{candidate_valid}}) : (~later_current & {4{!range_head_aged}}));
  assign range_pop = closing;

  // The range word of an event opens only on a valid candidate, so its gate takes that register term
  // and the late open still selects inside the group.
  logic word_clock;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (enable && candidate_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      event_time   <= '0;
      event_stage  <= '0;
      event_energy <= '0;
    end else if (opening) begin
      event_time   <= candidate_word[24:15];
      event_stage  <= candidate_word[14:12];
      event_energy <= candidate_word[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_open    <= 1'b0;
      timer         <= '0;
      timer_expired <= 1'b0;
    end else begin
      if (opening) begin
        event_open    <= 1'b1;
        timer         <= (timeout == 8'd0) ? 8'd0 : timeout - 8'd1;
        timer_expired <= timeout <= 8'd1;
      end else if (closing) begin
        event_open    <= 1'b0;
      end else if (collecting && !timer_hold) begin
        timer         <= (timer == 8'd0) ? 8'd0 : timer - 8'd1;
        timer_expired <= timer <= 8'd1;
      end
    end
  end

  // HIT COUNTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_count <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (opening) begin
          hit_count[p] <= {1'b0, window_candidate[p]};
        end else if (store_current[p]) begin
          hit_count[p] <= hit_count[p] + 2'd1;
        end
      end
    end
  end

  // HIT SLOTS
  // One gated group per slot. A new event writes slot 0, later hits fill the slot after the last one.
  for (genvar p = 0; p < 4; p++) begin : g_plane
    for (genvar j = 0; j < 3; j++) begin : g_slot
      logic                slot_load;
      logic                slot_clock;
      logic [HIT_BITS-1:0] slot_value;

      if (j == 0) begin : g_first
        assign slot_load = window_candidate[p] || (store_current[p] && hit_count[p] == 2'd0);
      end else begin : g_later
        assign slot_load = store_current[p] && hit_count[p] == 2'(j);
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_load),
        .test_enable (scan_en),
        .gated_clk   (slot_clock)
      );

      always_ff @(posedge slot_clock or negedge rst_n) begin
        if (!rst_n) begin
          slot_value <= '0;
        end else begin
          slot_value <= hit_head_data[32*p +: HIT_BITS];
        end
      end

      assign slot_hit[HIT_BITS*(3*p+j) +: HIT_BITS] = slot_value;
    end
  end

  // EVENT BUFFER
  // Entry 0 is the head shown to the scorer. Each entry is a gated register group.
  logic [7:0]            new_count;
  logic [EVENT_BITS-1:0] new_hits;
  logic                  buffer_pop;
  logic                  load_first;
  logic                  load_second;
  logic                  first_clock;
  logic                  second_clock;
  logic [7:0]            second_count;
  logic [EVENT_BITS-1:0] second_hits;

  // Unused slots go out as zero.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      new_count[2*p +: 2] = hit_count[p];
      for (int j = 0; j < 3; j++) begin
        new_hits[HIT_BITS*(3*p+j) +: HIT_BITS] = (2'(j) < hit_count[p]) ? slot_hit[HIT_BITS*(3*p+j) +: HIT_BITS] : '0;
      end
    end
  end

  assign buffer_pop  = buffer_valid[0] && event_ready;
  assign load_first  = (push && (!buffer_valid[0] || buffer_pop)) || (buffer_pop && buffer_valid[1]);
  assign load_second = push && buffer_valid[0] && !buffer_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid[0] <= buffer_valid[1] || push || (buffer_valid[0] && !buffer_pop);
      buffer_valid[1] <= (buffer_valid[1] && !buffer_pop) || load_second;
    end
  end

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (load_first),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load_second),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge first_clock or negedge rst_n) begin
    if (!rst_n) begin
      event_count <= '0;
      event_hits  <= '0;
    end else begin
      event_count <= buffer_valid[1] ? second_count : new_count;
      event_hits  <= buffer_valid[1] ? second_hits : new_hits;
    end
  end

  always_ff @(posedge second_clock or negedge rst_n) begin
    if (!rst_n) begin
      second_count <= '0;
      second_hits  <= '0;
    end else begin
      second_count <= new_count;
      second_hits  <= new_hits;
    end
  end

  assign event_valid = buffer_valid[0];

  // LOOKUP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid  <= 1'b0;
      lookup_stage  <= '0;
      lookup_energy <= '0;
    end else begin
      lookup_valid <= push;
      if (push) begin
        lookup_stage  <= event_stage;
        lookup_energy <= event_energy;
      end
    end
  end

  // CREDITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 4'(CREDITS);
    end else if (push && !credit_return) begin
      credits <= credits - 4'd1;
    end else if (!push && credit_return) begin
      credits <= credits + 4'd1;
    end
  end

  assign idle = !event_open && !buffer_valid[0] && (credits == 4'(CREDITS));

  // COUNTERS
  // Increments are registered first, so the counter adders stay off the pop path.
  logic [2:0] stray_step;
  logic [2:0] extra_step;
  logic       incomplete_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stray_step      <= '0;
      extra_step      <= '0;
      incomplete_step <= 1'b0;
    end else begin
      stray_step      <= count_ones(stray_hits);
      extra_step      <= count_ones(extra_hits);
      incomplete_step <= closing && !complete;
    end
  end

  // A zero step leaves a count as it is, so each count is clocked only with a step or a clear.
  logic [3:0] count_load;
  logic [3:0] count_clock;

  assign count_load = counter_clear | {lookup_valid, incomplete_step, extra_step != 3'd0, stray_step != 3'd0};

  for (genvar c = 0; c < 4; c++) begin : g_count
    clock_gate u_gate (
      .clk         (clk),
      .enable      (count_load[c]),
      .test_enable (scan_en),
      .gated_clk   (count_clock[c])
    );
  end

  always_ff @(posedge count_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      stray_count <= '0;
    end else begin
      stray_count <= counter_clear[0] ? '0 : saturating_add(stray_count, stray_step);
    end
  end

  always_ff @(posedge count_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      extra_count <= '0;
    end else begin
      extra_count <= counter_clear[1] ? '0 : saturating_add(extra_count, extra_step);
    end
  end

  always_ff @(posedge count_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      incomplete_count <= '0;
    end else begin
      incomplete_count <= counter_clear[2] ? '0 : saturating_add(incomplete_count, {2'd0, incomplete_step});
    end
  end

  always_ff @(posedge count_clock[3] or negedge rst_n) begin
    if (!rst_n) begin
      event_total <= '0;
    end else begin
      event_total <= counter_clear[3] ? '0 : saturating_add(event_total, {2'd0, lookup_valid});
    end
  end

endmodule
