// Forms the front and rear track pairs of each event and offers their pairings to the score lanes.
module pair_former #(
  parameter int LANES = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [11:0]     lever_front,     // unsigned 4.8
  input  logic [11:0]     lever_rear,
  input  logic            event_valid,
  output logic            event_ready,
  input  logic [7:0]      event_count,
  input  logic [263:0]    event_hits,
  output logic            offer_active,    // the lanes load their operands in this cycle
  output logic [2:0]      rear_group,      // lane l takes rear pair rear_group * LANES + l
  output logic [3:0]      rear_count,
  output logic            rear_load,
  output logic [9*52-1:0] rear_pairs,
  output logic [LANES-1:0][51:0] front_operand,   // one copy per lane
  output logic            operand_valid,   // the operand registers hold a pairing
  output logic            operand_first,
  output logic            operand_last,
  output logic            idle
);

  // A pair is {position_x[13:0], position_y[13:0], slope_x[11:0], slope_y[11:0]}. Rear pairs keep the
  // slope negated (x2 - x3), which lets the rear position use the same multiply-add as the front one.

  localparam int WRITE_LATENCY = 2;   // cycles from reading an event's hits to writing the pair store

  // EVENT SIZE
  logic [1:0] count_plane0;
  logic [1:0] count_plane1;
  logic [1:0] count_plane2;
  logic [1:0] count_plane3;
  logic       single_hits;     // one hit on every plane
  logic [3:0] front_total;
  logic [3:0] rear_total;
  logic [3:0] form_cycles;
  logic [3:0] rear_groups;
  logic [7:0] offer_cycles;

  assign count_plane0 = event_count[1:0];
  assign count_plane1 = event_count[3:2];
  assign count_plane2 = event_count[5:4];
  assign count_plane3 = event_count[7:6];
  assign single_hits  = event_count == 8'b01_01_01_01;
  assign front_total  = count_plane0 * count_plane1;
  assign rear_total   = count_plane2 * count_plane3;
  assign form_cycles  = (front_total > rear_total) ? front_total : rear_total;
  assign offer_cycles = front_total * rear_groups;

  always_comb begin
    rear_groups = 4'd1;
    for (int n = 1; n < 9; n++) begin
      if (int'(rear_total) > n * LANES) begin
        rear_groups = 4'(n + 1);
      end
    end
  end

  // ISSUE CONTROL
  // The store is overwritten in place, so an event may start only when its first write will land no
  // earlier than the last store read of the event before it. Offering never stalls, so both times are
  // known when an event starts and are kept as countdowns. With one rear group the lanes hold their rear
  // operands for the whole event and the store is free from its first offer cycle, otherwise from its
  // last one.
  logic       form_busy;
  logic [3:0] form_index;
  logic [3:0] form_last;       // index of the last pair of the event being read
  logic [1:0] hit_index0;
  logic [1:0] hit_index1;
  logic [1:0] hit_index2;
  logic [1:0] hit_index3;
  logic       store_ready;
  logic       form_start;
  logic       issue;
  logic       issue_last;

  assign form_start  = !form_busy && event_valid && store_ready;
  assign issue       = form_busy || form_start;
  assign issue_last  = form_busy ? form_index == form_last : single_hits;
  assign event_ready = (form_busy || store_ready) && issue_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      form_busy  <= 1'b0;
      form_index <= '0;
      form_last  <= '0;
      hit_index0 <= '0;
      hit_index1 <= '0;
      hit_index2 <= '0;
      hit_index3 <= '0;
    end else if (issue) begin
      if (issue_last) begin
        form_busy  <= 1'b0;
        form_index <= '0;
        hit_index0 <= '0;
        hit_index1 <= '0;
        hit_index2 <= '0;
        hit_index3 <= '0;
      end else begin
        form_busy  <= 1'b1;
        form_index <= form_index + 4'd1;
        if (form_index < front_total - 4'd1) begin
          if (hit_index1 == count_plane1 - 2'd1) begin
            hit_index1 <= '0;
            hit_index0 <= hit_index0 + 2'd1;
          end else begin
            hit_index1 <= hit_index1 + 2'd1;
          end
        end
        if (form_index < rear_total - 4'd1) begin
          if (hit_index3 == count_plane3 - 2'd1) begin
            hit_index3 <= '0;
            hit_index2 <= hit_index2 + 2'd1;
          end else begin
            hit_index3 <= hit_index3 + 2'd1;
          end
        end
      end
      if (form_start) begin
        form_last <= form_cycles - 4'd1;
      end
    end
  end

  // COUNTDOWNS
  // A single-hit event is booked in its start cycle, because the next one may start in the cycle after.
  // A larger event keeps the former busy for at least one more cycle, so its sizes are registered first
  // and booked then, one cycle late, with the lead shortened by that cycle.
  logic [7:0] offer_free_in;   // cycles until the offer sequencer can start another event
  logic [7:0] store_free_in;   // cycles until the store may take the next event's first write
  logic       plan_valid;
  logic [3:0] plan_lead;       // offer start on an idle sequencer, counted from the cycle after start
  logic [7:0] plan_tail;       // offer cycles less one
  logic       plan_single_group;
  logic [7:0] plan_start_in;

  assign store_ready   = store_free_in <= 8'(WRITE_LATENCY);
  assign plan_start_in = (offer_free_in > 8'(plan_lead)) ? offer_free_in : 8'(plan_lead);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_valid        <= 1'b0;
      plan_lead         <= '0;
      plan_tail         <= '0;
      plan_single_group <= 1'b0;
    end else begin
      plan_valid <= form_start && !single_hits;
      if (form_start) begin
        plan_lead         <= 4'(WRITE_LATENCY) + form_cycles - 4'd1;
        plan_tail         <= offer_cycles - 8'd1;
        plan_single_group <= rear_groups == 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_free_in <= '0;
      store_free_in <= '0;
    end else if (form_start && single_hits) begin
      if (offer_free_in > 8'(WRITE_LATENCY + 1)) begin
        store_free_in <= offer_free_in - 8'd1;
      end else begin
        offer_free_in <= 8'(WRITE_LATENCY + 1);
        store_free_in <= 8'(WRITE_LATENCY);
      end
    end else if (plan_valid) begin
      offer_free_in <= plan_start_in + plan_tail;
      if (plan_single_group) begin
        store_free_in <= plan_start_in - 8'd1;
      end else begin
        store_free_in <= plan_start_in + plan_tail - 8'd1;
      end
    end else begin
      if (offer_free_in != '0) begin
        offer_free_in <= offer_free_in - 8'd1;
      end
      if (store_free_in != '0) begin
        store_free_in <= store_free_in - 8'd1;
      end
    end
  end

  // HIT SELECT
  logic [21:0] hit0;
  logic [21:0] hit1;
  logic [21:0] hit2;
  logic [21:0] hit3;

  always_comb begin
    case (hit_index0)
      2'd1:    hit0 = event_hits[22*1 +: 22];
      2'd2:    hit0 = event_hits[22*2 +: 22];
      default: hit0 = event_hits[22*0 +: 22];
    endcase
    case (hit_index1)
      2'd1:    hit1 = event_hits[22*4 +: 22];
      2'd2:    hit1 = event_hits[22*5 +: 22];
      default: hit1 = event_hits[22*3 +: 22];
    endcase
    case (hit_index2)
      2'd1:    hit2 = event_hits[22*7 +: 22];
      2'd2:    hit2 = event_hits[22*8 +: 22];
      default: hit2 = event_hits[22*6 +: 22];
    endcase
    case (hit_index3)
      2'd1:    hit3 = event_hits[22*10 +: 22];
      2'd2:    hit3 = event_hits[22*11 +: 22];
      default: hit3 = event_hits[22*9 +: 22];
    endcase
  end

  // SLOPE STAGE
  // Four channels: front x, front y, rear x, rear y. A front slope is x1 - x0 on base x1, a rear slope
  // x2 - x3 on base x2.
  logic             slope_valid;
  logic             slope_front_valid;
  logic             slope_rear_valid;
  logic             slope_last;
  logic             slope_clock;
  logic [3:0]       slope_index;
  logic [3:0]       slope_front_total;
  logic [3:0]       slope_rear_total;
  logic [3:0][11:0] slope;
  logic [3:0][10:0] slope_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_valid       <= 1'b0;
      slope_front_valid <= 1'b0;
      slope_rear_valid  <= 1'b0;
      slope_last        <= 1'b0;
    end else begin
      slope_valid       <= issue;
      slope_front_valid <= issue && form_index < front_total;
      slope_rear_valid  <= issue && form_index < rear_total;
      slope_last        <= issue && issue_last;
    end
  end

  clock_gate u_slope_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (slope_clock)
  );

  always_ff @(posedge slope_clock or negedge rst_n) begin
    if (!rst_n) begin
      slope_index       <= '0;
      slope_front_total <= '0;
      slope_rear_total  <= '0;
      slope             <= '0;
      slope_base        <= '0;
    end else begin
      slope_index       <= form_index;
      slope_front_total <= front_total;
      slope_rear_total  <= rear_total;
      slope[0]          <= {1'b0, hit1[21:11]} - {1'b0, hit0[21:11]};
      slope[1]          <= {1'b0, hit1[10:0]} - {1'b0, hit0[10:0]};
      slope[2]          <= {1'b0, hit2[21:11]} - {1'b0, hit3[21:11]};
      slope[3]          <= {1'b0, hit2[10:0]} - {1'b0, hit3[10:0]};
      slope_base[0]     <= hit1[21:11];
      slope_base[1]     <= hit1[10:0];
      slope_base[2]     <= hit2[21:11];
      slope_base[3]     <= hit2[10:0];
    end
  end

  // PRODUCT STAGE
  // Each position is (base * 256 + slope * lever + offset) >> 8 with an arithmetic shift. The rear offset
  // of 255 turns the floor of the negated product into x2 - floor(slope * lever / 256). Only the carry
  // out of the low byte is kept, since the bits below 8 are shifted out.
  logic             product_valid;
  logic             product_front_valid;
  logic             product_rear_valid;
  logic             product_last;
  logic             product_clock;
  logic [3:0]       product_index;
  logic [3:0]       product_front_total;
  logic [3:0]       product_rear_total;
  logic [3:0][11:0] product_slope;
  logic [3:0][16:0] product_sum;
  logic [3:0][16:0] product_carry;
  logic [3:0]       product_low_carry;
  logic [3:0][16:0] tree_sum;        // bits 24 to 8 of the carry-save result
  logic [3:0][16:0] tree_carry;
  logic [3:0]       tree_low_carry;
  logic [3:0][11:0] channel_lever;

  assign channel_lever = {lever_rear, lever_rear, lever_front, lever_front};

  for (genvar k = 0; k < 4; k++) begin : g_channel
    logic [24:0] channel_sum;
    logic [24:0] channel_carry;
    logic [7:0]  low_byte;   // unused, only the carry out counts
    logic        low_carry;

    multiply_add #(
      .MULTIPLICAND_WIDTH (12),
      .MULTIPLIER_WIDTH   (12),
      .ADDEND_WIDTH       (11),
      .ADDEND_SHIFT       (8),
      .OFFSET             ((k < 2) ? 32'd0 : 32'd255),
      .COLUMNS            (25)
    ) u_product (
      .multiplicand (slope[k]),
      .multiplier   (channel_lever[k]),
      .addend       (slope_base[k]),
      .sum          (channel_sum),
      .carry        (channel_carry)
    );

    brent_kung_adder #(
      .WIDTH (8)
    ) u_low_byte (
      .a         (channel_sum[7:0]),
      .b         (channel_carry[7:0]),
      .carry_in  (1'b0),
      .sum       (low_byte),
      .carry_out (low_carry)
    );

    assign tree_sum[k]       = channel_sum[24:8];
    assign tree_carry[k]     = channel_carry[24:8];
    assign tree_low_carry[k] = low_carry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid       <= 1'b0;
      product_front_valid <= 1'b0;
      product_rear_valid  <= 1'b0;
      product_last        <= 1'b0;
    end else begin
      product_valid       <= slope_valid;
      product_front_valid <= slope_front_valid;
      product_rear_valid  <= slope_rear_valid;
      product_last        <= slope_last;
    end
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (slope_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock or negedge rst_n) begin
    if (!rst_n) begin
      product_index       <= '0;
      product_front_total <= '0;
      product_rear_total  <= '0;
      product_slope       <= '0;
      product_sum         <= '0;
      product_carry       <= '0;
      product_low_carry   <= '0;
    end else begin
      product_index       <= slope_index;
      product_front_total <= slope_front_total;
      product_rear_total  <= slope_rear_total;
      product_slope       <= slope;
      product_sum         <= tree_sum;
      product_carry       <= tree_carry;
      product_low_carry   <= tree_low_carry;
    end
  end

  // POSITION STAGE
  logic [3:0][13:0] position;
  logic [51:0]      front_pair;
  logic [51:0]      rear_pair;

  for (genvar k = 0; k < 4; k++) begin : g_position
    logic [16:0] total;
    logic [13:0] saturated;

    carry_select_adder #(
      .WIDTH     (17),
      .LOW_WIDTH (8)
    ) u_adder (
      .a        (product_sum[k]),
      .b        (product_carry[k]),
      .carry_in (product_low_carry[k]),
      .sum      (total)
    );

    always_comb begin
      if (total[16:13] == 4'b0000 || total[16:13] == 4'b1111) begin
        saturated = total[13:0];
      end else if (total[16]) begin
        saturated = 14'h2000;
      end else begin
        saturated = 14'h1FFF;
      end
    end

    assign position[k] = saturated;
  end

  assign front_pair = {position[0], position[1], product_slope[0], product_slope[1]};
  assign rear_pair  = {position[2], position[3], product_slope[2], product_slope[3]};

  // PAIR STORE
  logic [9*52-1:0] front_pairs;

  for (genvar e = 0; e < 9; e++) begin : g_entry
    logic        front_write;
    logic        rear_write;
    logic        front_clock;
    logic        rear_clock;
    logic [51:0] front_entry;
    logic [51:0] rear_entry;

    assign front_write = product_front_valid && product_index == 4'(e);
    assign rear_write  = product_rear_valid && product_index == 4'(e);

    clock_gate u_front_gate (
      .clk         (clk),
      .enable      (front_write),
      .test_enable (scan_en),
      .gated_clk   (front_clock)
    );

    clock_gate u_rear_gate (
      .clk         (clk),
      .enable      (rear_write),
      .test_enable (scan_en),
      .gated_clk   (rear_clock)
    );

    always_ff @(posedge front_clock or negedge rst_n) begin
      if (!rst_n) begin
        front_entry <= '0;
      end else begin
        front_entry <= front_pair;
      end
    end

    always_ff @(posedge rear_clock or negedge rst_n) begin
      if (!rst_n) begin
        rear_entry <= '0;
      end else begin
        rear_entry <= rear_pair;
      end
    end

    assign front_pairs[52*e +: 52] = front_entry;
    assign rear_pairs[52*e +: 52]  = rear_entry;
  end

  // OFFER SEQUENCER
  // An event whose last pair is written while the previous one is still offered waits in the pending
  // register. The issue control never lets a second one arrive before the first has started.
  logic       formed;
  logic       pending_valid;
  logic [3:0] pending_front_total;
  logic [3:0] pending_rear_total;
  logic [3:0] offer_front;
  logic [3:0] offer_front_total;
  logic       offer_first;
  logic       offer_group_last;
  logic       offer_final;
  logic       offer_free;
  logic       offer_start;
  logic       front_load;

  assign formed           = product_valid && product_last;
  assign offer_first      = offer_front == '0 && rear_group == '0;
  assign offer_group_last = (int'(rear_group) + 1) * LANES >= int'(rear_count);
  assign offer_final      = offer_active && offer_group_last && offer_front == offer_front_total - 4'd1;
  assign offer_free       = !offer_active || offer_final;
  assign offer_start      = offer_free && (pending_valid || formed);
  // With a single rear group the lanes load their rear operands in the first offer cycle only, which is
  // what frees the store for the next event from that cycle on.
  assign rear_load        = offer_active && (offer_first || rear_count > 4'(LANES));
  assign front_load       = offer_active && rear_group == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid       <= 1'b0;
      pending_front_total <= '0;
      pending_rear_total  <= '0;
    end else if (formed && !offer_start) begin
      pending_valid       <= 1'b1;
      pending_front_total <= product_front_total;
      pending_rear_total  <= product_rear_total;
    end else if (offer_start) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_active      <= 1'b0;
      offer_front       <= '0;
      offer_front_total <= '0;
      rear_group        <= '0;
      rear_count        <= '0;
    end else if (offer_start) begin
      offer_active      <= 1'b1;
      offer_front       <= '0;
      offer_front_total <= pending_valid ? pending_front_total : product_front_total;
      rear_group        <= '0;
      rear_count        <= pending_valid ? pending_rear_total : product_rear_total;
    end else if (offer_free) begin
      offer_active <= 1'b0;
    end else if (offer_group_last) begin
      offer_front <= offer_front + 4'd1;
      rear_group  <= '0;
    end else begin
      rear_group <= rear_group + 3'd1;
    end
  end

  // FRONT OPERAND
  logic        operand_clock;
  logic [51:0] front_selected;

  always_comb begin
    front_selected = '0;
    for (int e = 0; e < 9; e++) begin
      front_selected = front_selected | (front_pairs[52*e +: 52] & {52{offer_front == 4'(e)}});
    end
  end

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (front_load),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  // Each lane gets its own copy of the register, so that no single flop drives the residual
  // adders of every lane. The keep stops synthesis from merging the copies back into one.
  for (genvar l = 0; l < LANES; l++) begin : g_operand
    logic [51:0] lane_operand;

    (* keep *)
    always_ff @(posedge operand_clock or negedge rst_n) begin
      if (!rst_n) begin
        lane_operand <= '0;
      end else begin
        lane_operand <= front_selected;
      end
    end

    assign front_operand[l] = lane_operand;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last  <= 1'b0;
    end else begin
      operand_valid <= offer_active;
      operand_first <= offer_active && offer_first;
      operand_last  <= offer_final;
    end
  end

  assign idle = !form_busy && !slope_valid && !product_valid && !pending_valid && !offer_active && !operand_valid;

endmodule
