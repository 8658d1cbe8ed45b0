`timescale 1ns / 1ps

// Scan shift through the eight chains of a pct_evr netlist.
module scan_shift_tb;

  localparam int CHAINS     = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int PREAMBLE   = 64;  // alternating bits
  localparam int WALK       = 256; // walking one, then walking zero

  // PORTS

  logic         scan_clk  = 1'b0;
  logic         test_mode = 1'b1;
  logic [7:0]   scan_in  = '0;
  wire  [7:0]   scan_out;
  wire          pt_out_valid;
  wire  [127:0] pt_out_data;
  wire          hist_valid;
  wire          hist_last;
  wire  [63:0]  hist_data;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  pct_evr dut (
    .hit0_valid   (1'b0),
    .hit0_data    (32'd0),
    .hit1_valid   (1'b0),
    .hit1_data    (32'd0),
    .hit2_valid   (1'b0),
    .hit2_data    (32'd0),
    .hit3_valid   (1'b0),
    .hit3_data    (32'd0),
    .range_valid  (1'b0),
    .range_data   (25'd0),
    .clk_pt       (1'b0),
    .rst_pt_n     (1'b1),
    .pt_in_valid  (1'b0),
    .pt_in_data   (128'd0),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data),
    .hist_valid   (hist_valid),
    .hist_ready   (1'b0),
    .hist_last    (hist_last),
    .hist_data    (hist_data),
    .pclk         (1'b0),
    .presetn      (1'b1),
    .apb_paddr    (12'd0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk_ts       (1'b0),
    .clk_osc      (1'b0),
    .scan_clk     (scan_clk),
    .rst_n        (1'b1),
    .clk_sel_lo   (1'b0),
    .test_mode    (test_mode),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // PATTERN

  int length [CHAINS];
  int longest;
  int cycles;
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  task automatic make_pattern();
    logic [15:0] lfsr [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hace1 ^ (16'h1357 * (chain + 1));
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < PREAMBLE) begin
          sent[cycle][chain] = (cycle + chain) % 2;
        end else if (cycle < PREAMBLE + WALK) begin
          sent[cycle][chain] = (cycle - PREAMBLE) % 32 == chain * 3;
        end else if (cycle < PREAMBLE + 2 * WALK) begin
          sent[cycle][chain] = (cycle - PREAMBLE) % 32 != chain * 3;
        end else begin
          sent[cycle][chain] = lfsr[chain][0];
          lfsr[chain] = {1'b0, lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'hb400 : 16'h0000);
        end
      end
    end
  endtask

  // Mismatches when chain's output is read as its input delayed by lag cycles
  function automatic int mismatches(int chain, int lag);
    int count = 0;
    for (int cycle = lag; cycle < cycles; cycle++) begin
      if (seen[cycle][chain] !== sent[cycle - lag][chain]) begin
        count++;
      end
    end
    return count;
  endfunction

  // SHIFT

  initial begin
    int failures;
    failures = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no +length%0d=", chain);
        $finish;
      end
      length[chain] = value;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = 2 * longest + PREAMBLE + 2 * WALK;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d flops exceed the bench", longest);
      $finish;
    end
    make_pattern();

    // Data changes 5 ns into the cycle and scan_out is read 5 ns before the rising edge.
    // The falling edge closes the cycle, so a chain of N flops shows a bit N cycles later.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #5 scan_in = sent[cycle];
      #10 seen[cycle] = scan_out;
      #5 scan_clk = 1'b1;
      #20 scan_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      errors = mismatches(chain, length[chain]);
      if (errors == 0) begin
        $display("chain %0d: %0d flops, %0d bits out after %0d cycles", chain, length[chain],
                 cycles - length[chain], length[chain]);
      end else begin
        int lag;
        lag = -1;
        for (int candidate = 0; candidate < cycles - PREAMBLE - 2 * WALK; candidate++) begin
          if (lag < 0 && mismatches(chain, candidate) == 0) begin
            lag = candidate;
          end
        end
        if (lag < 0) begin
          $display("chain %0d: %0d flops expected, %0d of %0d bits wrong, output matches no delay",
                   chain, length[chain], errors, cycles - length[chain]);
        end else begin
          $display("chain %0d: %0d flops expected, output follows input after %0d cycles", chain,
                   length[chain], lag);
        end
        failures++;
      end
    end

    // Outside test mode every scan_out is low, whatever the chains hold
    test_mode = 1'b0;
    #10;
    if (scan_out !== 8'h00) begin
      $display("scan_out is %b with test_mode low", scan_out);
      failures++;
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d cycles at 40 ns, longest chain %0d flops", CHAINS, cycles, longest);
    end else begin
      $display("SCAN FAIL: %0d failed checks", failures);
    end
    $finish;
  end

endmodule
