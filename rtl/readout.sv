// Histogram readout: drains the idle half in bin order and zeroes each word behind the read.
module readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         start_half,
  output logic         drained,          // last zero of the half written
  output logic         busy,
  output logic         request,
  output logic         request_write,
  output logic [1:0]   request_bank,     // {half, bank}
  output logic [9:0]   request_address,
  input  logic [255:0] bank_data,        // read registers of banks 0 to 3
  input  logic         port_hold,
  output logic         hist_valid,
  input  logic         hist_ready,
  output logic         hist_last,
  output logic [63:0]  hist_data
);

  logic        draining;
  logic        drain_half;
  logic [10:0] word_index;
  logic        all_requested;
  logic        read_request;
  logic        zero_pending;
  logic        zero_bank;
  logic [9:0]  zero_address;
  logic        zero_last;
  logic [1:0]  outstanding;              // words read and not yet taken at the port
  logic        credit_free;
  logic        transfer;

  logic [2:0]  fetch_valid;
  logic [2:0]  fetch_last;
  logic [3:0]  fetch_select [3];         // one-hot bank, per stage
  logic        incoming_valid;
  logic [63:0] incoming_data;

  logic        port_load;
  logic        port_valid;
  logic        port_last;
  logic [63:0] port_data;
  logic        skid_valid;
  logic        skid_last;
  logic [63:0] skid_data;

  // PORT HANDSHAKE
  assign hist_valid = port_valid & ~port_hold;
  assign hist_last = port_last;
  assign hist_data = port_data;
  assign transfer = hist_valid & hist_ready;

  // READ AND ZERO REQUESTS
  // A word taken at the port this cycle frees its credit at once, so one word every two cycles
  // is kept up with only the two skid entries.
  assign credit_free = (outstanding != 2'd2) | transfer;
  assign read_request = draining & ~all_requested & ~zero_pending & credit_free;

  assign request = read_request | zero_pending;
  assign request_write = zero_pending;
  assign request_bank = {drain_half, zero_pending ? zero_bank : word_index[0]};
  assign request_address = zero_pending ? zero_address : {word_index[10:8], word_index[7:1]};

  assign busy = draining | (outstanding != 2'd0);

  // DRAIN SEQUENCE
  logic index_clock;
  logic zero_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_half <= 1'b0;
      all_requested <= 1'b0;
      zero_pending <= 1'b0;
      drained <= 1'b0;
    end else begin
      zero_pending <= read_request;
      drained <= zero_pending & zero_last;

      if (read_request & (&word_index)) begin
        all_requested <= 1'b1;
      end

      if (start) begin
        draining <= 1'b1;
        drain_half <= start_half;
        all_requested <= 1'b0;
      end else if (drained) begin
        draining <= 1'b0;
      end
    end
  end

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (read_request | start),
    .test_enable (scan_en),
    .gated_clk   (index_clock)
  );

  always_ff @(posedge index_clock or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
    end else if (start) begin
      word_index <= '0;
    end else begin
      word_index <= word_index + 1'b1;
    end
  end

  clock_gate u_zero_gate (
    .clk         (clk),
    .enable      (read_request),
    .test_enable (scan_en),
    .gated_clk   (zero_clock)
  );

  always_ff @(posedge zero_clock or negedge rst_n) begin
    if (!rst_n) begin
      zero_bank <= 1'b0;
      zero_address <= '0;
      zero_last <= 1'b0;
    end else begin
      zero_bank <= word_index[0];
      zero_address <= {word_index[10:8], word_index[7:1]};
      zero_last <= &word_index;
    end
  end

  // CREDITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (read_request & ~transfer) begin
      outstanding <= outstanding + 1'b1;
    end else if (transfer & ~read_request) begin
      outstanding <= outstanding - 1'b1;
    end
  end

  // FETCH TAGS
  // Read data reaches the bank register three cycles after the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= '0;
      fetch_last <= '0;
      for (int i = 0; i < 3; i++) begin
        fetch_select[i] <= '0;
      end
    end else begin
      fetch_valid <= {fetch_valid[1:0], read_request};
      fetch_last <= {fetch_last[1:0], read_request & (&word_index)};
      fetch_select[0] <= read_request ? 4'b0001 << {drain_half, word_index[0]} : 4'b0000;
      fetch_select[1] <= fetch_select[0];
      fetch_select[2] <= fetch_select[1];
    end
  end

  // BANK SELECT
  always_comb begin
    incoming_data = '0;
    for (int b = 0; b < 4; b++) begin
      incoming_data = incoming_data | ({64{fetch_select[2][b]}} & bank_data[64*b +: 64]);
    end
  end

  assign incoming_valid = fetch_valid[2];

  // SKID BUFFER
  // Two credits cover exactly the two entries, so no word arrives while the skid entry is full
  // and only the port register waits on hist_ready.
  assign port_load = transfer | ~port_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (port_load) begin
      port_valid <= skid_valid | incoming_valid;
    end
  end

  // An empty port register always holds a zero word with last low, because a load without a word
  // takes the zero of the unselected banks. Its gate therefore stays shut while the port is empty
  // and no word arrives, and the port still shows exactly what a load would give.
  logic port_clock;
  logic skid_clock;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load & (port_valid | skid_valid | incoming_valid)),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock or negedge rst_n) begin
    if (!rst_n) begin
      port_last <= 1'b0;
      port_data <= '0;
    end else begin
      port_last <= skid_valid ? skid_last : fetch_last[2];
      port_data <= skid_valid ? skid_data : incoming_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid ? ~port_load : incoming_valid & ~port_load;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (incoming_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock or negedge rst_n) begin
    if (!rst_n) begin
      skid_last <= 1'b0;
      skid_data <= '0;
    end else begin
      skid_last <= fetch_last[2];
      skid_data <= incoming_data;
    end
  end

endmodule
