// Hit FIFO of one tracker plane with a show-ahead head and the age bound.
module hit_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mark_tick,
  input  logic        half_tick,
  input  logic        intake_hold,
  input  logic        arrival_hold,
  input  logic        hit_valid,
  input  logic [31:0] hit_data,
  output logic        head_valid,
  output logic [31:0] head_data,
  input  logic        head_pop,
  input  logic        clear_overflow,
  input  logic        clear_aged,
  output logic [15:0] overflow_count,
  output logic [15:0] aged_count
);

  import pct_evr_pkg::written_before;

  // PIN REGISTER
  // The data is taken only with a valid hit, since the SRAM write is its only reader.
  logic        pin_valid;
  logic        pin_load;
  logic        pin_clock;
  logic [31:0] pin_data;

  assign pin_load = hit_valid && !intake_hold;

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
      pin_data <= hit_data;
    end
  end

  // WRITE SIDE
  logic [9:0] write_count;    // index of the next word written
  logic [8:0] occupancy;      // words held, in the SRAM and the prefetch stages
  logic       full;
  logic       full_next;
  logic       write_word;
  logic       head_leave;

  logic       write_clock;

  assign write_word = pin_valid && !full;
  assign full_next  = !head_leave && (full || (write_word && occupancy == 9'd255));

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy   <= '0;
      full        <= 1'b0;
    end else begin
      if (write_word && !head_leave) begin
        occupancy <= occupancy + 9'd1;
      end else if (!write_word && head_leave) begin
        occupancy <= occupancy - 9'd1;
      end

      full <= full_next;
    end
  end

  // SRAM
  logic [9:0]  read_count;       // index of the next word read from the SRAM
  logic [2:0]  prefetch_count;   // words read and not yet left the head, at most 4
  logic        read_issue;
  logic        read_pending;
  logic        read_arrived;
  logic [31:0] sram_data;

  // The limit of four covers the three-cycle read loop without waiting for this cycle's pop.
  assign read_issue = (read_count != write_count) && (prefetch_count != 3'd4);

  sram_fifo u_sram (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (write_word),
    .write_address (write_count[7:0]),
    .write_data    (pin_data),
    .read_enable   (read_issue),
    .read_address  (read_count[7:0]),
    .read_data     (sram_data)
  );

  logic        read_clock;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issue),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
    end else begin
      read_count <= read_count + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_count <= '0;
      read_pending   <= 1'b0;
      read_arrived   <= 1'b0;
    end else begin
      if (read_issue && !head_leave) begin
        prefetch_count <= prefetch_count + 3'd1;
      end else if (!read_issue && head_leave) begin
        prefetch_count <= prefetch_count - 3'd1;
      end

      read_pending <= read_issue;
      read_arrived <= read_pending;
    end
  end

  // PREFETCH QUEUE
  // Read data lands here only while the head is occupied and not leaving.
  logic [31:0] queue_data [3];
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [1:0]  queue_count;
  logic        head_present;
  logic        head_aged;
  logic        head_free;
  logic        head_from_queue;
  logic        head_from_sram;
  logic        queue_push;

  assign head_present    = head_valid || head_aged;
  assign head_leave      = head_aged || (head_valid && head_pop);
  assign head_free       = !head_present || head_leave;
  assign head_from_queue = head_free && (queue_count != 2'd0);
  assign head_from_sram  = head_free && (queue_count == 2'd0) && read_arrived;
  assign queue_push      = read_arrived && !head_from_sram;

  // Each entry is loaded whenever read data arrives at its write position, also when the word goes
  // straight to the head. The entry is free then and is written again before it is read.
  for (genvar k = 0; k < 3; k++) begin : g_queue
    logic queue_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (read_arrived && queue_write == 2'(k)),
      .test_enable (scan_en),
      .gated_clk   (queue_clock)
    );

    always_ff @(posedge queue_clock or negedge rst_n) begin
      if (!rst_n) begin
        queue_data[k] <= '0;
      end else begin
        queue_data[k] <= sram_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read    <= '0;
      queue_write   <= '0;
      queue_count   <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      end

      if (head_from_queue) begin
        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
      end

      if (queue_push && !head_from_queue) begin
        queue_count <= queue_count + 2'd1;
      end else if (!queue_push && head_from_queue) begin
        queue_count <= queue_count - 2'd1;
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

  // HEAD REGISTER
  // Both age results are formed from registers, so the late pop only selects between them.
  logic [9:0] head_index;     // index of the word in the head, or of the next one to arrive
  logic       aged_if_stay;
  logic       aged_if_advance;
  logic       present_next;
  logic       aged_next;

  assign aged_if_stay    = written_before(oldest_mark, head_index);
  assign aged_if_advance = written_before(oldest_mark, head_index + 10'd1);
  assign present_next    = !head_free || (queue_count != 2'd0) || read_arrived;
  assign aged_next       = head_leave ? aged_if_advance : aged_if_stay;

  // The head gates open only on register terms: a word is waiting for the head data, and the head is
  // occupied for its index. The late pop still selects inside each group, as before.
  logic head_data_clock;
  logic head_index_clock;

  clock_gate u_head_data_gate (
    .clk         (clk),
    .enable      ((queue_count != 2'd0) || read_arrived),
    .test_enable (scan_en),
    .gated_clk   (head_data_clock)
  );

  always_ff @(posedge head_data_clock or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= '0;
    end else begin
      if (head_from_queue) begin
        head_data <= queue_data[queue_read];
      end else if (head_from_sram) begin
        head_data <= sram_data;
      end
    end
  end

  clock_gate u_head_index_gate (
    .clk         (clk),
    .enable      (head_present),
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
    end else begin
      head_valid <= present_next && !aged_next;
      head_aged  <= present_next && aged_next;
    end
  end

  // COUNTS
  logic overflow_clock;
  logic aged_clock;

  clock_gate u_overflow_gate (
    .clk         (clk),
    .enable      (clear_overflow || (pin_valid && full)),
    .test_enable (scan_en),
    .gated_clk   (overflow_clock)
  );

  clock_gate u_aged_gate (
    .clk         (clk),
    .enable      (clear_aged || head_aged),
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
