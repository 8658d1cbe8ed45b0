// Sweep of presetn across a CORE edge at each decision of the synthesized csr.
`timescale 1ns/1ps
module csr_race_tb;

  localparam real CORE_PERIOD = 10.0;
  localparam real OFFSET_FIRST = -0.10;   // ns before the CORE edge
  localparam real OFFSET_STEP  = 0.01;
  localparam int  OFFSET_COUNT = 61;

  localparam logic [31:0] ID_VALUE    = 32'h50C7_E011;
  localparam logic [24:0] CUT_RESET   = 25'h1FF_FFFF;
  localparam logic [24:0] CUT_WRITTEN = 25'h155_AAAA;
  localparam logic [9:0]  TABLE_BASE  = 10'h155;
  localparam logic [31:0] TABLE_WORD  = 32'h5A5A_1234;

  typedef enum int {
    ID_READ,
    CUT_WRITE,
    TABLE_ADDR_WRITE,
    TABLE_DATA_READ,
    TABLE_DATA_WRITE
  } kind_t;

  typedef enum int {
    AT_TAKE,
    AT_FIRST_HOLD,              // first edge with the acknowledge high
    AT_HOLD,
    AT_TABLE_DONE
  } trigger_t;

  logic core_clk = 1'b0;
  logic pclk     = 1'b0;
  logic presetn  = 1'b0;
  logic rst_n    = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #7.3;
    forever #20 pclk = ~pclk;
  end

  // RESETS

  logic core_rst_n;
  logic apb_rst_n;
  logic request_rst_n;
  logic acknowledge_rst_n;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_async_n (rst_n),
    .test_mode   (1'b0),
    .rst_sync_n  (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_async_n (presetn),
    .test_mode   (1'b0),
    .rst_sync_n  (apb_rst_n)
  );

  reset_sync u_request_reset (
    .clk         (core_clk),
    .rst_async_n (presetn),
    .test_mode   (1'b0),
    .rst_sync_n  (request_rst_n)
  );

  // BRIDGE AND CSR

  logic [11:0] paddr   = '0;
  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite  = 1'b0;
  logic [31:0] pwdata  = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        request;
  logic        request_tag;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        acknowledge_tag;
  logic [31:0] acknowledge_rdata;

  logic        run;
  logic        table_loaded;
  logic [9:0]  window;
  logic [7:0]  timeout;
  logic [24:0] cut;
  logic [11:0] lever_front;
  logic [11:0] lever_rear;
  logic        change_request;
  logic        table_request;
  logic        table_write;
  logic [9:0]  table_address;
  logic [31:0] table_wdata;
  logic        table_done;
  logic [31:0] table_rdata;

  reset_sync u_acknowledge_reset (
    .clk         (pclk),
    .rst_async_n (rst_n),
    .test_mode   (1'b0),
    .rst_sync_n  (acknowledge_rst_n)
  );

  apb_bridge u_bridge (
    .pclk              (pclk),
    .presetn           (apb_rst_n),
    .core_rst_n        (acknowledge_rst_n),
    .paddr             (paddr),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .request           (request),
    .request_tag       (request_tag),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge_async (acknowledge),
    .acknowledge_tag   (acknowledge_tag),
    .acknowledge_rdata (acknowledge_rdata)
  );

  csr dut (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .bridge_rst_n      (request_rst_n),
    .scan_en           (1'b0),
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
    .clear_done        (1'b1),
    .pipeline_idle     (1'b1),
    .active_half       (1'b0),
    .idle_drained      (1'b1),
    .readout_busy      (1'b0),
    .mode_lo           (1'b0),
    .port_hold         (1'b0),
    .change_refused    (1'b0),
    .counters          ('0)
  );

  // TABLE SIDE

  // As in wepl_conv: taken once while the request is up, done three cycles later.
  logic       table_busy;
  logic [2:0] table_pipe;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_busy <= 1'b0;
      table_pipe <= '0;
    end else begin
      table_pipe <= {table_pipe[1:0], table_request && !table_busy};
      if (table_request && !table_busy) begin
        table_busy <= 1'b1;
      end else if (!table_request) begin
        table_busy <= 1'b0;
      end
    end
  end

  assign table_done  = table_pipe[2];
  assign table_rdata = 32'hA5A5_0000 | 32'(table_address);

  // A table access must carry the write flag and data of the access under test.
  kind_t kind;
  logic  table_kind;
  int    mixtures;

  assign table_kind = kind == TABLE_DATA_READ || kind == TABLE_DATA_WRITE;

  always @(posedge core_clk) begin
    if (core_rst_n && table_request && !table_busy) begin
      if (kind == TABLE_DATA_READ && table_write !== 1'b0) begin
        mixtures++;
        $display("MIXED table read issued as a write, time %0t", $time);
      end else if (kind == TABLE_DATA_WRITE && (table_write !== 1'b1 || table_wdata !== TABLE_WORD)) begin
        mixtures++;
        $display("MIXED table write issued with flag %b data %h, time %0t", table_write, table_wdata, $time);
      end else if (!table_kind) begin
        mixtures++;
        $display("MIXED table access during a register access, time %0t", $time);
      end
    end
  end

  // APB MASTER

  // Abandons its access when presetn falls. Outcome 0 is OKAY, 1 PSLVERR, 2 abandoned.
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] rdata, output int outcome);
    outcome = 2;
    rdata   = '0;
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (!presetn) break;
      if (pready) begin
        rdata   = prdata;
        outcome = int'(pslverr);
        break;
      end
    end
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // TRIAL

  int trials;
  int lockups;
  int cut_performed;

  task automatic trial(input trigger_t trigger, input real offset);
    logic [31:0] data;
    int          outcome;

    rst_n   = 1'b0;
    presetn = 1'b0;
    #200;
    rst_n   = 1'b1;
    presetn = 1'b1;
    #400;

    if (kind == TABLE_ADDR_WRITE || table_kind) begin
      apb(1'b1, 12'h024, 32'(TABLE_BASE), data, outcome);
      #200;
    end

    // Access under test and presetn
    fork
      case (kind)
        ID_READ:          apb(1'b0, 12'h000, '0, data, outcome);
        CUT_WRITE:        apb(1'b1, 12'h010, 32'(CUT_WRITTEN), data, outcome);
        TABLE_ADDR_WRITE: apb(1'b1, 12'h024, 32'h2AA, data, outcome);
        TABLE_DATA_READ:  apb(1'b0, 12'h028, '0, data, outcome);
        TABLE_DATA_WRITE: apb(1'b1, 12'h028, TABLE_WORD, data, outcome);
      endcase
      begin
        case (trigger)
          // request_sync and acknowledge rise one flop delay after their edge
          AT_TAKE: begin
            @(posedge dut.request_sync);
            #(CORE_PERIOD - 0.10 - offset);
          end
          AT_FIRST_HOLD: begin
            @(posedge acknowledge);
            #(CORE_PERIOD - 0.10 - offset);
          end
          AT_HOLD: begin
            @(posedge acknowledge);
            @(posedge core_clk);
            #(CORE_PERIOD - offset);
          end
          AT_TABLE_DONE: begin
            @(posedge table_done);
            #(CORE_PERIOD - offset);
          end
        endcase
        presetn = 1'b0;
        #160;
        presetn = 1'b1;
      end
    join
    #400;

    // First access after the release
    trials++;
    apb(1'b0, 12'h000, '0, data, outcome);
    if (outcome != 0 || data !== ID_VALUE) begin
      lockups++;
      $display("LOCKUP %s at %s, offset %0.2f ns: outcome %0d data %h, acknowledge %b request %b request_sync %b table_request %b",
               kind.name(), trigger.name(), offset, outcome, data, acknowledge, request, dut.request_sync, table_request);
    end

    // Registers hold the old or the new value
    if (kind == CUT_WRITE) begin
      if (cut == CUT_WRITTEN) begin
        cut_performed++;
      end else if (cut != CUT_RESET) begin
        mixtures++;
        $display("MIXED CUT %h at %s, offset %0.2f ns", cut, trigger.name(), offset);
      end
    end
    if (kind == TABLE_ADDR_WRITE && table_address != TABLE_BASE && table_address != 10'h2AA) begin
      mixtures++;
      $display("MIXED TABLE_ADDR %h at %s, offset %0.2f ns", table_address, trigger.name(), offset);
    end
    if (table_kind && table_address != TABLE_BASE && table_address != TABLE_BASE + 10'd1) begin
      mixtures++;
      $display("MIXED TABLE_ADDR %h after a table access at %s, offset %0.2f ns", table_address, trigger.name(), offset);
    end
  endtask

  // SWEEP

  initial begin
    int first_kind;
    int last_kind;

    trials        = 0;
    lockups       = 0;
    mixtures      = 0;
    cut_performed = 0;
    if (!$value$plusargs("first_kind=%d", first_kind)) first_kind = 0;
    if (!$value$plusargs("last_kind=%d", last_kind)) last_kind = 4;

    for (int k = first_kind; k <= last_kind; k++) begin
      kind = kind_t'(k);
      for (int t = 0; t < 4; t++) begin
        if (t == AT_TABLE_DONE && !table_kind) continue;
        for (int step = 0; step < OFFSET_COUNT; step++) begin
          trial(trigger_t'(t), OFFSET_FIRST + OFFSET_STEP * step);
        end
      end
    end

    if (lockups == 0 && mixtures == 0 && trials > 0) begin
      $display("CSR RACE PASS: %0d trials, %0d lockups, %0d mixtures, CUT written in %0d", trials, lockups, mixtures, cut_performed);
    end else begin
      $display("CSR RACE FAIL: %0d trials, %0d lockups, %0d mixtures, CUT written in %0d", trials, lockups, mixtures, cut_performed);
    end
    $finish;
  end

endmodule
