// Sinogram binner: result FIFOs, bank read-modify-write loop, bank clear and half swap.
module binner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        score_valid,
  input  logic        score_accept,
  input  logic [7:0]  score_projection,
  input  logic [2:0]  score_angle,
  input  logic        wepl_valid,
  input  logic [11:0] wepl_value,
  input  logic [7:0]  wepl_square,
  output logic        credit_return,
  input  logic        change_request,
  output logic        change_refused,
  output logic        clear_done,
  output logic        active_half,
  output logic        idle_drained,
  output logic        readout_busy,
  output logic        loop_idle,
  output logic [15:0] history_count,
  output logic [15:0] rejected_count,
  input  logic        clear_history,
  input  logic        clear_rejected,
  input  logic        port_hold,
  output logic        hist_valid,
  input  logic        hist_ready,
  output logic        hist_last,
  output logic [63:0] hist_data
);

  // INPUT FIFOS
  logic        score_head_valid;
  logic        head_accept;
  logic [2:0]  head_angle;
  logic [7:0]  head_projection;
  logic        wepl_head_valid;
  logic [11:0] head_wepl;
  logic [7:0]  head_square;
  logic        pop;
  logic        pop_accept;

  result_fifo #(
    .WIDTH (12),
    .DEPTH (8)
  ) u_score_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (score_valid),
    .push_data  ({score_accept, score_angle, score_projection}),
    .pop        (pop),
    .head_valid (score_head_valid),
    .head_data  ({head_accept, head_angle, head_projection})
  );

  result_fifo #(
    .WIDTH (20),
    .DEPTH (8)
  ) u_wepl_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (wepl_valid),
    .push_data  ({wepl_value, wepl_square}),
    .pop        (pop),
    .head_valid (wepl_head_valid),
    .head_data  ({head_wepl, head_square})
  );

  // CONTROL STATE
  logic        phase;                    // pops in phase 1, loop reads in 0, loop writes in 1
  logic        clearing;
  logic [9:0]  clear_address;
  logic [1:0]  drained;                  // per half: drained and zeroed
  logic        change_pending;
  logic        change_taken;
  logic        swap;
  logic        loop_busy;
  logic        readout_drained;

  // LOOP STAGES
  logic        read_valid;
  logic        read_half;
  logic        read_bank;
  logic [9:0]  read_address;
  logic [11:0] read_wepl;
  logic [7:0]  read_square;

  logic        wait_valid;
  logic        wait_half;
  logic        wait_bank;
  logic [9:0]  wait_address;
  logic [11:0] wait_wepl;
  logic [7:0]  wait_square;
  logic        wait_matches;

  logic        accumulate_valid;
  logic        accumulate_half;
  logic        accumulate_bank;
  logic [9:0]  accumulate_address;
  logic [11:0] accumulate_wepl;
  logic [7:0]  accumulate_square;
  logic        accumulate_bypass;
  logic [3:0]  accumulate_select;        // one-hot bank read register

  logic        write_valid;
  logic        write_half;
  logic        write_bank;
  logic [9:0]  write_address;

  // BANK DATA
  logic [255:0] bank_data;
  logic [63:0]  write_data;
  logic         write_data_clock;

  // READOUT REQUESTS
  logic        readout_request;
  logic        readout_write;
  logic [1:0]  readout_bank;
  logic [9:0]  readout_address;

  // INTAKE
  assign pop = score_head_valid & wepl_head_valid & phase & clear_done & ~change_pending;
  assign pop_accept = pop & head_accept;

  logic history_clock;
  logic rejected_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      phase <= ~phase;
      credit_return <= pop;
    end
  end

  // COUNTS
  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (clear_history | pop_accept),
    .test_enable (scan_en),
    .gated_clk   (history_clock)
  );

  clock_gate u_rejected_gate (
    .clk         (clk),
    .enable      (clear_rejected | (pop & ~head_accept)),
    .test_enable (scan_en),
    .gated_clk   (rejected_clock)
  );

  always_ff @(posedge history_clock or negedge rst_n) begin
    if (!rst_n) begin
      history_count <= '0;
    end else if (clear_history) begin
      history_count <= '0;
    end else if (~&history_count) begin
      history_count <= history_count + 1'b1;
    end
  end

  always_ff @(posedge rejected_clock or negedge rst_n) begin
    if (!rst_n) begin
      rejected_count <= '0;
    end else if (clear_rejected) begin
      rejected_count <= '0;
    end else if (~&rejected_count) begin
      rejected_count <= rejected_count + 1'b1;
    end
  end

  // READ, WAIT AND WRITE STAGES
  assign wait_matches = write_valid & (wait_half == write_half) & (wait_bank == write_bank) & (wait_address == write_address);

  // Each stage's fields are clocked only with the valid that they take. Every reader of them is
  // qualified by that stage's valid: the same-bin compare, the bank writes and the write data.
  logic read_clock;
  logic wait_clock;
  logic accumulate_clock;
  logic write_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      wait_valid <= 1'b0;
      accumulate_valid <= 1'b0;
      accumulate_bypass <= 1'b0;
      accumulate_select <= '0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= pop_accept;
      wait_valid <= read_valid;

      // The previous history is in the write stage now, so the bypass decision is made a cycle
      // early and the accumulate cycle starts from registered selects.
      accumulate_valid <= wait_valid;
      accumulate_bypass <= wait_valid & wait_matches;
      accumulate_select <= (wait_valid & ~wait_matches) ? 4'b0001 << {wait_half, wait_bank} : 4'b0000;

      write_valid <= accumulate_valid;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (pop_accept),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_half <= 1'b0;
      read_bank <= 1'b0;
      read_address <= '0;
      read_wepl <= '0;
      read_square <= '0;
    end else begin
      read_half <= active_half;
      read_bank <= head_projection[0];
      read_address <= {head_angle, head_projection[7:1]};
      read_wepl <= head_wepl;
      read_square <= head_square;
    end
  end

  clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (wait_clock)
  );

  always_ff @(posedge wait_clock or negedge rst_n) begin
    if (!rst_n) begin
      wait_half <= 1'b0;
      wait_bank <= 1'b0;
      wait_address <= '0;
      wait_wepl <= '0;
      wait_square <= '0;
    end else begin
      wait_half <= read_half;
      wait_bank <= read_bank;
      wait_address <= read_address;
      wait_wepl <= read_wepl;
      wait_square <= read_square;
    end
  end

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (wait_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clock)
  );

  always_ff @(posedge accumulate_clock or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_half <= 1'b0;
      accumulate_bank <= 1'b0;
      accumulate_address <= '0;
      accumulate_wepl <= '0;
      accumulate_square <= '0;
    end else begin
      accumulate_half <= wait_half;
      accumulate_bank <= wait_bank;
      accumulate_address <= wait_address;
      accumulate_wepl <= wait_wepl;
      accumulate_square <= wait_square;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (accumulate_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_half <= 1'b0;
      write_bank <= 1'b0;
      write_address <= '0;
    end else begin
      write_half <= accumulate_half;
      write_bank <= accumulate_bank;
      write_address <= accumulate_address;
    end
  end

  // ACCUMULATE
  logic [63:0] old_word;
  logic [15:0] old_count;
  logic [27:0] old_wepl_sum;
  logic [19:0] old_square_sum;
  logic [15:0] count_carry;
  logic        count_running;
  logic [12:0] wepl_low;
  logic [15:0] wepl_high;
  logic [15:0] wepl_high_carry;
  logic        wepl_high_running;
  logic [8:0]  square_low;
  logic [11:0] square_high;
  logic [11:0] square_high_carry;
  logic        square_high_running;
  logic [63:0] new_word;

  always_comb begin
    old_word = {64{accumulate_bypass}} & write_data;
    for (int b = 0; b < 4; b++) begin
      old_word = old_word | ({64{accumulate_select[b]}} & bank_data[64*b +: 64]);
    end
  end

  assign {old_count, old_wepl_sum, old_square_sum} = old_word;
  assign wepl_low = {1'b0, old_wepl_sum[11:0]} + {1'b0, accumulate_wepl};
  assign wepl_high = old_wepl_sum[27:12];
  assign square_low = {1'b0, old_square_sum[7:0]} + {1'b0, accumulate_square};
  assign square_high = old_square_sum[19:8];

  // The high part of each field is incremented by an AND chain beside the low add and selected by
  // the low carry. Written as one add, synthesis turns the select back into a 28-bit ripple chain.
  always_comb begin
    count_running = 1'b1;
    wepl_high_running = 1'b1;
    square_high_running = 1'b1;
    for (int i = 0; i < 16; i++) begin
      count_carry[i] = count_running;
      wepl_high_carry[i] = wepl_high_running;
      count_running = count_running & old_count[i];
      wepl_high_running = wepl_high_running & wepl_high[i];
    end
    for (int i = 0; i < 12; i++) begin
      square_high_carry[i] = square_high_running;
      square_high_running = square_high_running & square_high[i];
    end
  end

  // Saturate each field at all ones
  assign new_word[63:48] = old_count ^ (count_carry & ~{16{count_running}});
  assign new_word[47:32] = wepl_low[12] ? wepl_high ^ (wepl_high_carry & ~{16{wepl_high_running}}) : wepl_high;
  assign new_word[31:20] = wepl_low[11:0] | {12{wepl_low[12] & wepl_high_running}};
  assign new_word[19:8] = square_low[8] ? square_high ^ (square_high_carry & ~{12{square_high_running}}) : square_high;
  assign new_word[7:0] = square_low[7:0] | {8{square_low[8] & square_high_running}};

  // WRITE DATA
  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (accumulate_valid),
    .test_enable (scan_en),
    .gated_clk   (write_data_clock)
  );

  always_ff @(posedge write_data_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= new_word;
    end
  end

  // CLEAR AFTER RESET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
      clear_done <= 1'b0;
    end else begin
      if (clearing) begin
        clear_address <= clear_address + 1'b1;
        if (&clear_address) begin
          clearing <= 1'b0;
        end
      end
      clear_done <= ~clearing;
    end
  end

  // PROJECTION CHANGE
  assign idle_drained = drained[~active_half];
  assign change_taken = change_request & idle_drained & ~change_pending;
  assign loop_busy = read_valid | wait_valid | accumulate_valid | write_valid;
  assign swap = change_pending & ~loop_busy;
  assign loop_idle = ~score_head_valid & ~wepl_head_valid & ~loop_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 2'b00;
      change_pending <= 1'b0;
      change_refused <= 1'b0;
      active_half <= 1'b0;
    end else begin
      change_refused <= change_request & ~change_taken;

      if (swap) begin
        change_pending <= 1'b0;
        active_half <= ~active_half;
        drained[active_half] <= 1'b0;
      end else if (change_taken) begin
        change_pending <= 1'b1;
      end

      if (~clearing & ~clear_done) begin
        drained <= 2'b11;
      end else if (readout_drained) begin
        drained[~active_half] <= 1'b1;
      end
    end
  end

  // READOUT
  readout u_readout (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (swap),
    .start_half      (active_half),
    .drained         (readout_drained),
    .busy            (readout_busy),
    .request         (readout_request),
    .request_write   (readout_write),
    .request_bank    (readout_bank),
    .request_address (readout_address),
    .bank_data       (bank_data),
    .port_hold       (port_hold),
    .hist_valid      (hist_valid),
    .hist_ready      (hist_ready),
    .hist_last       (hist_last),
    .hist_data       (hist_data)
  );

  // BANKS
  // Loop and readout never meet in one bank: the loop works in the active half, the readout in
  // the idle half, and the halves swap only with the loop empty and the readout finished.
  for (genvar b = 0; b < 4; b++) begin : bank
    logic       loop_read;
    logic       loop_write;
    logic       readout_access;
    logic       memory_enable;
    logic       write_enable;
    logic       read_enable;
    logic       write_zero;
    logic [9:0] address;
    logic       access;
    logic       address_clock;

    assign loop_read = pop_accept & ({active_half, head_projection[0]} == b);
    assign loop_write = accumulate_valid & ({accumulate_half, accumulate_bank} == b);
    assign readout_access = readout_request & (readout_bank == b);
    assign access = clearing | loop_read | loop_write | readout_access;

    // Macro inputs come straight from these registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        memory_enable <= 1'b0;
        write_enable <= 1'b0;
        read_enable <= 1'b0;
        write_zero <= 1'b1;
      end else begin
        memory_enable <= access;
        write_enable <= clearing | loop_write | (readout_access & readout_write);
        read_enable <= loop_read | (readout_access & ~readout_write);
        write_zero <= ~loop_write;
      end
    end

    // The address is held between accesses, so its register is clocked only with one.
    clock_gate u_address_gate (
      .clk         (clk),
      .enable      (access),
      .test_enable (scan_en),
      .gated_clk   (address_clock)
    );

    always_ff @(posedge address_clock or negedge rst_n) begin
      if (!rst_n) begin
        address <= '0;
      end else if (clearing) begin
        address <= clear_address;
      end else if (loop_write) begin
        address <= accumulate_address;
      end else if (loop_read) begin
        address <= {head_angle, head_projection[7:1]};
      end else begin
        address <= readout_address;
      end
    end

    sram_bank u_sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .memory_enable (memory_enable),
      .write_enable  (write_enable),
      .read_enable   (read_enable),
      .address       (address),
      .write_data    (write_data & {64{~write_zero}}),
      .read_data     (bank_data[64*b +: 64])
    );
  end

endmodule
