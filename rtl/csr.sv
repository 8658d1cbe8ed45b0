// Control and status registers, served to the APB bridge over a four-phase handshake.
module csr (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bridge_rst_n,      // presetn, released on clk
  input  logic             scan_en,
  input  logic             request_async,
  input  logic             request_tag,
  input  logic             request_write,
  input  logic [11:0]      request_address,
  input  logic [31:0]      request_wdata,
  output logic             acknowledge,
  output logic             acknowledge_tag,
  output logic [31:0]      acknowledge_rdata,
  output logic             run,
  output logic             table_loaded,
  output logic [9:0]       window,
  output logic [7:0]       timeout,
  output logic [24:0]      cut,
  output logic [11:0]      lever_front,
  output logic [11:0]      lever_rear,
  output logic             change_request,
  output logic             table_request,
  output logic             table_write,
  output logic [9:0]       table_address,
  output logic [31:0]      table_wdata,
  input  logic             table_done,
  input  logic [31:0]      table_rdata,
  input  logic             clear_done,
  input  logic             pipeline_idle,
  input  logic             active_half,
  input  logic             idle_drained,
  input  logic             readout_busy,
  input  logic             mode_lo,
  input  logic             port_hold,
  input  logic             change_refused,
  input  logic [16*17-1:0] counters,
  output logic [15:0]      counter_clear
);

  // REGISTER MAP

  localparam logic [9:0]  WORD_ID         = 10'h000;
  localparam logic [9:0]  WORD_CTRL       = 10'h001;
  localparam logic [9:0]  WORD_WINDOW     = 10'h002;
  localparam logic [9:0]  WORD_TIMEOUT    = 10'h003;
  localparam logic [9:0]  WORD_CUT        = 10'h004;
  localparam logic [9:0]  WORD_LEVER      = 10'h005;
  localparam logic [9:0]  WORD_STATUS     = 10'h006;
  localparam logic [9:0]  WORD_PROJ_CMD   = 10'h007;
  localparam logic [9:0]  WORD_ERROR      = 10'h008;
  localparam logic [9:0]  WORD_TABLE_ADDR = 10'h009;
  localparam logic [9:0]  WORD_TABLE_DATA = 10'h00A;
  localparam logic [9:0]  WORD_CLEAR      = 10'h00B;
  localparam logic [5:0]  COUNTER_BLOCK   = 6'h01;    // words 0x010 to 0x01F

  localparam logic [31:0] ID_VALUE        = 32'h50C7_E011;

  // An acknowledge stays low for at least this many cycles, so that the
  // bridge always sees it fall between two accesses, even at 10 ns.
  localparam int QUIET_CYCLES = 8;

  logic        request_sync;
  logic        idle;
  logic        idle_before;       // idle in the previous cycle
  logic [2:0]  quiet_count;
  logic        abandoned;         // request dropped during a table access
  logic        error_refused;
  logic        config_clk;

  logic [9:0]  word;
  logic        take;
  logic        perform;
  logic        perform_write;
  logic        table_access;
  logic        config_write;
  logic [31:0] read_value;

  // REQUEST SYNCHRONIZER

  // The bridge reset clears the synchronizer as well, also while clk is stopped. Otherwise a
  // request that presetn withdrew could stay in it and be taken when clk restarts, on a word
  // that the bridge is changing or with the tag of the bridge's next request.
  logic request_rst_n;

  assign request_rst_n = rst_n && bridge_rst_n;

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk        (clk),
    .rst_n      (request_rst_n),
    .data_async (request_async),
    .data_sync  (request_sync)
  );

  // ACCESS DECODE

  // A register access is performed in the cycle after its take, while the raised
  // acknowledge keeps the bridge from changing the request word.
  assign word          = request_address[11:2];
  assign idle          = !acknowledge && !table_request;
  assign take          = idle && request_sync && quiet_count == '0;
  assign table_access  = word == WORD_TABLE_DATA;
  assign perform       = acknowledge && idle_before;
  assign perform_write = perform && request_write;

  assign config_write = perform_write && (word == WORD_CTRL
                                    || word == WORD_WINDOW
                                    || word == WORD_TIMEOUT
                                    || word == WORD_CUT
                                    || word == WORD_LEVER);

  // Each counter whose bit is set is cleared at the perform edge.
  assign counter_clear = perform_write && word == WORD_CLEAR ? request_wdata[15:0] : '0;

  // READ MUX

  always_comb begin
    read_value = '0;
    case (word)
      WORD_ID:         read_value = ID_VALUE;
      WORD_CTRL:       read_value = {30'd0, table_loaded, run};
      WORD_WINDOW:     read_value = {22'd0, window};
      WORD_TIMEOUT:    read_value = {24'd0, timeout};
      WORD_CUT:        read_value = {7'd0, cut};
      WORD_LEVER:      read_value = {4'd0, lever_rear, 4'd0, lever_front};
      WORD_STATUS:     read_value = {24'd0, port_hold, mode_lo, table_loaded, readout_busy,
                                     idle_drained, active_half, pipeline_idle, clear_done};
      WORD_ERROR:      read_value = {31'd0, error_refused};
      WORD_TABLE_ADDR: read_value = {22'd0, table_address};
      default: begin
        if (word[9:4] == COUNTER_BLOCK) begin
          read_value = {16'd0, counters[16*word[3:0] +: 16]};
        end
      end
    endcase
  end

  // HANDSHAKE

  // presetn clears request_sync at any time, also next to a clk edge. Each state is
  // therefore a flop of its own (hold is acknowledge, table wait is table_request),
  // and in every state request_sync reaches the D input of exactly one of them, so
  // an edge that meets the clear sees either the old or the new request and never
  // a mixture. Nothing else that changes at a take reads request_sync.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (acknowledge) begin
      acknowledge <= request_sync;
    end else if (table_request) begin
      acknowledge <= table_done && !abandoned && request_sync;
    end else begin
      acknowledge <= take && !table_access;
    end
  end

  // A table access that lost its request is finished without an
  // acknowledge, so a bridge reset never meets a stale one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_request <= 1'b0;
      abandoned     <= 1'b0;
    end else begin
      if (table_request) begin
        table_request <= !table_done;
      end else begin
        table_request <= take && table_access;
      end

      abandoned <= table_request && !table_done && (abandoned || !request_sync);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_before <= 1'b0;
      quiet_count <= '0;
    end else begin
      idle_before <= idle;

      if (acknowledge) begin
        quiet_count <= 3'(QUIET_CYCLES - 1);
      end else if (quiet_count != '0) begin
        quiet_count <= quiet_count - 3'd1;
      end
    end
  end

  // ACCESS CAPTURE

  // Loaded in every idle cycle rather than at the take, so that a take that meets
  // the clear of request_sync still leaves them consistent with the new state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_tag   <= 1'b0;
      acknowledge_rdata <= '0;
      table_write       <= 1'b0;
      table_wdata       <= '0;
    end else begin
      if (idle) begin
        acknowledge_tag   <= request_tag;
        acknowledge_rdata <= request_write ? '0 : read_value;
        table_write       <= request_write;
        table_wdata       <= request_wdata;
      end else if (table_request && table_done) begin
        acknowledge_rdata <= table_write ? '0 : table_rdata;
      end
    end
  end

  // TABLE ADDRESS

  logic table_address_clock;

  clock_gate u_table_address_gate (
    .clk         (clk),
    .enable      ((table_request && table_done) || (perform_write && word == WORD_TABLE_ADDR)),
    .test_enable (scan_en),
    .gated_clk   (table_address_clock)
  );

  always_ff @(posedge table_address_clock or negedge rst_n) begin
    if (!rst_n) begin
      table_address <= '0;
    end else if (table_request && table_done) begin
      table_address <= table_address + 10'd1;
    end else begin
      table_address <= request_wdata[9:0];
    end
  end

  // COMMAND AND ERROR

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      change_request <= 1'b0;
      error_refused  <= 1'b0;
    end else begin
      change_request <= perform_write && word == WORD_PROJ_CMD && request_wdata[0];

      // a refusal in the same cycle as the clear wins, so none is lost
      if (change_refused) begin
        error_refused <= 1'b1;
      end else if (perform_write && word == WORD_ERROR && request_wdata[0]) begin
        error_refused <= 1'b0;
      end
    end
  end

  // CONFIGURATION

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      run          <= 1'b0;
      table_loaded <= 1'b0;
      window       <= 10'd4;
      timeout      <= 8'd32;
      cut          <= 25'h1FF_FFFF;
      lever_front  <= 12'h100;
      lever_rear   <= 12'h100;
    end else if (config_write) begin
      if (word == WORD_CTRL) begin
        run          <= request_wdata[0];
        table_loaded <= request_wdata[1];
      end

      if (word == WORD_WINDOW) begin
        window <= request_wdata[9:0];
      end

      if (word == WORD_TIMEOUT) begin
        timeout <= request_wdata[7:0];
      end

      if (word == WORD_CUT) begin
        cut <= request_wdata[24:0];
      end

      if (word == WORD_LEVER) begin
        lever_front <= request_wdata[11:0];
        lever_rear  <= request_wdata[27:16];
      end
    end
  end

endmodule
