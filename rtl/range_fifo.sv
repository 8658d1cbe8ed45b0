// Range-word FIFO of 48 entries showing its two oldest words from registers.
module range_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mark_tick,
  input  logic        half_tick,
  input  logic        intake_hold,
  input  logic        arrival_hold,
  input  logic        range_valid,
  input  logic [24:0] range_data,
  output logic        head_valid,
  output logic        head_aged,
  output logic [24:0] head_data,
  output logic        next_valid,
  output logic [24:0] next_data,
  input  logic        head_pop,
  input  logic        head_held,      // the head is the open event's word
  input  logic        clear_overflow,
  input  logic        clear_aged,
  output logic [15:0] overflow_count,
  output logic [15:0] aged_count
);

  import pct_evr_pkg::written_before;

  localparam int DEPTH = 48;           // head, next and the ring
  localparam int RING_DEPTH = DEPTH - 2;

  // PIN REGISTER
  // The data is taken only with a valid word, since every store from it is qualified by the valid.
  logic        pin_valid;
  logic        pin_load;
  logic        pin_clock;
  logic [24:0] pin_data;

  assign pin_load = range_valid && !intake_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= pin_load;
    end
  end

  clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (pin_load),
    .test_enable (scan_en),
    .gated_clk   (pin_clock)
  );

  always_ff @(posedge pin_clock or negedge rst_n) begin
    if (!rst_n) begin
      pin_data <= '0;
    end else begin
      pin_data <= range_data;
    end
  end

  // OCCUPANCY
  // Position 0 is the head register, 1 the next register, 2 to 47 the ring.
  logic [5:0] word_count;
  logic [9:0] write_count;    // index of the next word written
  logic       write_word;
  logic       head_drop;
  logic       head_leave;
  logic [5:0] count_next;

  assign write_word   = pin_valid && (word_count != 6'(DEPTH));
  assign head_drop    = head_aged && !head_held;
  assign head_leave   = head_drop || head_pop;
  assign count_next   = word_count + {5'd0, write_word} - {5'd0, head_leave};

  logic       write_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else begin
      word_count <= count_next;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_word),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
    end else begin
      write_count <= write_count + 10'd1;
    end
  end

  // STORAGE
  logic [24:0] ring_data [RING_DEPTH];
  logic [5:0]  ring_read;
  logic [5:0]  ring_write;
  logic        head_from_next;
  logic        head_from_pin;
  logic        next_from_ring;
  logic        next_from_pin;
  logic        ring_push;

  // The incoming word takes the first free position after this cycle's leave.
  assign head_from_next = head_leave && (word_count >= 6'd2);
  assign head_from_pin  = write_word && ((word_count == 6'd0) || (word_count == 6'd1 && head_leave));
  assign next_from_ring = head_leave && (word_count >= 6'd3);
  assign next_from_pin  = write_word && ((word_count == 6'd1 && !head_leave) || (word_count == 6'd2 && head_leave));
  assign ring_push      = write_word && ((word_count >= 6'd3) || (word_count == 6'd2 && !head_leave));

  // Each ring entry is loaded by any written word while it is the write position, also when the word
  // goes to the head or next register. The ring is empty then, so the entry is free and is written
  // again before it is read.
  for (genvar k = 0; k < RING_DEPTH; k++) begin : g_ring
    logic ring_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_word && ring_write == 6'(k)),
      .test_enable (scan_en),
      .gated_clk   (ring_clock)
    );

    always_ff @(posedge ring_clock or negedge rst_n) begin
      if (!rst_n) begin
        ring_data[k] <= '0;
      end else begin
        ring_data[k] <= pin_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_read  <= '0;
      ring_write <= '0;
    end else begin
      if (ring_push) begin
        ring_write <= (ring_write == 6'(RING_DEPTH - 1)) ? 6'd0 : ring_write + 6'd1;
      end

      if (next_from_ring) begin
        ring_read <= (ring_read == 6'(RING_DEPTH - 1)) ? 6'd0 : ring_read + 6'd1;
      end
    end
  end

  // The output gate opens only on register terms, a word written or two held. The late pop still
  // selects inside the group, as before.
  logic output_clock;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (write_word || word_count >= 6'd2),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= '0;
      next_data <= '0;
    end else begin
      if (head_from_next) begin
        head_data <= next_data;
      end else if (head_from_pin) begin
        head_data <= pin_data;
      end

      if (next_from_ring) begin
        next_data <= ring_data[ring_read];
      end else if (next_from_pin) begin
        next_data <= pin_data;
      end
    end
  end

  // AGE MARKS
  logic [9:0] oldest_mark;

  age_marks u_age_marks (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .mark_tick    (mark_tick),
    .half_tick    (half_tick),
    .arrival_hold (arrival_hold),
    .write_count  (write_count),
    .write_word   (write_word),
    .oldest_mark  (oldest_mark)
  );

  // HEAD AND NEXT FLAGS
  // Only the head is dropped when aged. An aged next word is shown as not valid, so the builder never opens on it.
  // The open event's word is never dropped here. It is shown as aged instead, and the builder closes the
  // event and pops it.
  logic [9:0] head_index;     // index of the head word, or of the next one to arrive
  logic       aged_zero;
  logic       aged_one;
  logic       aged_two;
  logic       head_aged_next;
  logic       next_aged_next;

  assign aged_zero      = written_before(oldest_mark, head_index);
  assign aged_one       = written_before(oldest_mark, head_index + 10'd1);
  assign aged_two       = written_before(oldest_mark, head_index + 10'd2);
  assign head_aged_next = head_leave ? aged_one : aged_zero;
  assign next_aged_next = head_leave ? aged_two : aged_one;

  logic head_index_clock;

  clock_gate u_head_index_gate (
    .clk         (clk),
    .enable      (head_valid || head_aged),
    .test_enable (scan_en),
    .gated_clk   (head_index_clock)
  );

  always_ff @(posedge head_index_clock or negedge rst_n) begin
    if (!rst_n) begin
      head_index <= '0;
    end else if (head_leave) begin
      head_index <= head_index + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_aged  <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= (count_next != 6'd0) && !head_aged_next;
      head_aged  <= (count_next != 6'd0) && head_aged_next;
      next_valid <= (count_next >= 6'd2) && !next_aged_next;
    end
  end

  // COUNTS
  logic overflow_clock;
  logic aged_clock;

  clock_gate u_overflow_gate (
    .clk         (clk),
    .enable      (clear_overflow || (pin_valid && word_count == 6'(DEPTH))),
    .test_enable (scan_en),
    .gated_clk   (overflow_clock)
  );

  clock_gate u_aged_gate (
    .clk         (clk),
    .enable      (clear_aged || head_drop),
    .test_enable (scan_en),
    .gated_clk   (aged_clock)
  );

  always_ff @(posedge overflow_clock or negedge rst_n) begin
    if (!rst_n) begin
      overflow_count <= '0;
    end else if (clear_overflow) begin
      overflow_count <= '0;
    end else if (overflow_count != 16'hFFFF) begin
      overflow_count <= overflow_count + 16'd1;
    end
  end

  always_ff @(posedge aged_clock or negedge rst_n) begin
    if (!rst_n) begin
      aged_count <= '0;
    end else if (clear_aged) begin
      aged_count <= '0;
    end else if (aged_count != 16'hFFFF) begin
      aged_count <= aged_count + 16'd1;
    end
  end

endmodule
