`timescale 1ns / 1ps

module pct_evr_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_ID         = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL       = 12'h004;
  localparam logic [11:0] ADDRESS_WINDOW     = 12'h008;
  localparam logic [11:0] ADDRESS_TIMEOUT    = 12'h00C;
  localparam logic [11:0] ADDRESS_CUT        = 12'h010;
  localparam logic [11:0] ADDRESS_LEVER      = 12'h014;
  localparam logic [11:0] ADDRESS_STATUS     = 12'h018;
  localparam logic [11:0] ADDRESS_PROJ_CMD   = 12'h01C;
  localparam logic [11:0] ADDRESS_ERROR      = 12'h020;
  localparam logic [11:0] ADDRESS_TABLE_ADDR = 12'h024;
  localparam logic [11:0] ADDRESS_TABLE_DATA = 12'h028;
  localparam logic [11:0] ADDRESS_COUNTERS   = 12'h040;
  localparam logic [31:0] ID_VALUE           = 32'h50C7_E001;

  localparam int COUNTERS   = 17;
  localparam int OVERFLOW0  = 0;
  localparam int RANGE_OVERFLOW = 4;
  localparam int AGED0      = 5;
  localparam int RANGE_AGED = 9;
  localparam int STRAY      = 10;
  localparam int EXTRA      = 11;
  localparam int INCOMPLETE = 12;
  localparam int EVENTS     = 13;
  localparam int HISTORIES  = 14;
  localparam int REJECTED   = 15;
  localparam int ALL_COUNTERS = (1 << COUNTERS) - 1;

  localparam int STATUS_CLEAR_DONE    = 0;
  localparam int STATUS_PIPELINE_IDLE = 1;
  localparam int STATUS_ACTIVE_HALF   = 2;
  localparam int STATUS_IDLE_DRAINED  = 3;
  localparam int STATUS_READOUT_BUSY  = 4;
  localparam int STATUS_TABLE_LOADED  = 5;
  localparam int STATUS_MODE_LO       = 6;
  localparam int STATUS_PORT_HOLD     = 7;

  localparam int BINS = 2048;
  localparam string CASES = "tests/cases/";

  // APB outcomes
  localparam int APB_OKAY      = 0;
  localparam int APB_ERROR     = 1;
  localparam int APB_ABANDONED = 2;
  localparam int APB_NO_ANSWER = 3;
  localparam int APB_GIVE_UP   = 200;           // PCLK cycles, well past the 64-cycle timeout

  // READY POLICIES
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  // CLOCKS
  localparam real OSC_HALF  = 10.03;            // slightly off nominal so that the clocks drift past each other
  localparam real PCLK_HALF = 20.06;
  localparam real PT_HALF   = 8.02;
  localparam real SCAN_HALF = 20.0;
  localparam real TS_HALF   = 5.0;
  localparam real LEAD      = 0.2;              // strobe this long before each rising edge
  localparam real SETTLE    = 1.0;              // inputs change this long after a rising edge

  // PORTS
  logic         clk_ts;
  logic         clk_osc;
  logic         pclk;
  logic         clk_pt;
  logic         scan_clk;
  logic         rst_n;
  logic         presetn;
  logic         rst_pt_n;
  logic         clk_sel_lo;
  logic [3:0]   hit_valid;
  logic [31:0]  hit_data [4];
  logic         range_valid;
  logic [24:0]  range_data;
  logic         pt_in_valid;
  logic [127:0] pt_in_data;
  logic         pt_out_valid;
  logic [127:0] pt_out_data;
  logic         hist_valid;
  logic         hist_ready;
  logic         hist_last;
  logic [63:0]  hist_data;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  pct_evr dut (
    .clk_ts       (clk_ts),
    .clk_osc      (clk_osc),
    .pclk         (pclk),
    .clk_pt       (clk_pt),
    .scan_clk     (scan_clk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .rst_pt_n     (rst_pt_n),
    .clk_sel_lo   (clk_sel_lo),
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
    .pt_in_valid  (pt_in_valid),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data),
    .hist_valid   (hist_valid),
    .hist_ready   (hist_ready),
    .hist_last    (hist_last),
    .hist_data    (hist_data),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RESULT REPORTING
  int    errors;
  string first_error;
  string phase = "power-up";
  bit    checks_on;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors == 1) first_error = $sformatf("[%s] %s", phase, message);
    $display("ERROR %0.1f ns [%s] %s", $realtime, phase, message);
    if (errors >= 20) finish_run();
  endtask

  task automatic note(input string message);
    $display("%0.1f ns [%s] %s", $realtime, phase, message);
  endtask

  // RANDOM NUMBERS
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // CLOCK GENERATION
  bit     ts_running = 1'b1;
  bit     core_lo;                              // the clock the bench takes CORE to be running on
  event   ts_strobe;
  event   osc_strobe;
  event   core_strobe;
  event   pclk_strobe;
  event   pt_strobe;

  initial begin
    clk_ts = 1'b0;
    forever begin
      #(TS_HALF - LEAD);
      if (ts_running && !clk_ts) begin
        ->ts_strobe;
        if (!core_lo && !test_mode) ->core_strobe;
      end
      #(LEAD);
      if (ts_running) clk_ts = !clk_ts;
    end
  end

  initial begin
    clk_osc = 1'b0;
    #3.7;
    forever begin
      #(OSC_HALF - LEAD);
      if (!clk_osc) begin
        ->osc_strobe;
        if (core_lo && !test_mode) ->core_strobe;
      end
      #(LEAD);
      clk_osc = !clk_osc;
    end
  end

  initial begin
    pclk = 1'b0;
    #1.3;
    forever begin
      #(PCLK_HALF - LEAD);
      if (!pclk && !test_mode) ->pclk_strobe;
      #(LEAD);
      pclk = !pclk;
    end
  end

  initial begin
    clk_pt = 1'b0;
    #2.9;
    forever begin
      #(PT_HALF - LEAD);
      if (!clk_pt) ->pt_strobe;
      #(LEAD);
      clk_pt = !clk_pt;
    end
  end

  // In test mode scan_clk reaches every root, so the CORE and PCLK strobes follow it.
  bit scan_running = 1'b1;

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_HALF - LEAD);
      if (scan_running && !scan_clk && test_mode) begin
        ->core_strobe;
        ->pclk_strobe;
      end
      #(LEAD);
      if (scan_running) scan_clk = !scan_clk;
    end
  end

  function automatic real core_period();
    return core_lo ? 2.0 * OSC_HALF : 2.0 * TS_HALF;
  endfunction

  function automatic int tick_now();
    return $rtoi($realtime / 10.0) % 1024;
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(core_strobe);
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(pclk_strobe);
  endtask

  // CASE FILES
  logic [95:0] case_records   [0:8191];
  logic [31:0] case_hits      [0:32767];
  logic [31:0] case_config    [0:31];
  logic [79:0] case_histogram [0:2047];
  logic [31:0] table_words    [0:1023];
  int          case_hit_offset [0:8191];
  int          case_record_count;
  string       case_name;

  function automatic int record_delay(input logic [95:0] record);
    return int'(record[94:84]);
  endfunction

  function automatic int record_hits(input logic [95:0] record, input int plane);
    return int'(record[72 + 3 * plane +: 3]);
  endfunction

  function automatic int record_bin(input logic [95:0] record);
    return int'(record[38:28]);
  endfunction

  task automatic load_case(input string records_name, input string config_name);
    int offset;
    case_name = config_name;
    $readmemh({CASES, records_name, "_events.hex"}, case_records);
    $readmemh({CASES, records_name, "_hits.hex"}, case_hits);
    $readmemh({CASES, config_name, "_config.hex"}, case_config);
    if (case_config[25] != 0) $readmemh({CASES, config_name, "_histogram.hex"}, case_histogram);
    case_record_count = int'(case_config[4]);
    offset = 0;
    for (int i = 0; i < case_record_count; i++) begin
      case_hit_offset[i] = offset;
      for (int plane = 0; plane < 4; plane++) offset += record_hits(case_records[i], plane);
    end
  endtask

  // SCOREBOARD
  logic [63:0] expected_bins [2][BINS];
  int          expected_counter [COUNTERS];
  int          bench_half;                      // half the bench expects new histories to land in

  function automatic logic [63:0] add_history(input logic [63:0] word, input int wepl, input int square);
    logic [16:0] count;
    logic [28:0] wepl_sum;
    logic [20:0] square_sum;
    count      = {1'b0, word[63:48]} + 17'd1;
    wepl_sum   = {1'b0, word[47:20]} + 29'(wepl);
    square_sum = {1'b0, word[19:0]} + 21'(square);
    if (count[16]) count = 17'h0_FFFF;
    if (wepl_sum[28]) wepl_sum = 29'h0FFF_FFFF;
    if (square_sum[20]) square_sum = 21'h0F_FFFF;
    return {count[15:0], wepl_sum[27:0], square_sum[19:0]};
  endfunction

  task automatic bump(input int counter, input int amount = 1);
    expected_counter[counter] = (expected_counter[counter] + amount > 16'hFFFF) ? 16'hFFFF
                                : expected_counter[counter] + amount;
  endtask

  task automatic score_record(input logic [95:0] record);
    if (record[40]) begin
      bump(EVENTS);
      if (record[39]) begin
        bump(HISTORIES);
        expected_bins[bench_half][record_bin(record)] =
          add_history(expected_bins[bench_half][record_bin(record)], int'(record[27:16]), int'(record[15:8]));
      end else begin
        bump(REJECTED);
      end
    end
    if (record[95]) bump(INCOMPLETE);
    bump(STRAY, int'(record[7:4]));
    bump(EXTRA, int'(record[3:0]));
  endtask

  task automatic add_case_fixed_counters();
    for (int k = OVERFLOW0; k <= RANGE_AGED; k++) begin
      if (case_config[7][k]) bump(k, int'(case_config[8 + k]));
    end
  endtask

  task automatic clear_scoreboard();
    for (int half = 0; half < 2; half++) begin
      for (int b = 0; b < BINS; b++) expected_bins[half][b] = '0;
    end
    for (int k = 0; k < COUNTERS; k++) expected_counter[k] = 0;
    bench_half = 0;
  endtask

  task automatic compare_with_model(input int half);
    logic [63:0] model_bins [BINS];
    int mismatches;
    for (int b = 0; b < BINS; b++) model_bins[b] = '0;
    for (int i = 0; i < int'(case_config[25]); i++) model_bins[case_histogram[i][79:64]] = case_histogram[i][63:0];
    mismatches = 0;
    for (int b = 0; b < BINS; b++) begin
      if (expected_bins[half][b] !== model_bins[b]) begin
        mismatches++;
        if (mismatches <= 3) begin
          fail($sformatf("scoreboard bin %0d is %h, the model's %s histogram has %h",
                         b, expected_bins[half][b], case_name, model_bins[b]));
        end
      end
    end
  endtask

  // TRAFFIC ENGINE
  bit          traffic_running;
  bit          traffic_paused;
  bit          traffic_random;
  bit          traffic_score;
  bit          offer_through_reset;
  int          traffic_first;
  int          traffic_next;
  int          traffic_end;
  int          traffic_repeats_left;
  int          traffic_countdown;
  int          pace_low = 3;
  int          pace_high = 8;
  int          records_started;
  int          mark_record = -1;                // time stamp the start of this record number
  real         mark_time;
  logic [31:0] hit_queue [4][$];
  logic [24:0] range_queue [$];
  bit          ports_held;
  int          drives_before_hold = -1;
  longint      core_cycle;

  function automatic int queued_words();
    return hit_queue[0].size() + hit_queue[1].size() + hit_queue[2].size() + hit_queue[3].size()
           + range_queue.size();
  endfunction

  task automatic start_record(input int index);
    logic [95:0] record;
    logic [31:0] word;
    int          offset;
    int          stamp;
    record = case_records[index];
    stamp = tick_now();
    offset = case_hit_offset[index];
    for (int plane = 0; plane < 4; plane++) begin
      for (int j = 0; j < record_hits(record, plane); j++) begin
        word = case_hits[offset];
        offset++;
        hit_queue[plane].push_back({10'(stamp + int'($signed(word[31:22]))), word[21:0]});
      end
    end
    if (record[71]) range_queue.push_back({10'(stamp + int'($signed(record[55:52]))), record[70:56]});
    if (traffic_score) score_record(record);
    records_started++;
    if (records_started == mark_record) mark_time = $realtime;
  endtask

  task automatic step_traffic();
    logic [95:0] record;
    if (!traffic_running || traffic_paused) return;
    if (traffic_countdown > 0) traffic_countdown--;
    while (traffic_running && traffic_countdown == 0) begin
      record = case_records[traffic_next];
      if (!traffic_random && record[51] && tick_now() != int'(record[50:41])) break;
      start_record(traffic_next);
      if (traffic_random) begin
        traffic_next = random_range(traffic_first, traffic_end - 1);
        traffic_countdown = random_range(pace_low, pace_high);
      end else begin
        traffic_next++;
        if (traffic_next == traffic_end) begin
          traffic_repeats_left--;
          traffic_next = traffic_first;
          if (traffic_repeats_left == 0) traffic_running = 1'b0;
        end
        traffic_countdown = record_delay(case_records[traffic_next]);
      end
    end
  endtask

  task automatic drive_core_ports();
    if (drives_before_hold == 0) begin
      ports_held = 1'b1;
      drives_before_hold = -1;
    end
    for (int plane = 0; plane < 4; plane++) begin
      if (!ports_held && hit_queue[plane].size() > 0) begin
        hit_valid[plane] = 1'b1;
        hit_data[plane] = hit_queue[plane].pop_front();
      end else begin
        hit_valid[plane] = 1'b0;
        hit_data[plane] = random_word();
      end
    end
    if (!ports_held && range_queue.size() > 0) begin
      range_valid = 1'b1;
      range_data = range_queue.pop_front();
    end else begin
      range_valid = 1'b0;
      range_data = 25'(random_word());
    end
    if (drives_before_hold > 0) drives_before_hold--;
  endtask

  // Polled rather than wait(): the CORE strobe stops while CLK_TS is dead.
  task automatic wait_ports_empty();
    while (queued_words() != 0) #(5.0);
  endtask

  task automatic wait_traffic_done();
    while (traffic_running) #(5.0);
    wait_ports_empty();
  endtask

  task automatic wait_records(input int count);
    while (records_started < count) #(5.0);
  endtask

  // Start records [first, first + count) and return when every word has left the ports.
  task automatic run_records(input int first, input int count, input bit score, input int repeats = 1);
    traffic_first = first;
    traffic_next = first;
    traffic_end = first + count;
    traffic_repeats_left = repeats;
    traffic_random = 1'b0;
    traffic_score = score;
    traffic_countdown = record_delay(case_records[first]);
    traffic_running = 1'b1;
    wait_traffic_done();
    core_cycles(2);
  endtask

  task automatic start_random_traffic(input int first, input int count, input bit score);
    traffic_first = first;
    traffic_end = first + count;
    traffic_next = random_range(first, first + count - 1);
    traffic_random = 1'b1;
    traffic_score = score;
    traffic_countdown = random_range(pace_low, pace_high);
    traffic_running = 1'b1;
  endtask

  task automatic stop_traffic();
    traffic_running = 1'b0;
    wait_ports_empty();
    core_cycles(2);
  endtask

  // HISTOGRAM PORT
  int          ready_mode = READY_ALWAYS;
  int          ready_percent = 60;
  bit          ready_forced_low;
  bit          ready_hold_tail;               // refuse the last two words of a drain
  bit          drain_expected;
  int          drain_half;
  int          drain_index;
  int          drains_completed;
  int          drain_mismatches;
  longint      drain_command_cycle;             // core cycle as the accepted PROJ_CMD write starts
  longint      drain_first_cycle;               // core cycle of the first word taken
  int          skip_index = -1;                 // bin checked by the test itself
  logic [63:0] drained_words [BINS];
  bit          stability_waived;
  bit          held_previous;
  logic [63:0] previous_data;
  logic        previous_last;

  function automatic logic next_ready();
    if (ready_forced_low || ready_mode == READY_LOW) return 1'b0;
    if (ready_hold_tail && drain_expected && drain_index >= BINS - 2) return 1'b0;
    if (ready_mode == READY_ALWAYS) return 1'b1;
    return random_range(0, 99) < ready_percent;
  endfunction

  task automatic take_word(input logic [63:0] data, input logic last);
    if (!drain_expected) begin
      fail($sformatf("histogram word %h with no drain pending", data));
      return;
    end
    drained_words[drain_index] = data;
    if (drain_index == 0) drain_first_cycle = core_cycle;
    if (drain_index != skip_index && data !== expected_bins[drain_half][drain_index]) begin
      drain_mismatches++;
      if (drain_mismatches <= 5) begin
        fail($sformatf("half %s bin %0d (angle %0d, projection %0d) drained %h, expected %h",
                       drain_half ? "B" : "A", drain_index, drain_index >> 8, drain_index & 255,
                       data, expected_bins[drain_half][drain_index]));
      end
    end
    if (last !== (drain_index == BINS - 1)) begin
      fail($sformatf("hist_last is %b on word %0d", last, drain_index));
    end
    expected_bins[drain_half][drain_index] = '0;
    drain_index++;
    if (drain_index == BINS) begin
      drain_index = 0;
      drain_expected = 1'b0;
      drains_completed++;
      // The drain time of a half for the integration notes, where nothing held hist_ready low.
      if (ready_mode == READY_ALWAYS && !ready_hold_tail && !ready_forced_low) begin
        $display("NOTE drain of a half: %0d core cycles from the PROJ_CMD write to hist_last, %0d from the first word",
                 core_cycle - drain_command_cycle, core_cycle - drain_first_cycle);
      end
    end
  endtask

  task automatic sample_histogram_port();
    if (!checks_on) return;
    if (rst_n && hist_valid !== 1'b0 && hist_valid !== 1'b1) fail("hist_valid is unknown");
    if (!stability_waived && held_previous) begin
      if (hist_valid !== 1'b1 || hist_data !== previous_data || hist_last !== previous_last) begin
        fail("histogram word withdrawn or changed while hist_ready was low");
      end
    end
    if (hist_ready && hist_valid === 1'b1) take_word(hist_data, hist_last);
    held_previous = !stability_waived && hist_valid === 1'b1 && !hist_ready;
    previous_data = hist_data;
    previous_last = hist_last;
  endtask

  always begin
    @(core_strobe);
    core_cycle++;
    sample_histogram_port();
    #(LEAD + SETTLE);
    hist_ready = next_ready();
    step_traffic();
    drive_core_ports();
  end

  // APB MASTER
  // One process performs and checks every transfer, so that the transfer code is not copied into each caller.
  localparam int KIND_RAW    = 0;
  localparam int KIND_READ   = 1;
  localparam int KIND_WRITE  = 2;
  localparam int KIND_EXPECT = 3;

  bit          apb_busy;
  bit          hold_through_reset;             // keep the access going across presetn
  int          apb_reset_count;
  int          request_kind;
  bit          request_immediate;
  logic [11:0] request_address;
  logic [31:0] request_data;
  string       request_label;
  logic [31:0] result_rdata;
  int          result_outcome;
  int          result_wait_cycles;
  event        transfer_start;
  event        transfer_end;

  always @(negedge presetn) begin
    if (!hold_through_reset) begin
      apb_reset_count++;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  end

  always begin
    int resets_before;
    @(transfer_start);
    if (!request_immediate) begin
      @(pclk_strobe);
      #(LEAD + SETTLE);
    end
    resets_before = apb_reset_count;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = request_kind == KIND_WRITE || (request_kind == KIND_RAW && request_label == "write");
    apb_paddr = request_address;
    apb_pwdata = apb_pwrite ? request_data : random_word();
    @(pclk_strobe);
    #(LEAD + SETTLE);
    if (apb_reset_count == resets_before) apb_penable = 1'b1;
    result_wait_cycles = 0;
    result_rdata = 'x;
    result_outcome = APB_NO_ANSWER;
    forever begin
      @(pclk_strobe);
      if (apb_reset_count != resets_before || (!presetn && !hold_through_reset)) begin
        result_outcome = APB_ABANDONED;
        break;
      end
      if (!presetn && apb_pready !== 1'b0) fail("apb_pready not low while presetn is asserted");
      else if (apb_pready === 1'b1) begin
        result_rdata = apb_prdata;
        result_outcome = (apb_pslverr === 1'b1) ? APB_ERROR : APB_OKAY;
        if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) fail("apb_pslverr unknown with apb_pready");
        break;
      end
      result_wait_cycles++;
      if (result_wait_cycles > APB_GIVE_UP) break;
    end
    #(LEAD + SETTLE);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if ((result_outcome == APB_ERROR || (result_outcome == APB_OKAY && apb_pwrite)) && result_rdata !== '0) begin
      fail($sformatf("apb_prdata %h on a write or with PSLVERR", result_rdata));
    end
    if (result_outcome == APB_NO_ANSWER) begin
      fail($sformatf("no APB answer at %h after %0d cycles", request_address, result_wait_cycles));
    end else if (request_kind != KIND_RAW && result_outcome != APB_OKAY) begin
      fail($sformatf("%s of %h ended with outcome %0d", request_kind == KIND_WRITE ? "write" : "read",
                     request_address, result_outcome));
    end else if (request_kind == KIND_EXPECT && result_rdata !== request_data) begin
      fail($sformatf("%s at %h reads %h, expected %h", request_label, request_address, result_rdata, request_data));
    end
    apb_pwrite = 1'b0;
    ->transfer_end;
  end

  task automatic apb_request(input int kind, input logic [11:0] address, input logic [31:0] data,
                             input string label, input bit immediate = 1'b0);
    if (apb_busy) fail("two processes on the APB master");
    apb_busy = 1'b1;
    request_kind = kind;
    request_address = address;
    request_data = data;
    request_label = label;
    request_immediate = immediate;
    ->transfer_start;
    @(transfer_end);
    apb_busy = 1'b0;
  endtask

  // With immediate set, the setup phase starts now instead of just after the next PCLK edge.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output int outcome, output int wait_cycles,
                              input bit immediate = 1'b0);
    apb_request(KIND_RAW, address, wdata, write ? "write" : "read", immediate);
    rdata = result_rdata;
    outcome = result_outcome;
    wait_cycles = result_wait_cycles;
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    apb_request(KIND_READ, address, '0, "");
    data = result_rdata;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    apb_request(KIND_WRITE, address, data, "");
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    apb_request(KIND_EXPECT, address, expected, what);
  endtask

  function automatic logic [11:0] counter_address(input int k);
    return ADDRESS_COUNTERS + 12'(4 * k);
  endfunction

  task automatic read_status(output logic [31:0] status);
    register_read(ADDRESS_STATUS, status);
  endtask

  task automatic check_counters(input int mask);
    logic [31:0] value;
    for (int k = 0; k < COUNTERS; k++) begin
      if (mask[k]) begin
        register_read(counter_address(k), value);
        if (value !== 32'(expected_counter[k])) begin
          fail($sformatf("counter %0d reads %0d, expected %0d", k, value, expected_counter[k]));
        end
      end
    end
  endtask

  // CONFIGURATION AND STATUS
  task automatic write_checked(input logic [11:0] address, input logic [31:0] data, input logic [31:0] mask);
    register_write(address, data);
    expect_register(address, data & mask, "readback");
  endtask

  task automatic configure_case();
    write_checked(ADDRESS_WINDOW, case_config[0], 32'h0000_03FF);
    write_checked(ADDRESS_TIMEOUT, case_config[1], 32'h0000_00FF);
    write_checked(ADDRESS_CUT, case_config[2], 32'h01FF_FFFF);
    write_checked(ADDRESS_LEVER, case_config[3], 32'h0FFF_0FFF);
  endtask

  task automatic set_control(input bit run, input bit table_loaded);
    logic [31:0] status;
    write_checked(ADDRESS_CTRL, {30'd0, table_loaded, run}, 32'h3);
    read_status(status);
    if (status[STATUS_TABLE_LOADED] !== table_loaded) fail("STATUS.table_loaded does not follow CTRL");
  endtask

  task automatic load_table();
    $readmemh({CASES, "table.hex"}, table_words);
    register_write(ADDRESS_TABLE_ADDR, 32'h0);
    for (int i = 0; i < 1024; i++) register_write(ADDRESS_TABLE_DATA, table_words[i]);
    expect_register(ADDRESS_TABLE_ADDR, 32'h0, "TABLE_ADDR after 1024 writes");
  endtask

  task automatic check_table();
    logic [31:0] data;
    int mismatches;
    mismatches = 0;
    register_write(ADDRESS_TABLE_ADDR, 32'h0);
    for (int i = 0; i < 1024; i++) begin
      register_read(ADDRESS_TABLE_DATA, data);
      if (data !== table_words[i]) begin
        mismatches++;
        if (mismatches <= 3) fail($sformatf("table word %0d reads %h, loaded %h", i, data, table_words[i]));
      end
    end
  endtask

  task automatic wait_clear_done();
    logic [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      read_status(status);
      if (status[STATUS_CLEAR_DONE] === 1'b1) return;
    end
    fail("STATUS.clear_done never set after rst_n");
  endtask

  task automatic expect_idle_status(input bit table_loaded, input int active_half);
    logic [31:0] status;
    logic [31:0] expected;
    expected = 32'h0;
    expected[STATUS_CLEAR_DONE] = 1'b1;
    expected[STATUS_PIPELINE_IDLE] = 1'b1;
    expected[STATUS_ACTIVE_HALF] = active_half[0];
    expected[STATUS_IDLE_DRAINED] = 1'b1;
    expected[STATUS_TABLE_LOADED] = table_loaded;
    expected[STATUS_MODE_LO] = clk_sel_lo;
    read_status(status);
    if (status !== expected) fail($sformatf("STATUS reads %h, expected %h", status, expected));
  endtask

  // Wait until every offered history has left the pipeline, judged from STATUS and the counters.
  task automatic wait_quiet();
    logic [31:0] status;
    logic [31:0] histories;
    logic [31:0] rejected;
    logic [31:0] incomplete;
    core_cycles(8);
    for (int poll = 0; poll < 300; poll++) begin
      read_status(status);
      register_read(counter_address(HISTORIES), histories);
      register_read(counter_address(REJECTED), rejected);
      register_read(counter_address(INCOMPLETE), incomplete);
      if (status[STATUS_PIPELINE_IDLE] === 1'b1 && histories == expected_counter[HISTORIES]
          && rejected == expected_counter[REJECTED] && incomplete == expected_counter[INCOMPLETE]) return;
    end
    fail($sformatf("pipeline never settled: status %h, histories %0d/%0d, rejected %0d/%0d, incomplete %0d/%0d",
                   status, histories, expected_counter[HISTORIES], rejected, expected_counter[REJECTED],
                   incomplete, expected_counter[INCOMPLETE]));
  endtask

  // PROJECTION CHANGE
  task automatic request_change(input bit accepted);
    logic [31:0] error;
    if (accepted) begin
      if (drain_expected) fail("bench issued an accepted change with a drain still pending");
      drain_half = bench_half;
      drain_index = 0;
      drain_mismatches = 0;
      drain_expected = 1'b1;
      drain_command_cycle = core_cycle;
      bench_half ^= 1;
    end
    register_write(ADDRESS_PROJ_CMD, 32'h1);
    if (!accepted) begin
      register_read(ADDRESS_ERROR, error);
      if (error[0] !== 1'b1) fail("refused projection change did not set ERROR.change_refused");
    end
  endtask

  task automatic wait_drain();
    logic [31:0] status;
    longint start;
    start = core_cycle;
    while (drain_expected && core_cycle - start < 40000) core_cycles(16);
    if (drain_expected) begin
      fail($sformatf("drain stopped after %0d of %0d words", drain_index, BINS));
      drain_expected = 1'b0;
      return;
    end
    for (int poll = 0; poll < 50; poll++) begin
      read_status(status);
      if (status[STATUS_IDLE_DRAINED] === 1'b1 && status[STATUS_READOUT_BUSY] === 1'b0) break;
    end
    if (status[STATUS_IDLE_DRAINED] !== 1'b1) fail("STATUS.idle_drained not set after the drain");
    if (status[STATUS_ACTIVE_HALF] !== bench_half[0]) fail("STATUS.active_half does not match the change");
  endtask

  task automatic change_and_drain();
    request_change(1'b1);
    wait_drain();
  endtask

  // Both skid entries are full once the readout has requested and zeroed every word, and the readout
  // must still report busy until the port has taken them.
  task automatic change_and_drain_held_tail();
    logic [31:0] status;
    longint start;
    ready_hold_tail = 1'b1;
    request_change(1'b1);
    start = core_cycle;
    while (drain_expected && drain_index < BINS - 2 && core_cycle - start < 40000) core_cycles(16);
    core_cycles(64);
    read_status(status);
    if (drain_index != BINS - 2) fail($sformatf("drain at word %0d while the tail is held", drain_index));
    if (status[STATUS_READOUT_BUSY] !== 1'b1) fail("STATUS.readout_busy low with the last two words held at the port");
    ready_hold_tail = 1'b0;
    wait_drain();
  endtask

  // RESETS
  real core_reset_fall;
  real core_reset_rise;
  real pt_reset_fall;

  task automatic reset_core_view();
    clear_scoreboard();
    drain_expected = 1'b0;
    drain_index = 0;
    held_previous = 1'b0;
    traffic_score = 1'b0;
    if (!offer_through_reset) begin
      traffic_running = 1'b0;
      for (int plane = 0; plane < 4; plane++) hit_queue[plane].delete();
      range_queue.delete();
    end
  endtask

  task automatic pulse_core_reset(input real length);
    rst_n = 1'b0;
    core_reset_fall = $realtime;
    reset_core_view();
    #(length);
    rst_n = 1'b1;
    core_lo = clk_sel_lo;
  endtask

  task automatic pulse_apb_reset(input real length);
    presetn = 1'b0;
    #(length);
    presetn = 1'b1;
  endtask

  task automatic pulse_pt_reset(input real length);
    rst_pt_n = 1'b0;
    pt_reset_fall = $realtime;
    #(0.1);
    if (pt_checks_on && {pt_out_valid, pt_out_data} !== '0) fail("pass-through outputs not low at once on rst_pt_n");
    #(length - 0.1);
    rst_pt_n = 1'b1;
  endtask

  // Assert offset + 0.5 ns after a CLK_PT edge (offset 0 to 15), so that the release after 64 ns stays clear
  // of the sampling strobe.
  task automatic pulse_pt_reset_aligned(input real offset);
    @(pt_strobe);
    #(LEAD + 0.5 + offset);
    pulse_pt_reset(64.0);
  endtask

  always @(osc_strobe) begin
    if (checks_on && !rst_n && $realtime - core_reset_fall > 1.0 && hist_valid !== 1'b0) begin
      fail("hist_valid high while rst_n is asserted");
    end
  end

  always @(pclk_strobe) begin
    if (checks_on && !test_mode && scan_out !== 8'h00) fail($sformatf("scan_out is %h outside test mode", scan_out));
  end

  // PASS-THROUGH
  logic [128:0] pt_sent [64];
  longint       pt_edge;
  longint       pt_tolerant_until;
  longint       pt_forbidden_edge = -1;
  logic [128:0] pt_forbidden;
  bit           pt_checks_on;
  int           pt_markers;
  int           pt_words_checked;

  bit           pt_marker_pending;
  bit           pt_driven;                      // this cycle's input already driven

  // The word sampled at the first CLK_PT edge after rst_pt_n rises carries a marker that must never come out.
  always @(posedge rst_pt_n) begin
    pt_forbidden = {1'b1, 32'hF125_7CE1, 32'(pt_markers), random_word(), random_word()};
    pt_markers++;
    pt_forbidden_edge = pt_edge + 3;
    pt_tolerant_until = pt_edge + 5;
    if (pt_driven) begin
      {pt_in_valid, pt_in_data} = pt_forbidden;
      pt_sent[6'(pt_edge + 1)] = pt_forbidden;
    end else begin
      pt_marker_pending = 1'b1;
    end
  end

  task automatic check_passthrough();
    logic [128:0] observed;
    logic [128:0] expected;
    observed = {pt_out_valid, pt_out_data};
    expected = pt_sent[6'(pt_edge - 2)];
    if (!pt_checks_on) return;
    if (!rst_pt_n) begin
      if (observed !== '0) fail("pass-through outputs not low during rst_pt_n");
      return;
    end
    if (pt_edge == pt_forbidden_edge && observed === pt_forbidden) begin
      fail("pass-through word offered in the first CLK_PT cycle after rst_pt_n was delivered");
    end
    if (pt_edge <= pt_tolerant_until) begin
      if (observed !== '0 && observed !== expected) fail("pass-through output wrong just after rst_pt_n");
    end else if (observed !== expected) begin
      fail($sformatf("pass-through output %h, expected %h", observed, expected));
    end else begin
      pt_words_checked++;
    end
  endtask

  always begin
    @(pt_strobe);
    pt_edge++;
    pt_driven = 1'b0;
    check_passthrough();
    #(LEAD + SETTLE);
    if (pt_marker_pending) begin
      {pt_in_valid, pt_in_data} = pt_forbidden;
      pt_marker_pending = 1'b0;
    end else begin
      {pt_in_valid, pt_in_data} = {random_range(0, 9) < 7, random_word(), random_word(), random_word(), random_word()};
    end
    pt_sent[6'(pt_edge + 1)] = {pt_in_valid, pt_in_data};
    pt_driven = 1'b1;
  end

  // CLOCK SWITCH AS A NEIGHBOUR SEES IT
  real switch_time = -1.0e6;
  bit  switch_window;
  real hold_from;                               // hist_valid must be low in this window
  real hold_to;

  // Offer words for one more CORE cycle after the select changes, stop taking at once, and resume 16 CLK_OSC
  // cycles (the longest switch) plus 32 cycles of the new clock later.
  task automatic switch_mode(input bit to_lo, input bit clock_dead = 1'b0);
    real new_period;
    while ($realtime - switch_time < 64.0 * 2.0 * OSC_HALF + 20.0) #(5.0);
    if (!clock_dead) begin
      @(core_strobe);
      #(LEAD + SETTLE + 0.5);
      drives_before_hold = 1;
    end else begin
      ports_held = 1'b1;
    end
    ready_forced_low = 1'b1;
    hist_ready = 1'b0;
    stability_waived = 1'b1;
    held_previous = 1'b0;
    traffic_paused = 1'b1;
    clk_sel_lo = to_lo;
    switch_time = $realtime;

    // With both clocks running the hold starts within 3 old CORE cycles; with CLK_TS dead, within 3 cycles
    // of the restart, which comes at most 16 CLK_OSC cycles after the change.
    hold_from = switch_time + (clock_dead ? 19.0 * 2.0 * OSC_HALF : 4.0 * core_period()) + 1.0;
    hold_to = switch_time + 32.0 * (to_lo ? 2.0 * OSC_HALF : 2.0 * TS_HALF);
    switch_window = 1'b1;
    #(16.0 * 2.0 * OSC_HALF);
    core_lo = to_lo;
    new_period = core_period();
    #(32.0 * new_period);
    @(core_strobe);
    #(LEAD + SETTLE - 0.5);
    ports_held = 1'b0;
    drives_before_hold = -1;
    traffic_paused = 1'b0;
    ready_forced_low = 1'b0;
    stability_waived = 1'b0;
    switch_window = 1'b0;
  endtask

  always @(osc_strobe) begin
    if (switch_window && $realtime > hold_from && $realtime < hold_to && hist_valid !== 1'b0) begin
      fail("hist_valid high inside the switch hold");
    end
  end

  task automatic expect_mode(input bit lo);
    logic [31:0] status;
    read_status(status);
    if (status[STATUS_MODE_LO] !== lo) fail($sformatf("STATUS.mode_lo reads %b after the switch", status[STATUS_MODE_LO]));
    if (status[STATUS_PORT_HOLD] !== 1'b0) fail("STATUS.port_hold still set after the switch hold");
  endtask

  // POWER-UP
  // The resets are first held high with the clocks running, so that every reset synchronizer has risen
  // before the resets fall. A simulator that starts flops at 0 would otherwise see no reset edge inside
  // the block, and CORE is gated off while rst_n is low.
  task automatic power_up(input bit lo);
    clk_sel_lo = lo;
    core_lo = lo;
    rst_n = 1'b1;
    presetn = 1'b1;
    rst_pt_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    hist_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    pt_in_valid = 1'b0;
    pt_in_data = '0;
    range_valid = 1'b0;
    range_data = '0;
    for (int plane = 0; plane < 4; plane++) begin
      hit_valid[plane] = 1'b0;
      hit_data[plane] = '0;
    end
    clear_scoreboard();
    #400.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    rst_pt_n = 1'b0;
    core_reset_fall = $realtime;
    pt_reset_fall = $realtime;
    #100.0;
    @(pt_strobe);
    #(LEAD + 5.0);
    rst_pt_n = 1'b1;
    pt_checks_on = 1'b1;
    #(200.0);
    presetn = 1'b1;
    #(50.0);
    rst_n = 1'b1;
    core_reset_rise = $realtime;
    checks_on = 1'b1;
    wait_clear_done();
    expect_idle_status(1'b0, 0);
  endtask

  task automatic start_case(input string records_name, input string config_name, input bit with_table = 1'b1);
    load_case(records_name, config_name);
    configure_case();
    if (with_table) load_table();
    set_control(1'b1, 1'b1);
  endtask

  // THROUGHPUT
  real history_sample_time  [20000];
  int  history_sample_value [20000];
  int  history_samples;

  // Binned histories show only in the HISTORIES counter, so it is read back to back over APB, about one
  // read per 5 PCLK cycles, and each value is stamped at the middle of its access. The time of history N
  // is interpolated between the two samples around it. The synchronizer latency of a read is nearly the
  // same for every sample and cancels in the difference of two such times.
  task automatic sample_histories(input int target);
    logic [31:0] value;
    real started;
    history_samples = 0;
    while (history_samples < 20000) begin
      started = $realtime;
      register_read(counter_address(HISTORIES), value);
      history_sample_time[history_samples] = (started + $realtime) / 2.0;
      history_sample_value[history_samples] = int'(value);
      history_samples++;
      if (int'(value) >= target) return;
    end
    fail("HISTORIES never reached the number of offered events");
  endtask

  function automatic real crossing_time(input int count);
    for (int i = 1; i < history_samples; i++) begin
      if (history_sample_value[i] >= count) begin
        return history_sample_time[i - 1]
               + (history_sample_time[i] - history_sample_time[i - 1])
                 * real'(count - history_sample_value[i - 1])
                 / real'(history_sample_value[i] - history_sample_value[i - 1]);
      end
    end
    return history_sample_time[history_samples - 1];
  endfunction

  task automatic measure_throughput(input int counted, input bit figure);
    real first;
    real last;
    real cycles_per_history;
    real latency;
    first = crossing_time(100);
    last = crossing_time(counted - 100);
    cycles_per_history = (last - first) / core_period() / real'(counted - 200);
    latency = (crossing_time(counted) - mark_time) / core_period();
    note($sformatf("%0d samples of HISTORIES, history %0d done %0.1f core cycles after its event was offered",
                   history_samples, counted, latency));
    if (figure) $display("FIGURE cycles_per_history %0.3f", cycles_per_history);
    else note($sformatf("cycles per history %0.3f", cycles_per_history));
    if (latency > 400.0) fail($sformatf("last counted history took %0.1f core cycles", latency));
  endtask

  task automatic throughput_run(input int first, input int count, input int counted, input bit figure);
    mark_record = counted;
    fork
      run_records(first, count, 1'b1);
      sample_histories(count);
    join
    wait_quiet();
    measure_throughput(counted, figure);
  endtask

  // TESTS
  real watchdog_ns = 4.0e6;

  task automatic test_workload();
    phase = "workload setup";
    power_up(1'b0);
    start_case("workload", "workload");
    phase = "workload traffic";
    throughput_run(0, case_record_count, int'(case_config[26]), 1'b1);
    add_case_fixed_counters();
    check_counters(ALL_COUNTERS);
    compare_with_model(bench_half);
    phase = "workload drain";
    change_and_drain();
    expect_register(ADDRESS_ERROR, 32'h0, "ERROR");
    expect_idle_status(1'b1, 1);
  endtask

  task automatic test_lo();
    phase = "lo setup";
    power_up(1'b1);
    start_case("workload", "prefix");
    phase = "lo traffic";
    throughput_run(0, case_record_count, int'(case_config[26]), 1'b0);
    add_case_fixed_counters();
    check_counters(ALL_COUNTERS);
    compare_with_model(bench_half);
    phase = "lo drain";
    ready_mode = READY_RANDOM;
    change_and_drain();
    expect_register(ADDRESS_ERROR, 32'h0, "ERROR");
    expect_idle_status(1'b1, 1);
  endtask

  task automatic test_clear();
    int aged [5];
    phase = "clear setup";
    power_up(1'b0);
    start_case("workload", "workload");

    phase = "clear reset mid-run";
    offer_through_reset = 1'b1;
    fork
      begin
        traffic_first = 2000;
        traffic_next = 2000;
        traffic_end = 2400;
        traffic_repeats_left = 1;
        traffic_random = 1'b0;
        traffic_score = 1'b1;
        traffic_countdown = 3;
        traffic_running = 1'b1;
      end
      begin
        wait_records(230);
        core_cycles(1);
        #(3.3);
        pulse_core_reset(200.0);
        offer_through_reset = 1'b0;
        stop_traffic();
      end
    join
    note($sformatf("rst_n asserted after %0d records", records_started));

    phase = "clear after reset";
    wait_clear_done();
    expect_idle_status(1'b0, 0);
    expect_register(ADDRESS_CTRL, 32'h0, "CTRL after rst_n");
    expect_register(ADDRESS_WINDOW, 32'd4, "WINDOW after rst_n");
    check_counters(ALL_COUNTERS);

    phase = "clear without table";
    configure_case();
    set_control(1'b1, 1'b0);
    run_records(0, 5, 1'b0);
    core_cycles(600);
    expect_register(counter_address(EVENTS), 32'h0, "EVENTS before the table is loaded");
    expect_register(counter_address(HISTORIES), 32'h0, "HISTORIES before the table is loaded");
    for (int plane = 0; plane < 5; plane++) aged[plane] = 0;
    for (int i = 0; i < 5; i++) begin
      for (int plane = 0; plane < 4; plane++) aged[plane] += record_hits(case_records[i], plane);
      aged[4] += int'(case_records[i][71]);
    end

    phase = "clear after reload";
    load_table();
    set_control(1'b1, 1'b1);
    core_cycles(50);
    for (int plane = 0; plane < 4; plane++) bump(AGED0 + plane, aged[plane]);
    bump(RANGE_AGED, aged[4]);
    check_counters(ALL_COUNTERS);
    load_case("workload", "prefix");
    run_records(0, case_record_count, 1'b1);
    wait_quiet();
    check_counters(ALL_COUNTERS);
    compare_with_model(bench_half);
    change_and_drain();
    change_and_drain();
    expect_register(ADDRESS_ERROR, 32'h0, "ERROR");
  endtask

  // One hit offered with the builder stopped, aged ticks measured to the step of its plane's count seen over APB.
  // Polling starts 270 ticks after the offer, so that the first read ends just before the 320-tick bound. A read
  // takes about 37 ticks, and polls from the offer on can land past the bound even when the drop came 60 ticks early.
  task automatic probe_age(input int plane, input int reset_phase, output int age);
    logic [31:0] count_start;
    logic [31:0] count_now;
    real offered;
    register_read(counter_address(AGED0 + plane), count_start);
    while ($rtoi(($realtime - core_reset_rise) / 10.0) % 64 != reset_phase) core_cycles(1);
    offered = $realtime;
    hit_queue[plane].push_back({10'(tick_now()), 11'd1000, 11'd1000});
    #(2700.0);
    do register_read(counter_address(AGED0 + plane), count_now);
    while (count_now == count_start && $realtime - offered < 6000.0);
    age = $rtoi(($realtime - offered) / 10.0);
    if (count_now != count_start + 1) begin
      fail($sformatf("plane %0d probe hit at reset phase %0d not aged after %0d ticks", plane, reset_phase, age));
    end
    if (age < 320) fail($sformatf("plane %0d probe hit at reset phase %0d aged after only %0d ticks", plane, reset_phase, age));
    bump(AGED0 + plane);
  endtask

  // AGE MARKS AROUND THE BUILDER
  // A trial offers two range words without hits and then the probe word. The first two open empty events
  // that stay open for their timeout, so the builder reaches the probe word a fixed number of cycles after
  // it arrived, close to the tick that drops it. Whether it opens its own event or is dropped depends only
  // on the trial's phase in the 64-cycle mark interval, never on the write pointer that the marks hold.
  localparam int MARK_HOLD  = 170;              // event timeout, which puts the probe near its drop
  localparam int MARK_SHORT = 150;              // probe opened before it is 320 ticks old
  localparam int MARK_LONG  = 200;              // probe at least 400 ticks old when the builder is free

  longint mark_base;
  int     range_written;                        // range words written since rst_n, modulo 1024
  int     mark_outcome [64];                    // per phase: -1 not run, else 4 * used + range words dropped

  task automatic read_trial_counters(output int values [4]);
    logic [31:0] value;
    register_read(counter_address(EVENTS), value);
    values[0] = int'(value);
    register_read(counter_address(INCOMPLETE), value);
    values[1] = int'(value);
    register_read(counter_address(RANGE_AGED), value);
    values[2] = int'(value);
    register_read(counter_address(AGED0), value);
    values[3] = int'(value);
  endtask

  // With a timeout of 0 an empty event closes in the cycle after it opens.
  task automatic pump_range_words(input int count);
    register_write(ADDRESS_TIMEOUT, 32'd0);
    for (int i = 0; i < count; i++) begin
      range_queue.push_back({10'(tick_now()), 15'(i)});
      core_cycles(2);
    end
    core_cycles(8);
    bump(INCOMPLETE, count);
    range_written = (range_written + count) % 1024;
    expect_register(counter_address(INCOMPLETE), 32'(expected_counter[INCOMPLETE]), "INCOMPLETE after the empty events");
  endtask

  // The probe word is the third of the trial, and the mark after it holds its index plus one.
  task automatic pump_to_mark(input int mark);
    pump_range_words((mark - 3 - range_written + 2048) % 1024);
  endtask

  task automatic align_mark_phase(input int offset);
    do begin
      @(core_strobe);
      #(LEAD);
    end while ((core_cycle - mark_base) % 64 != longint'(offset));
  endtask

  task automatic mark_trial(input int offset, input int hold, input int index, output int outcome);
    logic [95:0] record;
    int          before_trial [4];
    int          after_trial [4];
    int          events;
    int          dropped;
    int          hits_aged;
    logic [9:0]  stamp;
    int          hit;
    record = case_records[index];
    register_write(ADDRESS_TIMEOUT, 32'(hold));
    read_trial_counters(before_trial);

    align_mark_phase(offset);
    stamp = 10'(tick_now());
    range_queue.push_back({stamp - 10'd100, 15'h0123});
    range_queue.push_back({stamp - 10'd100, 15'h0456});
    range_queue.push_back({stamp, record[70:56]});
    range_written = (range_written + 3) % 1024;

    // The probe's hits come once the second empty event has closed, each followed by a later hit that
    // closes the probe's event at once. Hits left behind are dropped by the age bound before the next trial.
    core_cycles(2 * hold + 20);
    hit = case_hit_offset[index];
    for (int plane = 0; plane < 4; plane++) begin
      hit_queue[plane].push_back({stamp, case_hits[hit][21:0]});
      hit_queue[plane].push_back({stamp + 10'd64, case_hits[hit][21:0]});
      hit++;
    end
    core_cycles(420);

    read_trial_counters(after_trial);
    events = after_trial[0] - before_trial[0];
    dropped = after_trial[2] - before_trial[2];
    hits_aged = after_trial[3] - before_trial[3];
    outcome = 4 * events + dropped;
    if (after_trial[1] - before_trial[1] != 2) begin
      fail($sformatf("phase %0d: %0d empty events, expected 2", offset, after_trial[1] - before_trial[1]));
    end

    // A word that has opened an event is still dropped if it ages before the event closes, and is then
    // counted both ways, so a used probe may come with one or two range words dropped.
    if (events == 1) begin
      if (hits_aged != 1) fail($sformatf("phase %0d: probe used but %0d plane-0 hits dropped", offset, hits_aged));
      if (dropped > 2) fail($sformatf("phase %0d: %0d range words dropped", offset, dropped));
      score_record(record);
    end else begin
      if (events != 0) fail($sformatf("phase %0d: %0d complete events from one probe", offset, events));
      if (hits_aged != 2) fail($sformatf("phase %0d: probe dropped but %0d plane-0 hits dropped", offset, hits_aged));
      if (dropped < 1 || dropped > 2) fail($sformatf("phase %0d: probe dropped with %0d range words dropped", offset, dropped));
    end
    bump(INCOMPLETE, 2);
    bump(RANGE_AGED, dropped);
    for (int plane = 0; plane < 4; plane++) bump(AGED0 + plane, hits_aged);
  endtask

  // Records 10 to 14 of the backlog case are complete events with one hit per plane.
  task automatic calibration_trial(input int offset);
    if (mark_outcome[offset] < 0) mark_trial(offset, MARK_HOLD, 10 + offset % 5, mark_outcome[offset]);
  endtask

  function automatic bit probe_used(input int offset);
    return mark_outcome[offset] >= 4;
  endfunction

  // Find the first phase after start whose probe fate differs from that at start, within step phases.
  task automatic find_flip(input int start, input int step, output int flip);
    int low;
    int high;
    low = start;
    high = start + step;
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      calibration_trial(middle % 64);
      if (probe_used(middle % 64) == probe_used(start % 64)) low = middle;
      else high = middle;
    end
    flip = high % 64;
  endtask

  task automatic test_age_marks();
    int flips [2];
    int found;
    int outcome;
    int counts [4];
    load_case("backlog", "backlog");
    mark_base = core_cycle;
    read_trial_counters(counts);
    range_written = (counts[0] + counts[1] + counts[2]) % 1024;
    foreach (mark_outcome[k]) mark_outcome[k] = -1;

    // Probe fate over the interval, in steps of 8 phases, then each flip to the exact phase.
    for (int offset = 0; offset < 64; offset += 8) calibration_trial(offset);
    found = 0;
    for (int offset = 0; offset < 64; offset += 8) begin
      if (probe_used(offset) != probe_used((offset + 8) % 64)) begin
        if (found < 2) find_flip(offset, 8, flips[found]);
        found++;
      end
    end
    if (found != 2) begin
      fail($sformatf("probe fate changes %0d times over the mark interval, expected twice", found));
      return;
    end
    note($sformatf("probe fate changes at phases %0d and %0d", flips[0], flips[1]));

    // The same phases with marks of opposite bit patterns.
    for (int region = 0; region < 2; region++) begin
      pump_to_mark(region == 0 ? 10'h155 : 10'h2AA);
      for (int k = 0; k < 4; k++) begin
        int offset;
        offset = (flips[k / 2] + 63 + k % 2) % 64;
        mark_trial(offset, MARK_HOLD, 10 + k, outcome);
        if (outcome != mark_outcome[offset]) begin
          fail($sformatf("phase %0d with marks near %h: outcome %0d, %0d with other marks", offset,
                         region == 0 ? 10'h155 : 10'h2AA, outcome, mark_outcome[offset]));
        end
      end
    end

    // Either side of the age bound, at a phase next to a flip.
    mark_trial(flips[0], MARK_SHORT, 14, outcome);
    if (outcome < 4) fail("probe dropped although the builder reached it before it was 320 ticks old");
    mark_trial(flips[0], MARK_LONG, 14, outcome);
    if (outcome >= 4) fail("probe used although the builder reached it after it was 384 ticks old");
  endtask

  task automatic test_age();
    int age_before_mark;
    int age_after_mark;
    phase = "age setup";
    power_up(1'b0);
    start_case("age", "age");

    // CORE starts about 11 cycles after rst_n rises, so in HI the marks fall near reset phase 10 of every
    // 64 ticks. A hit offered just after a mark is dropped one interval later than one offered just before.
    // Each plane keeps its own ring of marks.
    phase = "age mark phase";
    set_control(1'b0, 1'b1);
    for (int plane = 0; plane < 4; plane++) begin
      probe_age(plane, 0, age_before_mark);
      probe_age(plane, 16, age_after_mark);
      if (age_after_mark - age_before_mark < 32) begin
        fail($sformatf("plane %0d hits offered before and after a mark aged in %0d and %0d ticks", plane,
                       age_before_mark, age_after_mark));
      end
    end
    set_control(1'b1, 1'b1);

    phase = "age sparse";
    run_records(0, case_record_count, 1'b1);
    wait_quiet();
    add_case_fixed_counters();
    check_counters(ALL_COUNTERS);
    compare_with_model(bench_half);
    ready_mode = READY_RANDOM;
    change_and_drain();

    phase = "age backlog";
    load_case("backlog", "backlog");
    configure_case();
    set_control(1'b0, 1'b1);
    run_records(0, case_record_count, 1'b1);
    set_control(1'b1, 1'b1);
    wait_quiet();
    add_case_fixed_counters();
    check_counters(ALL_COUNTERS);
    compare_with_model(bench_half);
    change_and_drain();

    phase = "age marks";
    test_age_marks();
    check_counters(ALL_COUNTERS);
    register_write(ADDRESS_TIMEOUT, case_config[1]);
    change_and_drain();

    phase = "age stray count saturation";
    load_case("strays", "strays");
    configure_case();
    run_records(0, case_record_count, 1'b1, int'(case_config[6]));
    wait_quiet();
    check_counters(ALL_COUNTERS);
    expect_register(counter_address(STRAY), 32'hFFFF, "stray count after 65,664 strays");
    expect_register(ADDRESS_ERROR, 32'h0, "ERROR");
  endtask

  task automatic test_edges();
    logic [31:0] overflow;
    logic [31:0] aged;
    logic [31:0] range_overflow;
    logic [31:0] range_aged;
    phase = "edges table";
    power_up(1'b0);
    load_table();
    check_table();
    register_write(ADDRESS_TABLE_ADDR, 32'h3FE);
    register_write(ADDRESS_TABLE_DATA, 32'hFFFF_FFFF);
    register_write(ADDRESS_TABLE_DATA, 32'h0000_0000);
    expect_register(ADDRESS_TABLE_ADDR, 32'h0, "TABLE_ADDR after wrapping");
    register_write(ADDRESS_TABLE_DATA, 32'hA5A5_5A5A);
    register_write(ADDRESS_TABLE_ADDR, 32'h3FE);
    expect_register(ADDRESS_TABLE_DATA, 32'hFFFF_FFFF, "table word 1022");
    expect_register(ADDRESS_TABLE_DATA, 32'h0000_0000, "table word 1023");
    expect_register(ADDRESS_TABLE_DATA, 32'hA5A5_5A5A, "table word 0");
    expect_register(ADDRESS_TABLE_ADDR, 32'h1, "TABLE_ADDR after reads");
    register_write(ADDRESS_TABLE_ADDR, 32'h3FE);
    register_write(ADDRESS_TABLE_DATA, table_words[1022]);
    register_write(ADDRESS_TABLE_DATA, table_words[1023]);
    register_write(ADDRESS_TABLE_DATA, table_words[0]);

    phase = "edges overflow";
    load_case("overflow", "overflow");
    configure_case();
    set_control(1'b0, 1'b1);
    run_records(0, case_record_count, 1'b0);
    register_read(counter_address(OVERFLOW0), overflow);
    register_read(counter_address(RANGE_OVERFLOW), range_overflow);
    if (overflow != 300 - 256) fail($sformatf("plane 0 overflow count %0d for 300 words into 256", overflow));
    if (range_overflow != 20 - 16) fail($sformatf("range overflow count %0d for 20 words into 16", range_overflow));
    core_cycles(600);
    set_control(1'b1, 1'b1);
    core_cycles(400);
    register_read(counter_address(AGED0), aged);
    register_read(counter_address(RANGE_AGED), range_aged);
    if (overflow + aged != 300) fail($sformatf("plane 0 overflow %0d plus aged %0d is not 300", overflow, aged));
    if (range_overflow + range_aged != 20) fail($sformatf("range overflow %0d plus aged %0d is not 20", range_overflow, range_aged));
    bump(OVERFLOW0, int'(overflow));
    bump(AGED0, int'(aged));
    bump(RANGE_OVERFLOW, int'(range_overflow));
    bump(RANGE_AGED, int'(range_aged));
    check_counters(ALL_COUNTERS);

    phase = "edges window and cut";
    load_case("edges", "edges");
    configure_case();
    ready_mode = READY_RANDOM;
    run_records(0, case_record_count, 1'b1);
    wait_quiet();
    check_counters(ALL_COUNTERS);
    compare_with_model(bench_half);
    change_and_drain();

    phase = "edges second lane";
    load_case("lanes", "lanes");
    configure_case();
    run_records(0, case_record_count, 1'b1);
    wait_quiet();
    check_counters(ALL_COUNTERS);
    compare_with_model(bench_half);
    change_and_drain_held_tail();

    // A rear lever arm of 8.75 sets the top bit of the rear multiplier, which no other case does. The cut is
    // just above the largest chi-square, so a wrong rear position rejects the event.
    phase = "edges long lever arm";
    load_case("lever", "lever");
    configure_case();
    run_records(0, case_record_count, 1'b1);
    wait_quiet();
    check_counters(ALL_COUNTERS);
    compare_with_model(bench_half);
    change_and_drain();

    // Sixteen events, the range FIFO's depth, queued with the builder stopped, so that they are built back
    // to back and wait for the score lanes.
    phase = "edges bursts";
    load_case("burst", "burst");
    configure_case();
    for (int first = 0; first < case_record_count; first += 16) begin
      set_control(1'b0, 1'b1);
      run_records(first, 16, 1'b1);
      set_control(1'b1, 1'b1);
      wait_quiet();
    end
    check_counters(ALL_COUNTERS);
    compare_with_model(bench_half);
    change_and_drain();

    phase = "edges saturation";
    load_case("saturate", "saturate");
    configure_case();
    fork
      run_records(0, case_record_count, 1'b1, int'(case_config[6]));
      check_table();
    join
    wait_quiet();
    check_counters(ALL_COUNTERS);
    compare_with_model(bench_half);
    ready_percent = 25;
    change_and_drain();
    expect_register(ADDRESS_ERROR, 32'h0, "ERROR");
  endtask

  task automatic check_split(input int trial, input int bin, input logic [63:0] old_word, input logic [63:0] new_word,
                             input bit must_split);
    logic [63:0] first_part;
    logic [63:0] second_part;
    int taken;
    taken = int'(old_word[63:48]);
    first_part = '0;
    second_part = '0;
    for (int i = 0; i < case_record_count; i++) begin
      if (i < taken) first_part = add_history(first_part, int'(case_records[i][27:16]), int'(case_records[i][15:8]));
      else second_part = add_history(second_part, int'(case_records[i][27:16]), int'(case_records[i][15:8]));
    end
    note($sformatf("trial %0d: %0d histories before the change, %0d after", trial, taken, int'(new_word[63:48])));
    if (must_split && (taken < 1 || taken >= case_record_count)) fail($sformatf("trial %0d: the change did not land inside the burst", trial));
    if (old_word !== first_part) fail($sformatf("trial %0d: old half bin %0d holds %h, expected %h", trial, bin, old_word, first_part));
    if (new_word !== second_part) fail($sformatf("trial %0d: new half bin %0d holds %h, expected %h", trial, bin, new_word, second_part));
  endtask

  task automatic change_trial(input int trial, input int core_offset, input int pclk_offset, input bit must_split,
                              output int taken);
    logic [63:0] old_word;
    logic [63:0] new_word;
    int bin;
    bin = record_bin(case_records[0]);
    skip_index = bin;
    @(pclk_strobe);
    fork
      begin
        core_cycles(core_offset);
        traffic_first = 0;
        traffic_next = 0;
        traffic_end = case_record_count;
        traffic_repeats_left = 1;
        traffic_random = 1'b0;
        traffic_score = 1'b0;
        traffic_countdown = 1;
        traffic_running = 1'b1;
      end
      begin
        pclk_cycles(pclk_offset);
        request_change(1'b1);
      end
    join
    wait_traffic_done();
    bump(EVENTS, case_record_count);
    bump(HISTORIES, case_record_count);
    wait_quiet();
    wait_drain();
    old_word = drained_words[bin];
    change_and_drain();
    new_word = drained_words[bin];
    skip_index = -1;
    check_split(trial, bin, old_word, new_word, must_split);
    taken = int'(old_word[63:48]);
  endtask

  // rst_n falls a given time after the PCLK edge that launches a PROJ_CMD write. The write may be performed
  // again after the reset, during the clear, where it is refused.
  task automatic change_reset_trial(input real delay);
    logic [31:0] data;
    logic [31:0] error;
    int outcome;
    int wait_cycles;
    @(pclk_strobe);
    fork
      apb_transfer(1'b1, ADDRESS_PROJ_CMD, 32'h1, data, outcome, wait_cycles);
      begin
        pclk_cycles(2);
        #(LEAD + delay);
        pulse_core_reset(200.0);
      end
    join
    if (outcome != APB_OKAY) fail($sformatf("change %0.0f ns before rst_n: outcome %0d", delay, outcome));
    wait_clear_done();
    expect_idle_status(1'b0, 0);
    register_read(ADDRESS_ERROR, error);
    if (error[31:1] != 0) fail($sformatf("ERROR reads %h after a change and rst_n", error));
    register_write(ADDRESS_ERROR, 32'h1);
  endtask

  task automatic test_change();
    logic [31:0] status;
    int pclk_offset;
    int taken;
    phase = "change before clear_done";
    power_up(1'b0);
    pulse_core_reset(200.0);
    pclk_cycles(20);
    request_change(1'b0);
    wait_clear_done();
    expect_register(ADDRESS_ERROR, 32'h1, "ERROR after the clear");
    register_write(ADDRESS_ERROR, 32'h1);
    expect_idle_status(1'b0, 0);

    phase = "change under rst_n";
    for (int step = 0; step < 12; step++) change_reset_trial(10.0 + 5.0 * real'(step));

    phase = "change setup";
    start_case("change", "change");

    phase = "change refused";
    ready_mode = READY_LOW;
    request_change(1'b1);
    core_cycles(20);
    read_status(status);
    if (status[STATUS_READOUT_BUSY] !== 1'b1 || status[STATUS_IDLE_DRAINED] !== 1'b0) begin
      fail($sformatf("STATUS %h during a stalled drain", status));
    end
    request_change(1'b0);
    read_status(status);
    if (status[STATUS_ACTIVE_HALF] !== 1'b1) fail("refused change swapped the halves");
    register_write(ADDRESS_ERROR, 32'h0);
    expect_register(ADDRESS_ERROR, 32'h1, "ERROR after writing 0");
    register_write(ADDRESS_ERROR, 32'h1);
    expect_register(ADDRESS_ERROR, 32'h0, "ERROR after writing 1");
    ready_mode = READY_RANDOM;
    wait_drain();

    // Find the APB start that lands the change near the middle of the burst, then sweep CORE cycles.
    phase = "change calibration";
    pclk_offset = 14;
    for (int attempt = 0; attempt < 5; attempt++) begin
      change_trial(100 + attempt, 6, pclk_offset, 1'b0, taken);
      if (taken >= 14 && taken <= 26) break;
      if (taken <= 0) pclk_offset += 10;
      else if (taken >= case_record_count) pclk_offset -= 10;
      else pclk_offset += (20 - taken) / 2;
      if (pclk_offset < 1) pclk_offset = 1;
    end

    phase = "change sweep";
    for (int trial = 0; trial < 12; trial++) change_trial(trial, trial, pclk_offset, 1'b1, taken);
    check_counters(ALL_COUNTERS);
    expect_register(ADDRESS_ERROR, 32'h0, "ERROR");
  endtask

  task automatic test_passthrough();
    phase = "passthrough";
    power_up(1'b0);
    repeat (300) @(pt_strobe);
    for (int offset = 0; offset < 16; offset++) begin
      pulse_pt_reset_aligned(real'(offset));
      repeat (12) @(pt_strobe);
    end
    @(pt_strobe);
    #(LEAD + 5.0);
    pulse_pt_reset(10.0 * 2.0 * PT_HALF);
    repeat (40) @(pt_strobe);
    pulse_core_reset(200.0);
    repeat (40) @(pt_strobe);
    pulse_apb_reset(160.0);
    repeat (300) @(pt_strobe);
    if (pt_markers < 18) fail("not every pass-through reset was applied");
    if (pt_words_checked < 600) fail($sformatf("only %0d pass-through words checked", pt_words_checked));
  endtask

  // Accesses in each PCLK cycle around the release of rst_n: the write must end up done and no later read
  // may return another access's data.
  task automatic reset_release_access(input int cycle_from_release);
    logic [31:0] data;
    logic [31:0] value;
    int outcome;
    int wait_cycles;
    int retries;
    logic [31:0] written;
    written = 32'h80 + 32'(cycle_from_release & 8'h7F);
    register_write(ADDRESS_TIMEOUT, 32'h55);
    @(pclk_strobe);
    fork
      begin
        #(LEAD + 7.0);
        rst_n = 1'b0;
        core_reset_fall = $realtime;
        reset_core_view();
        pclk_cycles(72);
        #(LEAD + 7.0);
        rst_n = 1'b1;
      end
      begin
        pclk_cycles(71 + cycle_from_release);
        apb_transfer(1'b1, ADDRESS_TIMEOUT, written, data, outcome, wait_cycles);
      end
    join
    if (outcome == APB_ERROR && wait_cycles != 63) begin
      fail($sformatf("cycle %0d: PSLVERR in access cycle %0d, not the 64th", cycle_from_release, wait_cycles + 1));
    end
    if (outcome == APB_OKAY && cycle_from_release < -67) fail($sformatf("cycle %0d: write answered inside reset", cycle_from_release));
    if (outcome == APB_ERROR && cycle_from_release > -46) begin
      fail($sformatf("cycle %0d: write timed out, so the core took over 800 ns to answer after rst_n", cycle_from_release));
    end
    if (cycle_from_release <= -56) note($sformatf("cycle %0d: outcome %0d after %0d cycles", cycle_from_release, outcome, wait_cycles));
    retries = 0;
    do begin
      apb_transfer(1'b0, ADDRESS_TIMEOUT, '0, value, outcome, wait_cycles);
      if (outcome == APB_ERROR && wait_cycles != 0) fail("pending request not answered in the first access cycle");
      retries++;
    end while (outcome != APB_OKAY && retries < 100);
    if (value !== written) fail($sformatf("cycle %0d: TIMEOUT reads %h after the write of %h", cycle_from_release, value, written));
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a reset-time access");
    expect_register(ADDRESS_WINDOW, 32'd4, "WINDOW after a reset-time access");
    expect_register(ADDRESS_TIMEOUT, written, "TIMEOUT again");
  endtask

  // rst_n is released so that the core answers a write close to its 64th access cycle, and reads of ID follow
  // back to back. rst_n is asserted again one cycle after the write ends, so the first read launched after the
  // refusals must time out, in its 64th access cycle. The trials run in LO, because in HI the acknowledge falls a
  // cycle sooner and the refusals end before a stray pready could meet a setup phase.
  task automatic timeout_edge_trial(input real release_delay);
    logic [31:0] data;
    logic [31:0] value;
    int outcome;
    int wait_cycles;
    int retries;
    register_write(ADDRESS_TIMEOUT, 32'h55);
    @(pclk_strobe);
    #(LEAD + SETTLE);
    rst_n = 1'b0;
    core_reset_fall = $realtime;
    reset_core_view();
    fork
      begin
        #(release_delay);
        rst_n = 1'b1;
      end
      begin
        apb_transfer(1'b1, ADDRESS_TIMEOUT, 32'h21, data, outcome, wait_cycles, 1'b1);
        if (outcome == APB_ERROR && wait_cycles != 63) fail($sformatf("write timed out in access cycle %0d", wait_cycles + 1));
        fork
          begin
            pclk_cycles(1);
            #(LEAD + 2.0);
            rst_n = 1'b0;
            core_reset_fall = $realtime;
            reset_core_view();
          end
          for (int k = 0; k < 6; k++) begin
            apb_transfer(1'b0, ADDRESS_ID, '0, data, outcome, wait_cycles, 1'b1);
            if (outcome == APB_OKAY && data !== ID_VALUE) fail($sformatf("ID read after a timeout returned %h", data));
            if (outcome == APB_ERROR && wait_cycles != 0 && wait_cycles != 63) begin
              fail($sformatf("release after %0.0f ns: read %0d ended with PSLVERR in access cycle %0d", release_delay, k,
                             wait_cycles + 1));
            end
            if (outcome == APB_ERROR && wait_cycles == 63) break;
          end
        join
      end
    join

    // The write may be performed before or after the second rst_n, which resets TIMEOUT to 32.
    pclk_cycles(8);
    rst_n = 1'b1;
    retries = 0;
    do begin
      apb_transfer(1'b0, ADDRESS_TIMEOUT, '0, value, outcome, wait_cycles);
      retries++;
    end while (outcome != APB_OKAY && retries < 100);
    if (value !== 32'h21 && value !== 32'd32) fail($sformatf("TIMEOUT reads %h after a write answered at its timeout", value));
  endtask

  task automatic switch_access(input bit to_lo, input int cycle_from_switch);
    logic [31:0] data;
    int outcome;
    int wait_cycles;
    @(pclk_strobe);
    fork
      begin
        pclk_cycles(4);
        switch_mode(to_lo);
      end
      begin
        pclk_cycles(3 + cycle_from_switch);
        apb_transfer(1'b0, ADDRESS_CUT, '0, data, outcome, wait_cycles);
        if (outcome != APB_OKAY || data !== 32'h00AB_CDEF) begin
          fail($sformatf("read %0d PCLK cycles from a switch: outcome %0d, data %h", cycle_from_switch, outcome, data));
        end
      end
    join
    expect_mode(to_lo);
  endtask

  // presetn falls a given time after the PCLK edge that launches a TABLE_DATA read, which the core may
  // already be waiting on. The read may still be performed, so TABLE_ADDR has advanced by 0 or 1.
  task automatic table_read_apb_reset(input real delay);
    logic [31:0] data;
    logic [31:0] address;
    int outcome;
    int wait_cycles;
    register_write(ADDRESS_TABLE_ADDR, 32'd100);
    @(pclk_strobe);
    fork
      apb_transfer(1'b0, ADDRESS_TABLE_DATA, '0, data, outcome, wait_cycles);
      begin
        pclk_cycles(2);
        #(LEAD + delay);
        pulse_apb_reset(160.0);
      end
    join
    if (outcome == APB_ERROR) fail($sformatf("table read %0.0f ns before presetn ended with PSLVERR", delay));
    if (outcome == APB_OKAY && data !== table_words[100]) fail($sformatf("table read before presetn returned %h", data));
    register_read(ADDRESS_TABLE_ADDR, address);
    if (address != 32'd100 && address != 32'd101) fail($sformatf("TABLE_ADDR reads %0d after a read abandoned by presetn", address));
    register_write(ADDRESS_TABLE_ADDR, 32'd200);
    expect_register(ADDRESS_TABLE_DATA, table_words[200], "table word 200 after presetn");
  endtask

  task automatic test_apb();
    logic [31:0] data;
    int outcome;
    int wait_cycles;
    phase = "apb register map";
    power_up(1'b0);
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    expect_register(ADDRESS_CTRL, 32'h0, "CTRL reset");
    expect_register(ADDRESS_WINDOW, 32'd4, "WINDOW reset");
    expect_register(ADDRESS_TIMEOUT, 32'd32, "TIMEOUT reset");
    expect_register(ADDRESS_CUT, 32'h01FF_FFFF, "CUT reset");
    expect_register(ADDRESS_LEVER, 32'h0100_0100, "LEVER reset");
    expect_register(ADDRESS_ERROR, 32'h0, "ERROR reset");
    expect_register(ADDRESS_TABLE_ADDR, 32'h0, "TABLE_ADDR reset");
    expect_register(ADDRESS_PROJ_CMD, 32'h0, "PROJ_CMD read");
    check_counters(ALL_COUNTERS);
    write_checked(ADDRESS_WINDOW, 32'hFFFF_FFFF, 32'h0000_03FF);
    write_checked(ADDRESS_TIMEOUT, 32'hFFFF_FFFF, 32'h0000_00FF);
    write_checked(ADDRESS_CUT, 32'hFFFF_FFFF, 32'h01FF_FFFF);
    write_checked(ADDRESS_LEVER, 32'hFFFF_FFFF, 32'h0FFF_0FFF);
    write_checked(ADDRESS_TABLE_ADDR, 32'hFFFF_FFFF, 32'h0000_03FF);
    write_checked(ADDRESS_WINDOW, 32'h0, 32'h0000_03FF);
    write_checked(ADDRESS_CUT, 32'h0, 32'h01FF_FFFF);
    write_checked(ADDRESS_LEVER, 32'h0, 32'h0FFF_0FFF);
    register_write(ADDRESS_ID, 32'h0);
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    register_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    expect_idle_status(1'b0, 0);
    register_write(counter_address(HISTORIES), 32'hFFFF);
    register_write(ADDRESS_PROJ_CMD, 32'h0);
    register_write(ADDRESS_ERROR, 32'hFFFF_FFFF);
    check_counters(ALL_COUNTERS);
    for (int i = 0; i < 6; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h02C : (i == 1) ? 12'h030 : (i == 2) ? 12'h03C : (i == 3) ? 12'h084
                : (i == 4) ? 12'h100 : 12'hFFC;
      register_write(address, 32'hFFFF_FFFF);
      expect_register(address, 32'h0, "unmapped address");
    end
    expect_register(ADDRESS_ERROR, 32'h0, "ERROR after writes");
    expect_idle_status(1'b0, 0);

    phase = "apb counters";
    load_case("workload", "prefix");
    configure_case();
    load_table();
    set_control(1'b1, 1'b1);
    run_records(0, 200, 1'b1);
    wait_quiet();
    check_counters(ALL_COUNTERS);

    phase = "apb presetn during a table read";
    for (int step = 0; step < 16; step++) table_read_apb_reset(5.0 * real'(step));

    phase = "apb timeout in reset";
    @(pclk_strobe);
    #(LEAD + 7.0);
    rst_n = 1'b0;
    core_reset_fall = $realtime;
    reset_core_view();
    apb_transfer(1'b0, ADDRESS_ID, '0, data, outcome, wait_cycles);
    if (outcome != APB_ERROR || wait_cycles != 63) begin
      fail($sformatf("read in reset: outcome %0d in access cycle %0d", outcome, wait_cycles + 1));
    end
    apb_transfer(1'b0, ADDRESS_ID, '0, data, outcome, wait_cycles);
    if (outcome != APB_ERROR || wait_cycles != 0) fail("access after a timeout not refused in its first cycle");
    apb_transfer(1'b1, ADDRESS_TIMEOUT, 32'h77, data, outcome, wait_cycles);
    if (outcome != APB_ERROR || wait_cycles != 0) fail("write after a timeout not refused in its first cycle");
    rst_n = 1'b1;
    pclk_cycles(20);
    expect_register(ADDRESS_ID, ID_VALUE, "ID after the timeout");
    expect_register(ADDRESS_WINDOW, 32'd4, "WINDOW after the timeout");
    expect_register(ADDRESS_TIMEOUT, 32'd32, "TIMEOUT after a refused write");

    phase = "apb around rst_n release";
    for (int cycle = -70; cycle <= 6; cycle++) begin
      if (cycle > -58 && cycle < -6 && cycle % 16 != 0) continue;
      reset_release_access(cycle);
    end

    phase = "apb around a switch";
    wait_clear_done();
    write_checked(ADDRESS_CUT, 32'h00AB_CDEF, 32'h01FF_FFFF);
    for (int cycle = -2; cycle <= 12; cycle++) begin
      switch_access(1'b1, cycle);
      switch_access(1'b0, cycle);
    end

    phase = "apb acknowledge at the timeout";
    switch_mode(1'b1);
    expect_mode(1'b1);
    for (int step = 0; step < 33; step++) timeout_edge_trial(1980.0 + 10.0 * real'(step));
  endtask

  // Abandon an access with presetn in a given PCLK cycle, then access at once after the release.
  task automatic apb_reset_during_access(input int cycle, inout logic [31:0] timeout_value);
    logic [31:0] data;
    logic [31:0] written;
    int outcome;
    int wait_cycles;
    written = 32'h40 + 32'(cycle);
    @(pclk_strobe);
    fork
      apb_transfer(1'b1, ADDRESS_TIMEOUT, written, data, outcome, wait_cycles);
      begin
        pclk_cycles(1 + cycle);
        #(LEAD + real'(random_range(2, 30)));
        pulse_apb_reset(160.0);
      end
    join
    if (outcome == APB_ERROR) fail("write answered with PSLVERR instead of being abandoned by presetn");
    if (outcome == APB_OKAY) timeout_value = written;
    apb_transfer(1'b0, ADDRESS_TIMEOUT, '0, data, outcome, wait_cycles, 1'b1);
    if (outcome != APB_OKAY) fail($sformatf("first access after presetn: outcome %0d", outcome));
    else if (data !== timeout_value && data !== written) fail($sformatf("first read after presetn returned %h", data));
    else timeout_value = data;
    expect_register(ADDRESS_ID, ID_VALUE, "ID after presetn");
    expect_register(ADDRESS_TIMEOUT, timeout_value, "TIMEOUT after presetn");
  endtask

  // A master on another reset keeps its access up across presetn, and the bridge serves it after the release.
  task automatic access_across_apb_reset(input int cycle);
    logic [31:0] data;
    int outcome;
    int wait_cycles;
    hold_through_reset = 1'b1;
    @(pclk_strobe);
    fork
      apb_transfer(1'b0, ADDRESS_ID, '0, data, outcome, wait_cycles);
      begin
        pclk_cycles(1 + cycle);
        #(LEAD + real'(random_range(2, 30)));
        pulse_apb_reset(160.0);
      end
    join
    hold_through_reset = 1'b0;
    if (outcome != APB_OKAY || data !== ID_VALUE) begin
      fail($sformatf("read held across presetn from cycle %0d: outcome %0d, data %h", cycle, outcome, data));
    end
  endtask

  // Reset the core in a given PCLK cycle of a read and check the read returns one of the two legal values.
  task automatic core_reset_during_access(input int cycle, input bit together);
    logic [31:0] data;
    int outcome;
    int wait_cycles;
    @(pclk_strobe);
    fork
      apb_transfer(1'b0, ADDRESS_WINDOW, '0, data, outcome, wait_cycles);
      begin
        pclk_cycles(1 + cycle);
        #(LEAD + real'(random_range(2, 30)));
        if (together) begin
          fork
            pulse_core_reset(200.0);
            pulse_apb_reset(160.0);
            pulse_pt_reset(64.0);
          join
        end else begin
          pulse_core_reset(200.0);
        end
      end
    join
    if (together) begin
      if (outcome != APB_ABANDONED && outcome != APB_OKAY) fail($sformatf("read under all resets: outcome %0d", outcome));
    end else if (outcome != APB_OKAY || (data !== 32'd1 && data !== 32'd4)) begin
      fail($sformatf("read with rst_n in cycle %0d: outcome %0d, data %h", cycle, outcome, data));
    end
    pclk_cycles(2);
    expect_register(ADDRESS_WINDOW, 32'd4, "WINDOW after rst_n");
    expect_register(ADDRESS_ID, ID_VALUE, "ID after rst_n");
    expect_register(ADDRESS_CTRL, 32'h0, "CTRL after rst_n");
    wait_clear_done();
    expect_idle_status(1'b0, 0);
  endtask

  task automatic restart_random_traffic();
    wait_clear_done();
    register_write(ADDRESS_WINDOW, 32'd1);
    register_write(ADDRESS_LEVER, case_config[3]);
    set_control(1'b1, 1'b1);
    start_random_traffic(0, case_record_count, 1'b0);
    core_cycles(random_range(100, 400));
  endtask

  // TEST MODE RESET
  // Test mode passes rst_n straight to the flops, so scan_clk is stopped for the pulse and every register
  // keeps what it held until rst_n clears it. The stop comes stop_edge scan_clk edges into a projection
  // change under traffic, where the change is pending and WEPL results are leaving the converter.
  task automatic test_mode_reset_trial(input int stop_edge);
    configure_case();
    set_control(1'b1, 1'b1);
    start_random_traffic(0, case_record_count, 1'b0);
    core_cycles(60);
    fork
      register_write(ADDRESS_PROJ_CMD, 32'h1);
      begin
        core_cycles(stop_edge);
        #(LEAD + SETTLE);
        scan_running = 1'b0;
        hit_valid = '0;
        range_valid = 1'b0;
        #(100.0);
        pulse_core_reset(200.0);
        #(100.0);
        scan_running = 1'b1;
      end
    join
    wait_clear_done();
    expect_idle_status(1'b0, 0);
  endtask

  task automatic test_mode_resets();
    stop_traffic();
    ready_forced_low = 1'b1;
    hist_ready = 1'b0;
    stability_waived = 1'b1;
    held_previous = 1'b0;
    pt_checks_on = 1'b0;

    // Enter test mode under both resets
    rst_n = 1'b0;
    presetn = 1'b0;
    core_reset_fall = $realtime;
    reset_core_view();
    #(200.0);
    test_mode = 1'b1;
    #(100.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    core_reset_rise = $realtime;
    wait_clear_done();
    expect_idle_status(1'b0, 0);

    pace_low = 3;
    pace_high = 3;
    for (int stop_edge = 2; stop_edge <= 13; stop_edge++) begin
      phase = $sformatf("resets in test mode, stop at edge %0d", stop_edge);
      test_mode_reset_trial(stop_edge);
    end
  endtask

  task automatic test_resets();
    logic [31:0] timeout_value;
    logic [31:0] data;
    int outcome;
    int wait_cycles;
    phase = "resets setup";
    power_up(1'b0);
    start_case("workload", "workload");
    ready_mode = READY_RANDOM;

    phase = "resets random start";
    start_random_traffic(0, case_record_count, 1'b1);
    core_cycles(random_range(200, 1000));
    stop_traffic();
    wait_quiet();
    request_change(1'b1);
    start_random_traffic(0, case_record_count, 1'b1);
    core_cycles(random_range(100, 400));

    phase = "resets rst_pt_n alone";
    for (int i = 0; i < 3; i++) begin
      pulse_pt_reset_aligned(real'(random_range(0, 15)));
      core_cycles(random_range(20, 80));
    end

    phase = "resets presetn alone";
    timeout_value = 32'd32;
    for (int cycle = 0; cycle < 8; cycle++) apb_reset_during_access(cycle, timeout_value);
    for (int cycle = 0; cycle < 6; cycle++) access_across_apb_reset(cycle);
    register_write(ADDRESS_TIMEOUT, 32'd32);

    phase = "resets core unaffected";
    stop_traffic();
    wait_quiet();
    check_counters(ALL_COUNTERS);
    wait_drain();
    change_and_drain();

    phase = "resets rst_n alone";
    register_write(ADDRESS_WINDOW, 32'd1);
    start_random_traffic(0, case_record_count, 1'b0);
    core_cycles(random_range(50, 300));
    for (int cycle = 0; cycle < 8; cycle++) begin
      core_reset_during_access(cycle, 1'b0);
      restart_random_traffic();
    end

    phase = "resets together";
    for (int cycle = 0; cycle < 5; cycle++) begin
      core_reset_during_access(cycle, 1'b1);
      restart_random_traffic();
    end

    // Words, an APB access and a ready histogram port, all in the first cycle after rst_n ends.
    phase = "resets first cycle after rst_n";
    stop_traffic();
    ready_mode = READY_ALWAYS;
    @(core_strobe);
    #(LEAD + 3.0);
    pulse_core_reset(200.0);
    for (int plane = 0; plane < 4; plane++) begin
      hit_valid[plane] = 1'b1;
      hit_data[plane] = {10'(tick_now()), 22'h12_3456};
    end
    range_valid = 1'b1;
    range_data = {10'(tick_now()), 15'h1234};
    fork
      begin
        apb_transfer(1'b0, ADDRESS_ID, '0, data, outcome, wait_cycles, 1'b1);
        if (outcome != APB_OKAY || data !== ID_VALUE) fail($sformatf("ID read right after rst_n: outcome %0d, data %h", outcome, data));
      end
      begin
        @(ts_strobe);
        #(LEAD + SETTLE);
        hit_valid = '0;
        range_valid = 1'b0;
      end
    join
    wait_clear_done();
    configure_case();
    set_control(1'b1, 1'b1);
    core_cycles(600);
    check_counters(ALL_COUNTERS);

    phase = "resets start again";
    load_table();
    set_control(1'b1, 1'b1);
    ready_mode = READY_RANDOM;
    run_records(0, 300, 1'b1);
    wait_quiet();
    check_counters(ALL_COUNTERS);
    change_and_drain();
    expect_register(ADDRESS_ERROR, 32'h0, "ERROR");

    phase = "resets in test mode";
    test_mode_resets();
  endtask

  task automatic stop_clock_ts(input bit level);
    if (level) @(posedge clk_ts);
    else @(negedge clk_ts);
    ts_running = 1'b0;
  endtask

  task automatic test_switch();
    logic [31:0] data;
    int outcome;
    int wait_cycles;
    phase = "switch setup";
    power_up(1'b0);
    start_case("workload", "workload");
    ready_mode = READY_RANDOM;
    traffic_first = 0;
    traffic_next = 0;
    traffic_end = 1300;
    traffic_repeats_left = 1;
    traffic_random = 1'b0;
    traffic_score = 1'b1;
    traffic_countdown = 3;
    traffic_running = 1'b1;

    phase = "switch HI to LO";
    wait_records(150);
    traffic_paused = 1'b1;
    wait_ports_empty();
    wait_quiet();
    request_change(1'b1);
    traffic_paused = 1'b0;
    wait_records(200);
    switch_mode(1'b1);
    expect_mode(1'b1);

    phase = "switch LO to HI";
    wait_records(450);
    switch_mode(1'b0);
    expect_mode(1'b0);
    wait_drain();

    // Words queued in the block when CLK_TS dies would be older than the age timer shows, so the block is
    // emptied first. The readout of the old half runs across the stop.
    phase = "switch with CLK_TS stopped high";
    wait_records(650);
    traffic_paused = 1'b1;
    wait_ports_empty();
    wait_quiet();
    request_change(1'b1);
    core_cycles(20);
    stop_clock_ts(1'b1);
    fork
      begin
        apb_transfer(1'b0, ADDRESS_CUT, '0, data, outcome, wait_cycles);
        if (outcome != APB_OKAY || data !== case_config[2]) fail("read across a dead-clock switch failed");
      end
      begin
        #(100.0);
        switch_mode(1'b1, 1'b1);
      end
    join
    expect_mode(1'b1);

    phase = "switch back with CLK_TS running";
    wait_drain();
    wait_records(850);
    ts_running = 1'b1;
    #(200.0);
    switch_mode(1'b0);
    expect_mode(1'b0);

    phase = "switch with CLK_TS stopped low";
    wait_records(1050);
    traffic_paused = 1'b1;
    wait_ports_empty();
    wait_quiet();
    wait_drain();
    request_change(1'b1);
    core_cycles(20);
    stop_clock_ts(1'b0);
    #(60.0);
    switch_mode(1'b1, 1'b1);
    expect_mode(1'b1);
    ts_running = 1'b1;

    phase = "switch drain in LO";
    wait_traffic_done();
    wait_quiet();
    check_counters(ALL_COUNTERS);
    wait_drain();
    change_and_drain();

    // rst_n in the middle of a switch: the mux must come out of reset on the newly selected clock
    phase = "switch under rst_n";
    @(core_strobe);
    #(LEAD + SETTLE + 0.5);
    clk_sel_lo = 1'b0;
    #(45.0);
    pulse_core_reset(200.0);
    core_lo = 1'b0;
    wait_clear_done();
    expect_idle_status(1'b0, 0);
    expect_register(ADDRESS_ERROR, 32'h0, "ERROR");
  endtask

  // PRESETN WITH CORE STOPPED
  // CLK_TS stops in HI while an access is pending, presetn is pulsed alone, and CORE then restarts on CLK_TS, or
  // on CLK_OSC by a forced switch. For table accesses the stop steps across the core's take in 2.5 ns steps, at
  // both clock levels, so that some stops fall while the access waits for the macro.
  localparam int STOPPED_TABLE_TRIALS = 104;
  localparam int STOPPED_TRIALS       = 120;

  localparam int PENDING_TABLE_READ  = 0;
  localparam int PENDING_TABLE_WRITE = 1;
  localparam int PENDING_WRITE       = 2;
  localparam int PENDING_READ        = 3;

  localparam int RESTART_HI      = 0;              // CUT read pending across the restart
  localparam int RESTART_IDLE    = 1;              // no access until CLK_TS has restarted
  localparam int RESTART_TIMEOUT = 2;              // CUT read times out before CLK_TS restarts
  localparam int RESTART_LO      = 3;              // forced switch to LO with CLK_TS dead

  logic [31:0] stopped_lever;                     // LEVER as last written

  // Drawn from the trial number alone, so that the sweep does not move when the design's timing changes the
  // bench's random stream.
  function automatic int unsigned trial_draw(input int trial, input int salt);
    int unsigned x;
    x = (32'(trial) + 32'd1) * 32'h9E37_79B9 ^ 32'(salt) * 32'h85EB_CA6B;
    x ^= x >> 15;
    x *= 32'h2C1B_3C6D;
    x ^= x >> 12;
    return x;
  endfunction

  function automatic string pending_name(input int kind);
    case (kind)
      PENDING_TABLE_READ:  return "TABLE_DATA read";
      PENDING_TABLE_WRITE: return "TABLE_DATA write";
      PENDING_WRITE:       return "WINDOW write";
      default:             return "LEVER read";
    endcase
  endfunction

  function automatic string restart_name(input int restart);
    case (restart)
      RESTART_IDLE:    return "in HI before any access";
      RESTART_TIMEOUT: return "in HI after a timeout";
      RESTART_LO:      return "in LO";
      default:         return "in HI";
    endcase
  endfunction

  task automatic stopped_reset_trial(input int trial);
    int          kind;
    int          restart;
    int          restart_cycle;
    bit          stop_high;
    bit          second_access;
    real         stop_delay;
    real         restart_offset;
    string       label;
    logic [9:0]  table_base;
    logic [9:0]  table_address;
    logic [31:0] table_word;
    logic [31:0] cut_value;
    logic [31:0] window;
    logic [31:0] written;
    logic [31:0] pending_data;
    logic [31:0] data;
    logic [31:0] new_words [2];
    int          pending_outcome;
    int          outcome;
    int          wait_cycles;
    int          refusals;

    if (trial < STOPPED_TABLE_TRIALS) begin
      kind = trial % 2;
      stop_delay = 2.5 * real'(trial / 4);
    end else begin
      kind = PENDING_WRITE + trial % 2;
      stop_delay = 20.0 * real'((trial - STOPPED_TABLE_TRIALS) / 4);
    end
    stop_high = trial[1];
    second_access = trial_draw(trial, 3) % 2 == 1;
    restart = int'(trial_draw(trial, 1) % 8);
    restart = (restart > 3) ? RESTART_HI : restart;
    restart_cycle = 1 + int'(trial_draw(trial, 2) % 24);
    restart_offset = 2.5 * real'(trial_draw(trial, 4) % 16);
    label = $sformatf("trial %0d, %s pending as access %0d after presetn, CLK_TS stopped %s %0.1f ns after the request, restart %s",
                      trial, pending_name(kind), second_access ? 2 : 1, stop_high ? "high" : "low", stop_delay,
                      restart_name(restart));
    phase = $sformatf("presetn with CORE stopped, trial %0d", trial);

    // Known values, with CORE running
    cut_value = {7'd0, 25'h100_0000 | 25'(random_word())};
    table_base = 10'(12'h300 + trial);
    table_word = 32'h8000_0000 | random_word();
    register_write(ADDRESS_CUT, cut_value);
    register_write(ADDRESS_TABLE_ADDR, {22'd0, table_base});
    register_write(ADDRESS_TABLE_DATA, table_word);
    register_write(ADDRESS_TABLE_ADDR, {22'd0, table_base});

    // The pending access is the first or the second since a presetn given with CORE running.
    pulse_apb_reset(160.0);
    pclk_cycles(2);
    if (second_access) expect_register(ADDRESS_ID, ID_VALUE, {label, ", ID before the pending access"});

    // Pending access, CLK_TS stop and presetn
    written = 32'h4000_0000 | random_word();
    @(pclk_strobe);
    fork
      begin
        if (kind == PENDING_TABLE_READ) begin
          apb_transfer(1'b0, ADDRESS_TABLE_DATA, '0, pending_data, pending_outcome, wait_cycles);
        end else if (kind == PENDING_TABLE_WRITE) begin
          apb_transfer(1'b1, ADDRESS_TABLE_DATA, written, pending_data, pending_outcome, wait_cycles);
        end else if (kind == PENDING_WRITE) begin
          apb_transfer(1'b1, ADDRESS_WINDOW, written, pending_data, pending_outcome, wait_cycles);
        end else begin
          apb_transfer(1'b0, ADDRESS_LEVER, '0, pending_data, pending_outcome, wait_cycles);
        end
      end
      begin
        @(posedge apb_psel);
        @(posedge pclk);
        #(stop_delay);
        stop_clock_ts(stop_high);
        #(20.0);
        pulse_apb_reset(160.0);
      end
    join

    if (pending_outcome != APB_OKAY && pending_outcome != APB_ABANDONED) begin
      fail($sformatf("%s: pending access ended with outcome %0d", label, pending_outcome));
    end else if (pending_outcome == APB_OKAY && kind == PENDING_TABLE_READ && pending_data !== table_word) begin
      fail($sformatf("%s: pending TABLE_DATA read returned %h, expected %h", label, pending_data, table_word));
    end else if (pending_outcome == APB_OKAY && kind == PENDING_READ && pending_data !== stopped_lever) begin
      fail($sformatf("%s: pending LEVER read returned %h, expected %h", label, pending_data, stopped_lever));
    end

    // First access after the release, with CORE still stopped. The bridge leaves presetn two or three PCLK
    // edges after the pin and counts the timeout from there, so the 64th cycle can be access cycle 64 to 66.
    if (restart == RESTART_TIMEOUT || restart == RESTART_IDLE) begin
      if (restart == RESTART_TIMEOUT) begin
        apb_transfer(1'b0, ADDRESS_CUT, '0, data, outcome, wait_cycles);
        if (outcome != APB_ERROR || wait_cycles < 63 || wait_cycles > 65) begin
          fail($sformatf("%s: CUT read with CORE stopped: outcome %0d in access cycle %0d, not PSLVERR at the timeout",
                         label, outcome, wait_cycles + 1));
        end
      end
      // CLK_TS restarts at a drawn point of the PCLK cycle in which the next access starts, so that its request
      // can rise within a CORE cycle of the restart.
      pclk_cycles(restart_cycle);
      #(LEAD + SETTLE + restart_offset);
      ts_running = 1'b1;

      // After a timeout, refusals in the first access cycle are the timeout rule's while the request is held.
      refusals = 0;
      do begin
        apb_transfer(1'b0, ADDRESS_CUT, '0, data, outcome, wait_cycles, 1'b1);
        if (outcome == APB_ERROR && wait_cycles == 0) refusals++;
      end while (restart == RESTART_TIMEOUT && outcome == APB_ERROR && wait_cycles == 0 && refusals < 100);
      if (outcome != APB_OKAY || data !== cut_value) begin
        fail($sformatf("%s: first CUT read after the restart: outcome %0d in access cycle %0d after %0d refusals, data %h, expected %h",
                       label, outcome, wait_cycles + 1, refusals, data, cut_value));
      end
    end else begin
      fork
        apb_transfer(1'b0, ADDRESS_CUT, '0, data, outcome, wait_cycles);
        begin
          pclk_cycles(restart_cycle);
          if (restart == RESTART_LO) switch_mode(1'b1, 1'b1);
          else ts_running = 1'b1;
        end
      join
      if (outcome != APB_OKAY || data !== cut_value) begin
        fail($sformatf("%s: CUT read across the restart %0d PCLK cycles after presetn: outcome %0d in access cycle %0d, data %h, expected %h",
                       label, restart_cycle, outcome, wait_cycles + 1, data, cut_value));
      end
    end

    // Distinct values in every register, then each read back
    window = 32'h100 + 32'(trial);
    stopped_lever = {4'd0, 12'h800 | 12'(random_word()), 4'd0, 12'h400 | 12'(random_word())};
    cut_value = {7'd0, 25'h100_0000 | 25'(random_word())};
    table_address = 10'(12'h200 + 2 * trial);
    new_words[0] = 32'h8000_0000 | random_word();
    new_words[1] = 32'h8000_0000 | random_word();
    register_write(ADDRESS_WINDOW, window);
    register_write(ADDRESS_TIMEOUT, 32'h40 + 32'(trial));
    register_write(ADDRESS_CUT, cut_value);
    register_write(ADDRESS_LEVER, stopped_lever);
    register_write(ADDRESS_TABLE_ADDR, {22'd0, table_address});
    register_write(ADDRESS_TABLE_DATA, new_words[0]);
    register_write(ADDRESS_TABLE_DATA, new_words[1]);
    register_write(ADDRESS_TABLE_ADDR, {22'd0, table_address});
    expect_register(ADDRESS_WINDOW, window, {label, ", WINDOW"});
    expect_register(ADDRESS_TIMEOUT, 32'h40 + 32'(trial), {label, ", TIMEOUT"});
    expect_register(ADDRESS_CUT, cut_value, {label, ", CUT"});
    expect_register(ADDRESS_LEVER, stopped_lever, {label, ", LEVER"});
    expect_register(ADDRESS_TABLE_DATA, new_words[0], {label, ", first TABLE_DATA word"});
    expect_register(ADDRESS_TABLE_DATA, new_words[1], {label, ", second TABLE_DATA word"});
    expect_register(ADDRESS_TABLE_ADDR, {22'd0, table_address + 10'd2}, {label, ", TABLE_ADDR"});
    expect_register(ADDRESS_ID, ID_VALUE, {label, ", ID"});

    // Back to HI with CLK_TS running
    if (restart == RESTART_LO) begin
      expect_mode(1'b1);
      ts_running = 1'b1;
      #(200.0);
      switch_mode(1'b0);
      expect_mode(1'b0);
    end
  endtask

  task automatic test_presetn_stopped();
    phase = "presetn with CORE stopped, setup";
    power_up(1'b0);
    load_case("workload", "workload");
    configure_case();
    stopped_lever = case_config[3] & 32'h0FFF_0FFF;
    set_control(1'b1, 1'b1);
    start_random_traffic(0, case_record_count, 1'b0);
    core_cycles(200);

    for (int trial = 0; trial < STOPPED_TRIALS; trial++) stopped_reset_trial(trial);

    // A stop in HI leaves the age bound short, so the run ends with rst_n.
    phase = "presetn with CORE stopped, rst_n";
    stop_traffic();
    pulse_core_reset(200.0);
    wait_clear_done();
    expect_idle_status(1'b0, 0);
  endtask

  // RUN SELECTION
  // Each test is its own process, which keeps the generated code of each one small.
  string selected_test;

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", selected_test)) selected_test = "workload";
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    if (!(selected_test inside {"workload", "lo", "clear", "age", "edges", "change", "passthrough", "apb", "resets", "switch", "presetn_stopped"})) begin
      fail({"unknown test ", selected_test});
      finish_run();
    end
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    finish_run();
  end

  initial begin
    #0.01;
    if (selected_test == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (selected_test == "lo") begin
      test_lo();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (selected_test == "clear") begin
      test_clear();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (selected_test == "age") begin
      test_age();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (selected_test == "edges") begin
      test_edges();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (selected_test == "change") begin
      test_change();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (selected_test == "passthrough") begin
      test_passthrough();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (selected_test == "apb") begin
      test_apb();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (selected_test == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (selected_test == "switch") begin
      test_switch();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (selected_test == "presetn_stopped") begin
      test_presetn_stopped();
      finish_run();
    end
  end

endmodule
