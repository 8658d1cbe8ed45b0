`timescale 1ns/1ps

module xcheck_tb;

  localparam real RST_N_LENGTH    = 200.0;
  localparam real PRESETN_LENGTH  = 160.0;
  localparam real RST_PT_N_LENGTH = 64.0;
  localparam real RUN_LENGTH      = 12000.0;

  // CLOCKS

  logic clk_ts   = 1'b0;
  logic clk_osc  = 1'b0;
  logic pclk     = 1'b0;
  logic clk_pt   = 1'b0;
  logic scan_clk = 1'b0;

  always #5.0 clk_ts = ~clk_ts;

  initial begin
    #3.1;
    forever #10.0 clk_osc = ~clk_osc;
  end

  initial begin
    #1.7;
    forever #20.0 pclk = ~pclk;
  end

  initial begin
    #0.9;
    forever #8.0 clk_pt = ~clk_pt;
  end

  // Blocked by the test clock muxes, but running as on the chip
  initial begin
    #2.3;
    forever #20.0 scan_clk = ~scan_clk;
  end

  // PORTS

  logic         rst_n       = 1'b0;
  logic         presetn     = 1'b0;
  logic         rst_pt_n    = 1'b0;
  logic [3:0]   hit_valid   = '0;
  logic [31:0]  hit_data [4];
  logic         range_valid = 1'b0;
  logic [24:0]  range_data  = '0;
  logic         pt_in_valid = 1'b0;
  logic [127:0] pt_in_data  = '0;
  logic         hist_ready  = 1'b1;
  logic [11:0]  apb_paddr   = '0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [31:0]  apb_pwdata  = '0;

  logic         pt_out_valid;
  logic [127:0] pt_out_data;
  logic         hist_valid;
  logic         hist_last;
  logic [63:0]  hist_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  initial begin
    foreach (hit_data[plane]) hit_data[plane] = '0;
  end

  pct_evr dut (
    .hit0_valid   (hit_valid[0]),
    .hit0_data    (hit_data[0]),
    .hit1_valid   (hit_valid[1]),
    .hit1_data    (hit_data[1]),
    .hit2_valid   (hit_valid[2]),
    .hit2_data    (hit_data[2]),
    .hit3_valid   (hit_valid[3]),
    .hit3_data    (hit_data[3]),
    .range_valid  (range_valid),
    .range_data   (range_data),
    .clk_pt       (clk_pt),
    .rst_pt_n     (rst_pt_n),
    .pt_in_valid  (pt_in_valid),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data),
    .hist_valid   (hist_valid),
    .hist_ready   (hist_ready),
    .hist_last    (hist_last),
    .hist_data    (hist_data),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk_ts       (clk_ts),
    .clk_osc      (clk_osc),
    .scan_clk     (scan_clk),
    .rst_n        (rst_n),
    .clk_sel_lo   (1'b0),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // RESETS

  initial begin
    #(RST_PT_N_LENGTH);
    rst_pt_n = 1'b1;
  end

  initial begin
    #(PRESETN_LENGTH);
    presetn = 1'b1;
  end

  initial begin
    #(RST_N_LENGTH);
    rst_n = 1'b1;
  end

  // CHECKS

  bit    checking = 1'b0;
  int    errors   = 0;
  string unknown_names [$];

  task automatic report_unknown(input string name, input string value);
    foreach (unknown_names[k]) begin
      if (unknown_names[k] == name) return;
    end
    unknown_names.push_back(name);
    errors++;
    $display("ERROR %0.3f ns: %s reads %s", $realtime, name, value);
  endtask

  // Every nanosecond from the release of the last reset, and at every output change
  always @(hist_valid or hist_last or apb_pready or apb_pslverr or pt_out_valid or scan_out) begin
    if (checking) check_outputs();
  end

  initial begin
    #(RST_N_LENGTH);
    checking = 1'b1;
    forever begin
      check_outputs();
      #1.0;
    end
  end

  task automatic check_outputs();
    if ($isunknown(hist_valid)) report_unknown("hist_valid", $sformatf("%b", hist_valid));
    if ($isunknown(hist_last)) report_unknown("hist_last", $sformatf("%b", hist_last));
    if ($isunknown(apb_pready)) report_unknown("apb_pready", $sformatf("%b", apb_pready));
    if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
    if ($isunknown(pt_out_valid)) report_unknown("pt_out_valid", $sformatf("%b", pt_out_valid));
    for (int k = 0; k < 8; k++) begin
      if ($isunknown(scan_out[k])) report_unknown($sformatf("scan_out[%0d]", k), $sformatf("%b", scan_out[k]));
    end
    if (apb_pready === 1'b1 && $isunknown(apb_prdata)) report_unknown("apb_prdata", $sformatf("%b", apb_prdata));
    if (hist_valid === 1'b1 && $isunknown(hist_data)) report_unknown("hist_data", $sformatf("%b", hist_data));
  endtask

  // CORE PORT TRAFFIC
  // HI is selected, so the core ports are driven half a CLK_TS cycle after its rising edge.

  int tick = 0;

  always @(posedge clk_ts) tick++;

  initial begin
    wait (rst_n);
    repeat (60) @(negedge clk_ts);
    for (int event_index = 0; event_index < 40; event_index++) begin
      @(negedge clk_ts);
      for (int plane = 0; plane < 4; plane++) begin
        hit_valid[plane] = 1'b1;
        hit_data[plane]  = {10'(tick), 11'(100 + 7 * event_index), 11'(300 + 5 * plane)};
      end
      range_valid = 1'b1;
      range_data  = {10'(tick), 3'(event_index % 6), 12'(1000 + 9 * event_index)};
      @(negedge clk_ts);
      hit_valid   = '0;
      range_valid = 1'b0;
      repeat (4) @(negedge clk_ts);
    end
  end

  // PASS-THROUGH TRAFFIC

  initial begin
    wait (rst_pt_n);
    repeat (4) @(negedge clk_pt);
    for (int word = 0; word < 200; word++) begin
      @(negedge clk_pt);
      pt_in_valid = word % 3 != 2;
      pt_in_data  = {4{32'h9E37_79B9 * word}};
    end
    @(negedge clk_pt);
    pt_in_valid = 1'b0;
  end

  // APB ACCESSES

  int apb_errors   = 0;
  int apb_accesses = 0;
  int pt_words     = 0;

  always @(posedge clk_pt) begin
    if (pt_out_valid === 1'b1) pt_words++;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    @(posedge pclk);
    #1.0;
    apb_psel    = 1'b1;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    rdata  = apb_prdata;
    slverr = apb_pslverr;
    apb_accesses++;
    #1.0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic        slverr;
    apb_access(1'b0, address, '0, data, slverr);
    if (slverr !== 1'b0 || data !== expected) begin
      apb_errors++;
      $display("ERROR %0.3f ns: read of 0x%03h gave %h (PSLVERR %b), expected %h", $realtime, address, data,
               slverr, expected);
    end
  endtask

  initial begin
    logic [31:0] data;
    logic        slverr;
    logic [31:0] id_value;
    // ID of the release under test, 0x50C7_E001 unless +id= gives another
    if (!$value$plusargs("id=%h", id_value)) id_value = 32'h50C7_E001;
    wait (rst_n);
    repeat (4) @(posedge pclk);
    apb_expect(12'h000, id_value);
    apb_access(1'b1, 12'h008, 32'd7, data, slverr);
    apb_expect(12'h008, 32'd7);
    apb_access(1'b0, 12'h018, '0, data, slverr);
    apb_access(1'b1, 12'h004, 32'd1, data, slverr);
    apb_access(1'b0, 12'h040, '0, data, slverr);
    apb_access(1'b0, 12'h04C, '0, data, slverr);
    #(RUN_LENGTH - $realtime - 400.0);
    apb_access(1'b0, 12'h018, '0, data, slverr);
    if (data[0] !== 1'b1) begin
      apb_errors++;
      $display("ERROR %0.3f ns: STATUS reads %h, bank clear not done", $realtime, data);
    end
  end

  // RESULT

  initial begin
    #(RUN_LENGTH);
    if (errors == 0 && apb_errors == 0) begin
      $display("XCHECK PASS: control outputs known from %0.0f ns to %0.0f ns, %0d APB accesses, %0d pass-through words",
               RST_N_LENGTH, RUN_LENGTH, apb_accesses, pt_words);
    end else begin
      $display("XCHECK FAIL: %0d unknown outputs, %0d APB errors", errors, apb_errors);
      foreach (unknown_names[k]) $display("XCHECK FAIL: %s", unknown_names[k]);
    end
    $finish;
  end

endmodule
