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
  localparam logic [11:0] ADDRESS_COUNTER_CLEAR = 12'h02C;
  localparam logic [11:0] ADDRESS_COUNTERS   = 12'h040;
  localparam logic [31:0] ID_VALUE           = 32'h50C7_E011;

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
  localparam int RANGE_DEPTH  = 48;             // words in the range FIFO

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
  string next_test;                             // +then=NAME runs NAME once the selected test has passed
  event  next_start;

  task automatic finish_run();
    if (errors == 0 && next_test != "") begin
      ->next_start;
      return;
    end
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
  bit          range_released;                  // the range port offers words while the hit ports are held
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
    if ((!ports_held || range_released) && range_queue.size() > 0) begin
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
    // of the restart, which comes at most 16 CLK_OSC cycles after the change. It covers this block's own switch,
    // which takes at least the six select flops of the old side and the new side's two-flop synchronizer of the old
    // enable. With CLK_TS dead that bound lies before hold_from, so nothing is checked.
    hold_from = switch_time + (clock_dead ? 19.0 * 2.0 * OSC_HALF : 4.0 * core_period()) + 1.0;
    hold_to = switch_time + (clock_dead ? 0.0 : 6.0 * core_period() + 2.0 * (to_lo ? 2.0 * OSC_HALF : 2.0 * TS_HALF));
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
  int     mark_outcome [64];                    // per phase: -1 not run, else 4 * used + 2 * probe incomplete + dropped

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
    int          incomplete;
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
    incomplete = after_trial[1] - before_trial[1];
    dropped = after_trial[2] - before_trial[2];
    hits_aged = after_trial[3] - before_trial[3];
    outcome = 4 * events + 2 * (incomplete - 2) + dropped;
    if (incomplete < 2 || incomplete > 3) begin
      fail($sformatf("phase %0d: %0d incomplete events, expected the 2 empty ones and at most the probe", offset, incomplete));
    end

    // Each range word counts once. A probe that has opened its event and reaches the age bound before its hits
    // arrive closes that event incomplete, and is not counted as dropped.
    if (events + incomplete + dropped != 3) begin
      fail($sformatf("phase %0d: %0d complete, %0d incomplete and %0d dropped for 3 range words", offset, events, incomplete,
                     dropped));
    end
    if (events == 1) begin
      if (hits_aged != 1) fail($sformatf("phase %0d: probe used but %0d plane-0 hits dropped", offset, hits_aged));
      score_record(record);
    end else begin
      if (events != 0) fail($sformatf("phase %0d: %0d complete events from one probe", offset, events));
      if (hits_aged != 2) fail($sformatf("phase %0d: probe not used but %0d plane-0 hits dropped", offset, hits_aged));
    end
    bump(INCOMPLETE, incomplete);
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
    if (outcome % 2 == 1) fail("probe dropped although the builder reached it before it was 320 ticks old");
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

  function automatic int range_excess(input int words);
    return (words > RANGE_DEPTH) ? words - RANGE_DEPTH : 0;
  endfunction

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
    if (range_overflow != range_excess(20)) fail($sformatf("range overflow count %0d for 20 words into %0d", range_overflow, RANGE_DEPTH));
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

    // Events to the range FIFO's depth, queued with the builder stopped, so that they are built back to back and
    // wait for the score lanes.
    phase = "edges bursts";
    load_case("burst", "burst");
    configure_case();
    for (int first = 0; first < case_record_count; first += RANGE_DEPTH) begin
      set_control(1'b0, 1'b1);
      run_records(first, (case_record_count - first < RANGE_DEPTH) ? case_record_count - first : RANGE_DEPTH, 1'b1);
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

  // COUNTER CLEAR
  localparam int SWEEP_FIRST  = 6;              // first CORE offset of an edge trial
  localparam int CLEAR_SWEEP  = 24;             // CORE offsets up to which an edge trial moves its count
  localparam int CLEAR_LAUNCH = 3;              // PCLK cycles from the aligned edge to the access
  localparam int EVENT_LAG    = 16;             // empty events that may still be on their way to INCOMPLETE
  localparam int RECORD_LAG   = 8;              // stray records that may still be on their way to STRAY
  localparam int FILL_FIRST   = 150;            // edges records 150 to 158 count in every event counter
  localparam int FILL_RECORDS = 9;
  localparam int STRAY_HITS   = 216;            // hits per plane in a group of strays
  localparam int STRAY_PERIOD = 240;            // CORE cycles per group of strays, past the 230-cycle timeout
  localparam int AGE_LIMIT    = 384;            // ticks after which the age bound has dropped every queued word
  localparam int QUEUED_HITS  = 3;              // hits per plane left queued when the traffic stops

  real ts_rise;
  int  empty_offered;

  always @(posedge clk_ts) ts_rise = $realtime;

  task automatic clear_expected(input logic [31:0] bits);
    for (int k = 0; k < 16; k++) begin
      if (bits[k]) expected_counter[k] = 0;
    end
  endtask

  task automatic clear_counters(input logic [31:0] bits, input logic [11:0] address = ADDRESS_COUNTER_CLEAR);
    register_write(address, bits);
    clear_expected(bits);
  endtask

  // With a timeout of 0 a range word alone opens an event that closes at once, so INCOMPLETE counts each word.
  task automatic offer_empty_events(input int count);
    for (int i = 0; i < count; i++) begin
      range_queue.push_back({10'(tick_now()), 15'(i)});
      empty_offered++;
      core_cycles(2);
    end
  endtask

  task automatic count_empty_events(input int count);
    offer_empty_events(count);
    core_cycles(30);
    bump(INCOMPLETE, count);
  endtask

  // With the builder stopped every plane and the range FIFO overflow, and every queued word is then aged.
  task automatic fill_port_counters();
    set_control(1'b0, 1'b1);
    for (int plane = 0; plane < 4; plane++) begin
      for (int i = 0; i < 257 + plane; i++) hit_queue[plane].push_back({10'(tick_now()), 11'(i), 11'(100 * plane)});
    end
    for (int i = 0; i < RANGE_DEPTH + 5; i++) range_queue.push_back({10'(tick_now()), 15'(i)});
    wait_ports_empty();
    core_cycles(420);
    for (int plane = 0; plane < 4; plane++) begin
      bump(OVERFLOW0 + plane, 1 + plane);
      bump(AGED0 + plane, 256);
    end
    bump(RANGE_OVERFLOW, 5);
    bump(RANGE_AGED, RANGE_DEPTH);
    set_control(1'b1, 1'b1);
  endtask

  // Strays, extra hits, incomplete, complete, binned and rejected events, none of which depends on the table
  task automatic fill_event_counters();
    load_case("edges", "edges");
    configure_case();
    run_records(FILL_FIRST, FILL_RECORDS, 1'b1);
    wait_quiet();
  endtask

  // Hits stamped 200 ticks ahead of now fall after the window of any open event, so they wait until the age bound
  // drops them.
  task automatic queue_hits(input int count);
    for (int plane = 0; plane < 4; plane++) begin
      for (int i = 0; i < count; i++) hit_queue[plane].push_back({10'(tick_now() + 200), 11'(i), 11'(plane)});
    end
  endtask

  task automatic wait_pipeline_idle();
    logic [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      read_status(status);
      if (status[STATUS_PIPELINE_IDLE] === 1'b1) return;
    end
    fail("STATUS.pipeline_idle never set after the traffic stopped");
  endtask

  // Step k clears counter k alone, with random bits 16 to 31, and some steps use the byte addresses of the
  // register. Each step reads counter k, the counters still to be cleared and counter 16. Walking both ways
  // catches a bit that also clears a counter on either side of its own.
  task automatic walk_clears(input bit upward);
    for (int step = 0; step < 16; step++) begin
      int k;
      k = upward ? step : 15 - step;
      if (expected_counter[k] == 0) fail($sformatf("counter %0d is 0 before its clear, so the walk proves nothing", k));
      clear_counters({16'(random_word()), 16'(1 << k)}, ADDRESS_COUNTER_CLEAR + 12'(step % 4));
      check_counters(upward ? ALL_COUNTERS & ~((1 << k) - 1) : ((1 << (k + 1)) - 1) | (1 << 16));
    end
    check_counters(ALL_COUNTERS);
    expect_register(ADDRESS_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR after the walk");
  endtask

  // Wait for a PCLK strobe whose edge comes 2 to 7 ns after a CLK_TS edge. An access started a fixed number of
  // PCLK cycles later raises its request at the same point of a CORE cycle in every trial, so the core takes it at
  // the same CORE edge.
  task automatic align_to_core();
    real offset;
    do begin
      @(pclk_strobe);
      offset = $realtime + LEAD - ts_rise;
    end while (offset < 2.0 || offset > 7.0);
  endtask

  // An empty event makes INCOMPLETE count at a CORE edge that moves with offset, and a read of INCOMPLETE or a
  // COUNTER_CLEAR write of its bit starts at an aligned PCLK edge. counted tells whether the read returned the
  // count, or whether the count outlived the clear.
  task automatic edge_trial(input bit clear, input int offset, output bit counted);
    logic [31:0] data;
    logic [31:0] later;
    logic [31:0] previous;
    int outcome;
    int wait_cycles;
    previous = 32'(expected_counter[INCOMPLETE]);
    align_to_core();
    fork
      begin
        pclk_cycles(CLEAR_LAUNCH);
        #(LEAD + SETTLE);
        if (clear) apb_transfer(1'b1, ADDRESS_COUNTER_CLEAR, 32'(1 << INCOMPLETE), data, outcome, wait_cycles, 1'b1);
        else apb_transfer(1'b0, counter_address(INCOMPLETE), '0, data, outcome, wait_cycles, 1'b1);
      end
      begin
        core_cycles(offset);
        range_queue.push_back({10'(tick_now()), 15'(offset)});
      end
    join
    core_cycles(40);
    register_read(counter_address(INCOMPLETE), later);
    if (outcome != APB_OKAY) fail($sformatf("offset %0d: %s ended with outcome %0d", offset, clear ? "clear" : "read", outcome));
    if (clear) begin
      if (later > 1) fail($sformatf("offset %0d: INCOMPLETE reads %0d after its clear, at most 1 expected", offset, later));
      counted = later == 1;
      expected_counter[INCOMPLETE] = int'(later);
    end else begin
      if (data !== previous && data !== previous + 1) fail($sformatf("offset %0d: INCOMPLETE read %0d, expected %0d or one more", offset, data, previous));
      bump(INCOMPLETE);
      if (later !== 32'(expected_counter[INCOMPLETE])) fail($sformatf("offset %0d: INCOMPLETE reads %0d after the read trial", offset, later));
      counted = data == previous + 1;
    end
  endtask

  // A read returns the value loaded at the edge that takes it, k, so a count at k is not seen. A write is performed
  // at k + 1, so the clear removes counts up to and including k + 1, since the clear wins at its own edge. Two
  // offsets therefore give a count that neither the read sees nor the clear leaves.
  task automatic clear_edge_sweep();
    bit seen [CLEAR_SWEEP];
    bit kept [CLEAR_SWEEP];
    int last_seen;
    int first_kept;
    register_write(ADDRESS_TIMEOUT, 32'd0);
    for (int offset = SWEEP_FIRST; offset < CLEAR_SWEEP; offset++) begin
      edge_trial(1'b0, offset, seen[offset]);
      edge_trial(1'b1, offset, kept[offset]);
    end
    last_seen = SWEEP_FIRST - 1;
    first_kept = CLEAR_SWEEP;
    for (int offset = SWEEP_FIRST; offset < CLEAR_SWEEP; offset++) begin
      if (seen[offset]) last_seen = offset;
      if (kept[offset] && first_kept == CLEAR_SWEEP) first_kept = offset;
    end
    note($sformatf("last offset seen by the read %0d, first offset kept after the clear %0d", last_seen, first_kept));
    if (last_seen < SWEEP_FIRST || first_kept == CLEAR_SWEEP) fail("the sweep does not reach across the access");
    for (int offset = SWEEP_FIRST; offset < CLEAR_SWEEP; offset++) begin
      if (seen[offset] != (offset <= last_seen)) fail($sformatf("offset %0d: read outcome out of order", offset));
      if (kept[offset] != (offset >= first_kept)) fail($sformatf("offset %0d: clear outcome out of order", offset));
    end
    if (first_kept - last_seen != 3) begin
      fail($sformatf("%0d offsets between the read's last count and the first count after the clear, expected 2",
                     first_kept - last_seen - 1));
    end
  endtask

  // Reads before and after a clear while empty events close every other CORE cycle. A read completed before the
  // write sees every event offered before it started, less those in flight. One completed after it sees only
  // events that came after the write started.
  task automatic read_around_clear();
    logic [31:0] first_read;
    logic [31:0] second_read;
    logic [31:0] last_read;
    int base;
    int start_read;
    int end_read;
    int start_clear;
    int end_clear;
    int start_after;
    int end_after;
    register_write(ADDRESS_TIMEOUT, 32'd0);
    base = expected_counter[INCOMPLETE];
    empty_offered = 0;
    fork
      offer_empty_events(400);
      begin
        core_cycles(300);
        start_read = empty_offered;
        register_read(counter_address(INCOMPLETE), first_read);
        end_read = empty_offered;
        start_clear = empty_offered;
        register_write(ADDRESS_COUNTER_CLEAR, 32'(1 << INCOMPLETE));
        end_clear = empty_offered;
        core_cycles(60);
        start_after = empty_offered;
        register_read(counter_address(INCOMPLETE), second_read);
        end_after = empty_offered;
      end
    join
    core_cycles(40);
    register_read(counter_address(INCOMPLETE), last_read);
    note($sformatf("INCOMPLETE read %0d before the clear and %0d after it, %0d at the end", first_read, second_read, last_read));
    if (int'(first_read) < base + start_read - EVENT_LAG || int'(first_read) > base + end_read) begin
      fail($sformatf("read before the clear returned %0d, expected %0d to %0d", first_read, base + start_read - EVENT_LAG,
                     base + end_read));
    end
    if (int'(second_read) < start_after - EVENT_LAG - end_clear || int'(second_read) > end_after - start_clear + EVENT_LAG) begin
      fail($sformatf("read after the clear returned %0d, expected %0d to %0d", second_read, start_after - EVENT_LAG - end_clear,
                     end_after - start_clear + EVENT_LAG));
    end
    if (int'(last_read) < 400 - end_clear || int'(last_read) > 400 - start_clear + EVENT_LAG || last_read < second_read) begin
      fail($sformatf("INCOMPLETE reads %0d once the events have stopped, expected %0d to %0d", last_read, 400 - end_clear,
                     400 - start_clear + EVENT_LAG));
    end
    expected_counter[INCOMPLETE] = int'(last_read);
  endtask

  function automatic int group_strays(input int first);
    int strays;
    strays = 0;
    for (int i = (first < 0) ? 0 : first; i < case_record_count; i++) strays += int'(case_records[i][7:4]);
    return strays;
  endfunction

  // A range word opens an event, and hits stamped 100 ticks before it follow on every plane at one per CORE
  // cycle, all within the event's timeout. The builder pops them at the same rate, so STRAY counts four per cycle.
  task automatic saturate_strays();
    logic [9:0] stamp;
    int groups;
    groups = (32'hFFFF + 4 * STRAY_HITS - 1) / (4 * STRAY_HITS);
    for (int group = 0; group < groups; group++) begin
      stamp = 10'(tick_now());
      range_queue.push_back({stamp, 15'(group)});
      core_cycles(4);
      for (int plane = 0; plane < 4; plane++) begin
        for (int i = 0; i < STRAY_HITS; i++) hit_queue[plane].push_back({stamp - 10'd100, 11'(i), 11'(plane)});
      end
      core_cycles(STRAY_PERIOD - 4);
      bump(STRAY, 4 * STRAY_HITS);
      bump(INCOMPLETE);
    end
  endtask

  // STRAY saturates, then is cleared in the middle of a group of strays, which count at nearly every edge. The
  // strays of records started after the write ended are all counted after the clear.
  task automatic saturated_clear();
    logic [31:0] strays;
    int group_start;
    int started_before;
    int started_after;
    load_case("strays", "strays");
    configure_case();
    saturate_strays();
    wait_quiet();
    check_counters(ALL_COUNTERS);
    expect_register(counter_address(STRAY), 32'hFFFF, "STRAY read again at 0xFFFF");
    clear_counters(~(32'h1 << STRAY));
    check_counters(ALL_COUNTERS);

    group_start = records_started;
    fork
      run_records(0, case_record_count, 1'b0);
      begin
        wait_records(group_start + 16);
        started_before = records_started - group_start;
        register_write(ADDRESS_COUNTER_CLEAR, 32'h1 << STRAY);
        started_after = records_started - group_start;
      end
    join
    bump(INCOMPLETE);
    wait_quiet();
    register_read(counter_address(STRAY), strays);
    note($sformatf("STRAY reads %0d after a clear between records %0d and %0d of a group", strays, started_before,
                   started_after));
    if (int'(strays) < group_strays(started_after) || int'(strays) > group_strays(started_before - RECORD_LAG)) begin
      fail($sformatf("STRAY reads %0d after its clear at 0xFFFF, expected %0d to %0d", strays, group_strays(started_after),
                     group_strays(started_before - RECORD_LAG)));
    end
    expected_counter[STRAY] = int'(strays);

    // Counting again from the cleared value
    run_records(0, case_record_count, 1'b1);
    wait_quiet();
    check_counters(ALL_COUNTERS);
    clear_counters(32'h1 << STRAY);
    run_records(0, case_record_count, 1'b1);
    wait_quiet();
    check_counters(ALL_COUNTERS);
  endtask

  // presetn falls before the bridge samples the setup phase, or 0.5 ns after, before any CORE edge can carry the
  // request into the core. The clear is not performed, and a repeated write after the release clears.
  task automatic clear_abandoned_early(input bit after_setup);
    logic [31:0] data;
    int outcome;
    int wait_cycles;
    count_empty_events(3);
    align_to_core();
    fork
      begin
        #(LEAD + SETTLE);
        apb_transfer(1'b1, ADDRESS_COUNTER_CLEAR, 32'h1 << INCOMPLETE, data, outcome, wait_cycles, 1'b1);
      end
      begin
        if (after_setup) begin
          pclk_cycles(1);
          #(LEAD + 0.5);
        end else begin
          #(LEAD + 20.0);
        end
        pulse_apb_reset(160.0);
      end
    join
    if (outcome != APB_ABANDONED) fail($sformatf("clear under presetn ended with outcome %0d", outcome));
    apb_transfer(1'b0, counter_address(INCOMPLETE), '0, data, outcome, wait_cycles, 1'b1);
    if (outcome != APB_OKAY || data !== 32'(expected_counter[INCOMPLETE])) begin
      fail($sformatf("first read after a clear abandoned %s the setup edge: outcome %0d, INCOMPLETE %0d, expected %0d",
                     after_setup ? "just after" : "before", outcome, data, expected_counter[INCOMPLETE]));
    end
    clear_counters(32'h1 << INCOMPLETE);
    expect_register(counter_address(INCOMPLETE), 32'h0, "INCOMPLETE after the repeated clear");
  endtask

  // presetn falls as apb_pready rises, which comes only once the core has performed the write, so the access is
  // abandoned with the clear done.
  task automatic clear_abandoned_late();
    logic [31:0] data;
    int outcome;
    int wait_cycles;
    count_empty_events(3);
    fork
      apb_transfer(1'b1, ADDRESS_COUNTER_CLEAR, 32'h1 << INCOMPLETE, data, outcome, wait_cycles);
      begin
        @(posedge apb_pready);
        #(0.1);
        pulse_apb_reset(160.0);
      end
    join
    if (outcome != APB_ABANDONED) fail($sformatf("clear with presetn at apb_pready ended with outcome %0d", outcome));
    clear_expected(32'h1 << INCOMPLETE);
    apb_transfer(1'b0, counter_address(INCOMPLETE), '0, data, outcome, wait_cycles, 1'b1);
    if (outcome != APB_OKAY || data !== 32'h0) begin
      fail($sformatf("first read after a performed clear abandoned by presetn: outcome %0d, INCOMPLETE %0d", outcome, data));
    end
    count_empty_events(5);
    check_counters(ALL_COUNTERS);
    clear_counters(32'h1 << INCOMPLETE);
    expect_register(counter_address(INCOMPLETE), 32'h0, "INCOMPLETE after the repeated clear");
  endtask

  // presetn falls a given time into a clear. A completed clear is done, an abandoned one may be, and nothing of it
  // is performed after the release.
  task automatic clear_abandoned_at(input real delay);
    logic [31:0] data;
    logic [31:0] count;
    int outcome;
    int clear_outcome;
    int wait_cycles;
    count_empty_events(3);
    @(pclk_strobe);
    fork
      apb_transfer(1'b1, ADDRESS_COUNTER_CLEAR, 32'h1 << INCOMPLETE, data, clear_outcome, wait_cycles);
      begin
        pclk_cycles(1);
        #(LEAD + delay);
        pulse_apb_reset(160.0);
      end
    join
    if (clear_outcome == APB_ERROR) fail($sformatf("clear %0.1f ns before presetn ended with PSLVERR", delay));
    apb_transfer(1'b0, counter_address(INCOMPLETE), '0, count, outcome, wait_cycles, 1'b1);
    if (outcome != APB_OKAY) begin
      fail($sformatf("first read after presetn at %0.1f ns ended with outcome %0d", delay, outcome));
    end else if (clear_outcome == APB_OKAY && count !== 32'h0) begin
      fail($sformatf("completed clear %0.1f ns before presetn left INCOMPLETE at %0d", delay, count));
    end else if (count !== 32'h0 && count !== 32'(expected_counter[INCOMPLETE])) begin
      fail($sformatf("INCOMPLETE reads %0d after a clear abandoned at %0.1f ns, expected 0 or %0d", count, delay,
                     expected_counter[INCOMPLETE]));
    end
    expected_counter[INCOMPLETE] = int'(count);
    count_empty_events(4);
    expect_register(counter_address(INCOMPLETE), 32'(expected_counter[INCOMPLETE]), "INCOMPLETE counting after the release");
    clear_counters(32'h1 << INCOMPLETE);
    expect_register(counter_address(INCOMPLETE), 32'h0, "INCOMPLETE after the repeated clear");
  endtask

  // CLK_TS stops in HI with the acknowledge low. A clear of one counter times out in its 64th access cycle, and a
  // clear of another, made after the timeout, is refused in its first cycle and never performed. After a presetn
  // given before the stop, the timed-out clear is performed once CORE restarts. Without it, the clear may be
  // performed, and it is written again once an access has completed.
  task automatic clear_with_core_stopped(input bit after_presetn, input bit stop_high, input int first, input int second);
    logic [31:0] data;
    int outcome;
    int wait_cycles;
    int refusals;
    if (expected_counter[first] == 0 || expected_counter[second] == 0) fail("counters to clear with CORE stopped are 0");
    if (after_presetn) pulse_apb_reset(160.0);
    pclk_cycles(8);
    stop_clock_ts(stop_high);
    #(100.0);
    apb_transfer(1'b1, ADDRESS_COUNTER_CLEAR, 32'h1 << first, data, outcome, wait_cycles);
    if (outcome != APB_ERROR || wait_cycles != 63) begin
      fail($sformatf("clear with CORE stopped: outcome %0d in access cycle %0d, not PSLVERR in the 64th", outcome,
                     wait_cycles + 1));
    end
    apb_transfer(1'b1, ADDRESS_COUNTER_CLEAR, 32'h1 << second, data, outcome, wait_cycles);
    if (outcome != APB_ERROR || wait_cycles != 0) begin
      fail($sformatf("clear after a timeout: outcome %0d in access cycle %0d, not PSLVERR in the first", outcome,
                     wait_cycles + 1));
    end
    pclk_cycles(4);
    #(LEAD + SETTLE);
    ts_running = 1'b1;
    refusals = 0;
    do begin
      apb_transfer(1'b0, counter_address(second), '0, data, outcome, wait_cycles, 1'b1);
      if (outcome == APB_ERROR && wait_cycles == 0) refusals++;
    end while (outcome == APB_ERROR && wait_cycles == 0 && refusals < 100);
    if (outcome != APB_OKAY || data !== 32'(expected_counter[second])) begin
      fail($sformatf("counter %0d after a refused clear: outcome %0d after %0d refusals, reads %0d, expected %0d", second,
                     outcome, refusals, data, expected_counter[second]));
    end
    register_read(counter_address(first), data);
    note($sformatf("counter %0d reads %0d after the restart and %0d refusals", first, data, refusals));
    if (after_presetn && data !== 32'h0) begin
      fail($sformatf("counter %0d reads %0d, so the clear that timed out was not performed after the restart", first, data));
    end else if (data !== 32'h0 && data !== 32'(expected_counter[first])) begin
      fail($sformatf("counter %0d reads %0d after a clear that timed out, expected 0 or %0d", first, data,
                     expected_counter[first]));
    end
    expected_counter[first] = int'(data);
    check_counters(ALL_COUNTERS);
    clear_counters((32'h1 << first) | (32'h1 << second));
    check_counters(ALL_COUNTERS);
  endtask

  // The order that starts a run from 0. The traffic stops with hits still queued, CTRL.run and CTRL.table_loaded
  // stay set, and the clear comes 384 ticks after the last word, once STATUS.pipeline_idle is high. The queued hits
  // are dropped and counted before the clear, and nothing counts after it.
  task automatic clear_between_runs();
    load_case("edges", "edges");
    configure_case();
    run_records(FILL_FIRST, FILL_RECORDS, 1'b1);
    queue_hits(QUEUED_HITS);
    stop_traffic();

    // One tick per CORE cycle in HI
    core_cycles(AGE_LIMIT);
    wait_pipeline_idle();
    for (int plane = 0; plane < 4; plane++) bump(AGED0 + plane, QUEUED_HITS);
    check_counters(ALL_COUNTERS);
    clear_counters(32'hFFFF);
    check_counters(ALL_COUNTERS);
    core_cycles(AGE_LIMIT);
    check_counters(ALL_COUNTERS);
  endtask

  // A clear written as soon as the traffic stops, with CTRL.run low, finds the words still queued. The age bound
  // drops them at least 320 ticks after they arrived, so they are counted after the clear.
  task automatic clear_with_words_queued();
    set_control(1'b0, 1'b1);
    queue_hits(QUEUED_HITS);
    range_queue.push_back({10'(tick_now()), 15'h0123});
    range_queue.push_back({10'(tick_now()), 15'h0456});
    stop_traffic();
    clear_counters(32'hFFFF);
    check_counters(((1 << 5) - 1) << AGED0);
    core_cycles(AGE_LIMIT);
    for (int plane = 0; plane < 4; plane++) bump(AGED0 + plane, QUEUED_HITS);
    bump(RANGE_AGED, 2);
    check_counters(ALL_COUNTERS);
    set_control(1'b1, 1'b1);
  endtask

  // A clear in the port hold of a switch to LO, written once a STATUS read has shown the hold, completes like any
  // access. The port and builder counters then stay at 0, while hits queued before the switch are dropped and
  // counted after the clear, since the age bound keeps running.
  task automatic clear_in_port_hold();
    logic [31:0] status;
    logic [31:0] data;
    int outcome;
    int wait_cycles;
    int polls;
    queue_hits(QUEUED_HITS);
    stop_traffic();
    fork
      switch_mode(1'b1);
      begin
        @(posedge clk_sel_lo);
        polls = 0;
        do begin
          read_status(status);
          polls++;
        end while (status[STATUS_PORT_HOLD] !== 1'b1 && polls < 4);
        if (status[STATUS_PORT_HOLD] !== 1'b1) fail("no STATUS read during the switch shows STATUS.port_hold");
        apb_transfer(1'b1, ADDRESS_COUNTER_CLEAR, 32'hFFFF, data, outcome, wait_cycles);
        if (outcome != APB_OKAY) fail($sformatf("clear in the port hold ended with outcome %0d", outcome));
        clear_expected(32'hFFFF);
      end
    join
    expect_mode(1'b1);
    switch_mode(1'b0);
    expect_mode(1'b0);
    core_cycles(AGE_LIMIT);
    for (int plane = 0; plane < 4; plane++) bump(AGED0 + plane, QUEUED_HITS);
    check_counters(ALL_COUNTERS);
  endtask

  task automatic test_counter_clear();
    int records_before;
    phase = "counter clear register";

    // After another test power_up drives the pass-through inputs itself, so their check resumes at its rst_pt_n.
    pt_checks_on = 1'b0;
    power_up(1'b0);
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    expect_register(ADDRESS_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR after rst_n");
    register_write(ADDRESS_COUNTER_CLEAR, 32'hFFFF_FFFF);
    expect_register(ADDRESS_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR after a write");
    check_counters(ALL_COUNTERS);

    // The event counters fill under traffic across a presetn pulse, which leaves them alone
    phase = "counter clear presetn alone";
    fill_port_counters();
    records_before = records_started;
    fork
      fill_event_counters();
      begin
        wait_records(records_before + 4);
        pulse_apb_reset(160.0);
      end
    join
    check_counters(ALL_COUNTERS);
    pulse_apb_reset(160.0);
    check_counters(ALL_COUNTERS);

    // Reads, writes of 0 to bits 0 to 15, and writes next to the register leave every counter
    phase = "counter clear bits written 0";
    expect_register(ADDRESS_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR with counts");
    register_write(ADDRESS_COUNTER_CLEAR, 32'h0);
    register_write(ADDRESS_COUNTER_CLEAR, 32'hFFFF_0000);
    for (int bit_index = 4; bit_index < 12; bit_index++) begin
      if (bit_index != 5) register_write(ADDRESS_COUNTER_CLEAR ^ 12'(1 << bit_index), 32'hFFFF_FFFF);
    end
    check_counters(ALL_COUNTERS);

    phase = "counter clear walk up";
    walk_clears(1'b1);
    phase = "counter clear walk down";
    fill_port_counters();
    fill_event_counters();
    walk_clears(1'b0);

    phase = "counter clear at the counting edge";
    clear_edge_sweep();
    phase = "counter clear between reads";
    read_around_clear();

    phase = "counter clear abandoned by presetn";
    clear_abandoned_early(1'b0);
    clear_abandoned_early(1'b1);
    clear_abandoned_late();
    for (int step = 0; step < 24; step++) clear_abandoned_at(12.5 * real'(step));

    phase = "counter clear at 0xFFFF";
    saturated_clear();

    phase = "counter clear in a port hold";
    clear_in_port_hold();
    phase = "counter clear with words queued";
    clear_with_words_queued();
    phase = "counter clear between runs";
    clear_between_runs();

    phase = "counter clear with CORE stopped";
    fill_port_counters();
    clear_with_core_stopped(1'b1, 1'b1, AGED0 + 1, AGED0 + 2);
    clear_with_core_stopped(1'b0, 1'b0, OVERFLOW0 + 3, RANGE_AGED);

    phase = "counter clear rst_n alone";
    check_counters(ALL_COUNTERS);
    pulse_core_reset(200.0);
    check_counters(ALL_COUNTERS);
    expect_register(ADDRESS_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR after rst_n");
    expect_register(ADDRESS_ID, ID_VALUE, "ID after rst_n");
    wait_clear_done();
    expect_idle_status(1'b0, 0);
  endtask

  // REPAIRED DEFECTS
  // Each case starts from its own power-up, and +case=NAME runs one alone. A sweep prints every trial as a note and
  // only its first misses as errors, so that each case still runs within the bench's limit of 20 errors.
  localparam int MISSES_SHOWN = 2;
  localparam int WORD_COUNTERS = (1 << RANGE_OVERFLOW) | (1 << RANGE_AGED) | (1 << STRAY) | (1 << EXTRA)
                                 | (1 << INCOMPLETE) | (1 << EVENTS) | (1 << HISTORIES);

  string repair_case;
  int    case_misses;

  // +case takes one name or several separated by commas
  function automatic void selected_cases(output string names [$]);
    string item;
    item = "";
    for (int i = 0; i <= repair_case.len(); i++) begin
      if (i == repair_case.len() || repair_case.getc(i) == ",") begin
        names.push_back(item);
        item = "";
      end else begin
        item = {item, string'(repair_case.getc(i))};
      end
    end
  endfunction

  function automatic bit case_selected(input string name);
    string names [$];
    if (repair_case == "") return 1'b1;
    selected_cases(names);
    foreach (names[i]) if (names[i] == name) return 1'b1;
    return 1'b0;
  endfunction

  task automatic case_start(input string name, input bit lo);
    phase = name;
    case_misses = 0;
    pt_checks_on = 1'b0;
    traffic_running = 1'b0;
    ports_held = 1'b0;
    ready_mode = READY_ALWAYS;
    range_released = 1'b0;
    ts_running = 1'b1;
    power_up(lo);
  endtask

  task automatic case_miss(input string message);
    case_misses++;
    if (case_misses <= MISSES_SHOWN) fail(message);
    else note({"also fails: ", message});
  endtask

  task automatic case_end();
    if (case_misses > MISSES_SHOWN) fail($sformatf("%0d checks failed in all", case_misses));
  endtask

  task automatic read_counter(input int k, output int value);
    logic [31:0] data;
    register_read(counter_address(k), data);
    value = int'(data);
  endtask

  task automatic expect_counts(input string label, input int mask);
    int value;
    for (int k = 0; k < COUNTERS; k++) begin
      if (mask[k]) begin
        read_counter(k, value);
        if (value != expected_counter[k]) begin
          case_miss($sformatf("%s: counter %0d reads %0d, expected %0d", label, k, value, expected_counter[k]));
          expected_counter[k] = value;
        end
      end
    end
  endtask

  // NEIGHBOUR MUX
  // A neighbour built like this block: the select passes two synchronizer and four delay flops on each side, and each
  // enable changes on the falling edge of its own clock, rising only once the other enable, synchronized, reads low.
  logic [5:0] neighbour_select_ts;
  logic [5:0] neighbour_select_osc;
  logic [1:0] neighbour_osc_seen;
  logic [1:0] neighbour_ts_seen;
  logic       neighbour_enable_ts;
  logic       neighbour_enable_osc;

  always @(posedge clk_ts) begin
    neighbour_select_ts <= {neighbour_select_ts[4:0], !clk_sel_lo};
    neighbour_osc_seen  <= {neighbour_osc_seen[0], neighbour_enable_osc};
  end

  always @(negedge clk_ts) neighbour_enable_ts <= neighbour_select_ts[5] && !neighbour_osc_seen[1];

  always @(posedge clk_osc) begin
    neighbour_select_osc <= {neighbour_select_osc[4:0], clk_sel_lo};
    neighbour_ts_seen    <= {neighbour_ts_seen[0], neighbour_enable_ts};
  end

  always @(negedge clk_osc) neighbour_enable_osc <= neighbour_select_osc[5] && !neighbour_ts_seen[1];

  // PORT HOLD AFTER A SWITCH
  localparam int NEIGHBOUR_WORDS = 8;           // edges at which a neighbour offers words once its window has ended

  // Words go into the queues just after the edge before the first one at or after resume, where the port driver
  // takes them, one per edge.
  task automatic offer_after_window(input real resume, input bit new_lo, input int first_plane, input bit with_range);
    real new_period;
    new_period = new_lo ? 2.0 * OSC_HALF : 2.0 * TS_HALF;
    do begin
      if (new_lo) @(osc_strobe);
      else @(ts_strobe);
    end while ($realtime + LEAD + new_period < resume);
    #(LEAD + 0.5);
    for (int i = 0; i < NEIGHBOUR_WORDS; i++) begin
      for (int plane = first_plane; plane < first_plane + 2; plane++) begin
        hit_queue[plane].push_back({10'(tick_now()), 11'(i), 11'(plane)});
      end
      if (with_range) range_queue.push_back({10'(tick_now()), 15'(i)});
    end
  endtask

  // clk_sel_lo changes offset ns after an edge of the old clock. Planes 0 and 1 and the range port belong to a
  // neighbour that completes its switch 2 old cycles after the change, the earliest the integration notes allow,
  // and planes 2 and 3 to a neighbour whose mux is built like this block's. Each keeps its valids low for 32
  // cycles of the new clock after its own switch, then offers a word at each of the next NEIGHBOUR_WORDS edges.
  // The builder is stopped, so every word taken is dropped by the age bound and counted.
  task automatic window_trial(input bit to_lo, input real offset);
    real         old_period;
    real         new_period;
    real         change;
    int          aged_before [5];
    int          aged_after [5];
    int          lost_earliest;
    int          lost_built;
    logic [31:0] status;
    string       label;
    old_period = to_lo ? 2.0 * TS_HALF : 2.0 * OSC_HALF;
    new_period = to_lo ? 2.0 * OSC_HALF : 2.0 * TS_HALF;
    for (int k = 0; k < 5; k++) read_counter(AGED0 + k, aged_before[k]);

    if (to_lo) @(ts_strobe);
    else @(osc_strobe);
    #(LEAD + offset);
    clk_sel_lo = to_lo;
    change = $realtime;
    fork
      begin
        #(16.0 * 2.0 * OSC_HALF);
        core_lo = to_lo;
      end
      offer_after_window(change + 2.0 * old_period + 32.0 * new_period, to_lo, 0, 1'b1);
      begin
        if (to_lo) @(posedge neighbour_enable_osc);
        else @(posedge neighbour_enable_ts);
        offer_after_window($realtime + 32.0 * new_period, to_lo, 2, 1'b0);
      end
    join
    wait_ports_empty();

    // Past the 396 ticks within which the age bound drops every word
    #(4000.0);
    for (int k = 0; k < 5; k++) read_counter(AGED0 + k, aged_after[k]);
    lost_earliest = 3 * NEIGHBOUR_WORDS;
    lost_built = 2 * NEIGHBOUR_WORDS;
    for (int k = 0; k < 5; k++) begin
      if (k == 2 || k == 3) lost_built -= aged_after[k] - aged_before[k];
      else lost_earliest -= aged_after[k] - aged_before[k];
    end
    label = $sformatf("%s, select %0.1f ns after an old clock edge", to_lo ? "HI to LO" : "LO to HI", offset);
    note($sformatf("%s: words lost %0d of %0d from the earliest neighbour, %0d of %0d from one built like this block",
                   label, lost_earliest, 3 * NEIGHBOUR_WORDS, lost_built, 2 * NEIGHBOUR_WORDS));
    if (lost_earliest != 0) begin
      case_miss($sformatf("%s: %0d of %0d words offered after the window of a neighbour switching 2 old cycles after the select %s",
                          label, lost_earliest, 3 * NEIGHBOUR_WORDS, "are not counted"));
    end
    if (lost_built != 0) begin
      case_miss($sformatf("%s: %0d of %0d words offered after the window of a neighbour built like this block are not counted",
                          label, lost_built, 2 * NEIGHBOUR_WORDS));
    end
    read_status(status);
    if (status[STATUS_MODE_LO] !== to_lo || status[STATUS_PORT_HOLD] !== 1'b0) case_miss($sformatf("%s: STATUS reads %h", label, status));
  endtask

  task automatic case_hold_window();
    case_start("repairs: port hold after a switch", 1'b0);
    // The select changes at 0.15, 0.45 and 0.75 of the old period
    for (int i = 0; i < 3; i++) begin
      window_trial(1'b1, (0.15 + 0.3 * real'(i)) * 2.0 * TS_HALF);
      window_trial(1'b0, (0.15 + 0.3 * real'(i)) * 2.0 * OSC_HALF);
    end
    case_end();
  endtask

  // EVENT WHOSE RANGE WORD REACHES THE AGE BOUND
  // One range word and one hit per plane at one edge, in LO with a timeout of 255 cycles (510 ticks). The word
  // reaches the age bound within 396 ticks while its event is open, and the event then closes, complete, so the word
  // counts once, as an event and not as aged.
  task automatic aged_event_alone();
    logic [9:0]  stamp;
    logic [31:0] events;
    real         offered;
    @(core_strobe);
    #(LEAD + 0.5);
    stamp = 10'(tick_now());
    range_queue.push_back({stamp, 3'd2, 12'd1500});
    for (int plane = 0; plane < 4; plane++) hit_queue[plane].push_back({stamp, 11'(300 + 20 * plane), 11'd400});
    offered = $realtime;

    #(4200.0);
    register_read(counter_address(EVENTS), events);
    if (events !== 32'd1) case_miss($sformatf("(a) event still open 420 ticks after its range word arrived: EVENTS reads %0d", events));
    #(offered + 6000.0 - $realtime);
    bump(EVENTS);
    bump(HISTORIES);
    expect_counts("(a) event alone, past its timeout", WORD_COUNTERS);
  endtask

  // An event with hits on planes 0 to 2 is held by CTRL.run for 5 us, during which its range word reaches the age
  // bound. It closes incomplete when the builder restarts, and five events stamped about 800 ticks after it, offered
  // after the restart, are built from their own words.
  task automatic aged_event_held();
    logic [9:0] stamp;
    @(core_strobe);
    #(LEAD + 0.5);
    stamp = 10'(tick_now());
    range_queue.push_back({stamp, 3'd1, 12'd1200});
    for (int plane = 0; plane < 3; plane++) hit_queue[plane].push_back({stamp, 11'(500 + 20 * plane), 11'd600});
    core_cycles(22);
    set_control(1'b0, 1'b1);
    #(5000.0);
    set_control(1'b1, 1'b1);

    for (int i = 0; i < 5; i++) begin
      @(core_strobe);
      #(LEAD + 0.5);
      range_queue.push_back({stamp + 10'(800 + 12 * i), 3'd3, 12'(1000 + 100 * i)});
      for (int plane = 0; plane < 4; plane++) hit_queue[plane].push_back({stamp + 10'(800 + 12 * i), 11'(700 + 30 * i), 11'(200 + 10 * plane)});
      core_cycles(5);
    end
    #(6000.0);
    bump(INCOMPLETE);
    bump(EVENTS, 5);
    bump(HISTORIES, 5);
    expect_counts("(b) held event and five later events", WORD_COUNTERS | ((1 << 4) - 1) << AGED0);
  endtask

  task automatic case_aged_event();
    case_start("repairs: event whose range word reaches the age bound", 1'b1);
    register_write(ADDRESS_WINDOW, 32'd4);
    register_write(ADDRESS_TIMEOUT, 32'd255);
    set_control(1'b1, 1'b1);
    aged_event_alone();
    aged_event_held();
    case_end();
  endtask

  // RANGE FIFO DEPTH
  localparam int DEPTH_EVENTS = 600;
  localparam int LEAD_MIN     = 90;             // CORE cycles by which a range word comes ahead of its hits
  localparam int LEAD_MAX     = 110;

  task automatic case_range_depth();
    int          lead;
    int          range_cycle [DEPTH_EVENTS];
    int          hit_cycle [DEPTH_EVENTS];
    int          next_range;
    int          next_hits;
    int          base;
    logic [9:0]  stamp;
    case_start("repairs: range FIFO depth", 1'b0);

    // RANGE_DEPTH words are kept with the builder stopped, and the rest overflow
    set_control(1'b0, 1'b1);
    @(core_strobe);
    #(LEAD + 0.5);
    for (int i = 0; i < RANGE_DEPTH + 8; i++) range_queue.push_back({10'(tick_now()), 15'(i)});
    wait_ports_empty();
    core_cycles(420);
    bump(RANGE_OVERFLOW, 8);
    bump(RANGE_AGED, RANGE_DEPTH);
    expect_counts($sformatf("%0d range words with the builder stopped", RANGE_DEPTH + 8), WORD_COUNTERS);

    // One event every 4 cycles, each range word 90 to 110 cycles ahead of its hits, one event in ten with two hits
    // on every plane. The lead moves by at most 3 cycles from one event to the next, so the words stay in order.
    register_write(ADDRESS_WINDOW, 32'd1);
    register_write(ADDRESS_TIMEOUT, 32'(LEAD_MAX + 40));
    set_control(1'b1, 1'b1);
    lead = (LEAD_MIN + LEAD_MAX) / 2;
    for (int i = 0; i < DEPTH_EVENTS; i++) begin
      hit_cycle[i] = LEAD_MAX + 4 * i;
      range_cycle[i] = hit_cycle[i] - lead;
      lead += random_range(-3, 3);
      lead = (lead < LEAD_MIN) ? LEAD_MIN : (lead > LEAD_MAX) ? LEAD_MAX : lead;
    end
    next_range = 0;
    next_hits = 0;
    @(core_strobe);
    #(LEAD + 0.5);
    base = tick_now() + 1;
    for (int cycle = 0; next_hits < DEPTH_EVENTS; cycle++) begin
      if (next_range < DEPTH_EVENTS && range_cycle[next_range] == cycle) begin
        range_queue.push_back({10'(base + hit_cycle[next_range]), 3'(next_range), 12'(random_word())});
        next_range++;
      end
      if (hit_cycle[next_hits] == cycle) begin
        stamp = 10'(base + cycle);
        for (int plane = 0; plane < 4; plane++) begin
          hit_queue[plane].push_back({stamp, 11'(random_word()), 11'(random_word())});
          if (next_hits % 10 == 9) hit_queue[plane].push_back({stamp, 11'(random_word()), 11'(random_word())});
        end
        next_hits++;
      end
      @(core_strobe);
      #(LEAD + 0.5);
    end
    wait_ports_empty();
    core_cycles(LEAD_MAX + 200);
    bump(EVENTS, DEPTH_EVENTS);
    bump(HISTORIES, DEPTH_EVENTS);
    expect_counts($sformatf("%0d events with range words %0d to %0d cycles ahead", DEPTH_EVENTS, LEAD_MIN, LEAD_MAX), WORD_COUNTERS);
    case_end();
  endtask

  // APB WRITE AT RST_N
  localparam logic [31:0] RESET_WRITE = 32'h129;

  real pready_rise;

  always @(posedge apb_pready) pready_rise = $realtime;

  // rst_n falls delay ns after the PCLK edge that raises the request of a WINDOW write and is held 200 ns. A write
  // that ended before the reset is cleared by it. Any other is performed on the reset state once the core has left
  // reset, or ends with PSLVERR.
  task automatic reset_write_trial(input real delay);
    logic [31:0] data;
    logic [31:0] window;
    logic [31:0] expected;
    int          outcome;
    int          wait_cycles;
    int          read_outcome;
    int          retries;
    real         fall;
    real         rise;
    real         ready;
    string       label;
    string       problem;
    @(pclk_strobe);
    fork
      apb_transfer(1'b1, ADDRESS_WINDOW, RESET_WRITE, data, outcome, wait_cycles);
      begin
        pclk_cycles(2);
        #(LEAD + delay);
        fall = $realtime;
        pulse_core_reset(200.0);
        rise = $realtime;
      end
    join
    ready = pready_rise;
    retries = 0;
    do begin
      apb_transfer(1'b0, ADDRESS_WINDOW, '0, window, read_outcome, wait_cycles);
      retries++;
    end while (read_outcome != APB_OKAY && retries < 100);

    label = $sformatf("rst_n %0.1f ns after the request edge", delay);
    problem = "";
    if (outcome == APB_OKAY && ready < fall) begin
      expected = 32'd4;
    end else if (outcome == APB_OKAY) begin
      expected = RESET_WRITE;
      if (ready < rise) problem = $sformatf("ended normally %0.1f ns into rst_n, ", ready - fall);
    end else if (outcome == APB_ERROR) begin
      expected = (window == 32'd4) ? 32'd4 : RESET_WRITE;
      note($sformatf("%s: the write ended with PSLVERR", label));
    end else begin
      expected = RESET_WRITE;
      problem = $sformatf("outcome %0d, ", outcome);
    end
    note($sformatf("%s: outcome %0d, apb_pready %0.1f ns after the fall, WINDOW reads %h", label, outcome, ready - fall, window));
    if (read_outcome != APB_OKAY || window !== expected || problem != "") begin
      case_miss($sformatf("%s: the write of %h to WINDOW %sand WINDOW then reads %h, expected %h", label, RESET_WRITE, problem,
                          window, expected));
    end
  endtask

  // The sweep runs in 5 ns steps from the request edge to past the end of an undisturbed write.
  task automatic case_reset_write();
    logic [31:0] data;
    int          outcome;
    int          wait_cycles;
    int          steps;
    case_start("repairs: APB write at rst_n", 1'b0);
    @(pclk_strobe);
    apb_transfer(1'b1, ADDRESS_WINDOW, RESET_WRITE, data, outcome, wait_cycles);
    if (outcome != APB_OKAY) case_miss($sformatf("undisturbed write: outcome %0d", outcome));
    steps = $rtoi(real'(wait_cycles + 2) * 2.0 * PCLK_HALF / 5.0);
    note($sformatf("undisturbed write: %0d wait cycles, %0d steps", wait_cycles, steps));
    for (int step = 0; step < steps; step++) reset_write_trial(2.5 + 5.0 * real'(step));
    case_end();
  endtask

  // AGE ACROSS A SWITCH
  // A counter read returns the count from before the CORE edge that takes the request, the third CORE edge after the
  // PCLK edge that raises it. The first read is timed so that it can show only a drop from before 316 ticks (320 as
  // the timer counts, less the cycles that it may count twice in HI just after a switch to HI), and the second so
  // that it shows every drop up to 396 ticks.
  task automatic read_at(input int k, input real request, input bit at_latest, output int value, output real raised);
    logic [31:0] data;
    real         pclk_period;
    pclk_period = 2.0 * PCLK_HALF;
    @(pclk_strobe);
    if (at_latest) begin
      while ($realtime + LEAD + 2.0 * pclk_period <= request) @(pclk_strobe);
    end else begin
      while ($realtime + LEAD + pclk_period < request) @(pclk_strobe);
    end
    raised = $realtime + LEAD + pclk_period;
    #(LEAD + SETTLE);
    apb_request(KIND_READ, counter_address(k), '0, "", 1'b1);
    value = int'(result_rdata);
  endtask

  // Each trial starts from rst_n on the old clock, so that the age marks fall at the same phase in every trial. One
  // hit is offered on plane 1 with the builder stopped, at the given phase of the 64 ticks after the release, and
  // clk_sel_lo changes switch_ticks later.
  task automatic switch_age_trial(input bit to_lo, input int arrival_phase, input int switch_ticks);
    real   reset_rise;
    real   old_period;
    real   new_period;
    real   arrival;
    real   early_raised;
    real   late_raised;
    real   dropped_by;
    real   queued_at;
    int    early_count;
    int    late_count;
    string label;
    old_period = to_lo ? 2.0 * TS_HALF : 2.0 * OSC_HALF;
    new_period = to_lo ? 2.0 * OSC_HALF : 2.0 * TS_HALF;
    label = $sformatf("%s %0d ticks after a hit offered at phase %0d", to_lo ? "HI to LO" : "LO to HI", switch_ticks,
                      arrival_phase);

    while ($realtime - switch_time < 64.0 * 2.0 * OSC_HALF + 20.0) #(5.0);
    clk_sel_lo = !to_lo;
    switch_time = $realtime;
    pulse_core_reset(200.0);
    reset_rise = $realtime;
    core_cycles(100);
    do @(core_strobe);
    while (($rtoi(($realtime + LEAD - reset_rise) / 10.0) - arrival_phase + 6400) % 64 >= 3);
    #(LEAD + 0.5);
    hit_queue[1].push_back({10'(tick_now()), 11'd1000, 11'd1000});
    arrival = $realtime - 0.5 + old_period;

    while ($realtime - switch_time < 64.0 * 2.0 * OSC_HALF + 20.0) #(5.0);
    #(arrival + 10.0 * real'(switch_ticks) - $realtime);
    clk_sel_lo = to_lo;
    switch_time = $realtime;
    fork
      begin
        #(16.0 * 2.0 * OSC_HALF);
        core_lo = to_lo;
      end
      read_at(AGED0 + 1, arrival + 3160.0 - 3.0 * new_period, 1'b1, early_count, early_raised);
    join
    read_at(AGED0 + 1, arrival + 3960.0 - new_period, 1'b0, late_count, late_raised);

    // A drop shows in the read only if it came at least one cycle before the take
    dropped_by = (early_raised + 2.0 * new_period - arrival) / 10.0;
    queued_at = (late_raised + new_period - arrival) / 10.0;
    note($sformatf("%s: count %0d by %0.1f ticks, %0d by %0.1f ticks", label, early_count, dropped_by, late_count, queued_at));
    if (early_count != 0) case_miss($sformatf("%s: the hit was dropped within %0.1f ticks of its arrival", label, dropped_by));
    if (late_count != 1) case_miss($sformatf("%s: the hit was still queued %0.1f ticks after it arrived", label, queued_at));
  endtask

  task automatic case_switch_age();
    case_start("repairs: age bound across a switch", 1'b0);
    for (int switch_ticks = 10; switch_ticks <= 250; switch_ticks += 30) begin
      for (int arrival_phase = 16; arrival_phase <= 32; arrival_phase += 16) begin
        switch_age_trial(1'b1, arrival_phase, switch_ticks);
        switch_age_trial(1'b0, arrival_phase, switch_ticks);
      end
    end
    case_end();
  endtask

  // FIRST WORDS AFTER RST_N
  // Edge n is the nth rising edge of the selected pad clock (CLK_TS in HI, CLK_OSC in LO) later than the rise of
  // rst_n, counted on the pad clock itself. The word for edge n is driven from just after edge n - 1, and a watcher
  // counts the pad edges from the rise and checks that each one carries its own word.
  localparam int FIRST_EDGE_HI    = 20;         // first word taken at edge 20 or 21 in HI
  localparam int FIRST_EDGE_LO    = 22;         // and at edge 22 or 23 in LO
  localparam int FIRST_WORDS_MORE = 5;          // edges offered after the earliest one that may take a word

  int release_edges;
  int release_words;
  bit release_watch;

  always @(posedge rst_n) release_edges = 0;

  task automatic check_release_edge();
    release_edges++;
    if (release_edges > release_words) return;
    for (int plane = 0; plane < 4; plane++) begin
      if (hit_valid[plane] !== 1'b1 || hit_data[plane][21:11] !== 11'(release_edges)) begin
        fail($sformatf("bench drove plane %0d wrongly at pad edge %0d after rst_n", plane, release_edges));
      end
    end
    if (range_valid !== 1'b1 || range_data[11:0] !== 12'(release_edges)) begin
      fail($sformatf("bench drove the range port wrongly at pad edge %0d after rst_n", release_edges));
    end
  endtask

  always @(posedge clk_ts) if (release_watch && !core_lo) check_release_edge();

  always @(posedge clk_osc) if (release_watch && core_lo) check_release_edge();

  task automatic first_words_trial(input bit lo, input real offset);
    real   period;
    real   rise;
    int    first;
    int    last;
    int    counts [10];
    int    first_taken [5];
    bit    wrong;
    logic [31:0] status;
    string label;
    string taken;
    period = lo ? 2.0 * OSC_HALF : 2.0 * TS_HALF;
    first = lo ? FIRST_EDGE_LO : FIRST_EDGE_HI;
    last = first + FIRST_WORDS_MORE;
    if (lo) label = $sformatf("LO, rst_n rises %0.2f ns after a CLK_OSC edge", offset);
    else label = $sformatf("HI, rst_n rises %0.2f ns after a CLK_TS edge", offset);

    // rst_n low for 200 ns, rising offset ns after a pad edge
    @(core_strobe);
    rise = $realtime + LEAD + offset + period * $ceil(200.0 / period);
    #(rise - 200.0 - $realtime);
    rst_n = 1'b0;
    core_reset_fall = $realtime;
    reset_core_view();

    // Queued just after the last pad edge before the rise, ahead of the driver's step for edge 1
    #(rise - offset + 0.5 - $realtime);
    release_words = last;
    for (int n = 1; n <= last; n++) begin
      for (int plane = 0; plane < 4; plane++) hit_queue[plane].push_back({10'(tick_now()), 11'(n), 11'(plane)});
      range_queue.push_back({10'(tick_now()), 3'd0, 12'(n)});
    end
    release_watch = 1'b1;
    #(rise - $realtime);
    rst_n = 1'b1;
    core_reset_rise = $realtime;
    wait_ports_empty();
    core_cycles(2);
    release_watch = 1'b0;

    // The builder is stopped after rst_n, so every word taken is dropped by the age bound within 384 ticks
    #(4000.0);
    for (int k = 0; k < 10; k++) read_counter(k, counts[k]);
    read_status(status);

    // A count shows how many words a port took, not which. A port that opens once and stays open takes the words
    // from some edge to the last, and with one word per edge the count gives that edge.
    wrong = 1'b0;
    for (int k = 0; k < 5; k++) begin
      first_taken[k] = last + 1 - counts[AGED0 + k];
      if (first_taken[k] < first || first_taken[k] > first + 1) wrong = 1'b1;
    end
    taken = $sformatf("words taken from edge %0d, %0d, %0d and %0d on planes 0 to 3 and from edge %0d on the range port",
                      first_taken[0], first_taken[1], first_taken[2], first_taken[3], first_taken[4]);
    note($sformatf("%s: %s", label, taken));
    if (wrong) begin
      case_miss($sformatf("%s: %s, but words before edge %0d must be ignored and every word from edge %0d on taken", label,
                          taken, first, first + 1));
    end
    for (int k = OVERFLOW0; k <= RANGE_OVERFLOW; k++) begin
      if (counts[k] != 0) case_miss($sformatf("%s: overflow counter %0d reads %0d", label, k, counts[k]));
    end
    if (status[STATUS_PORT_HOLD] !== 1'b0 || status[STATUS_MODE_LO] !== lo) case_miss($sformatf("%s: STATUS reads %h", label, status));
  endtask

  // rst_n rises at 0.15, 0.4, 0.65 and 0.9 of the pad clock period
  task automatic case_first_words();
    case_start("repairs: first words after rst_n", 1'b0);
    for (int i = 0; i < 4; i++) first_words_trial(1'b0, (0.15 + 0.25 * real'(i)) * 2.0 * TS_HALF);
    pt_checks_on = 1'b0;
    power_up(1'b1);
    for (int i = 0; i < 4; i++) first_words_trial(1'b1, (0.15 + 0.25 * real'(i)) * 2.0 * OSC_HALF);
    case_end();
  endtask

  // EVENT OPEN AT A SWITCH
  function automatic logic [11:0] open_event_energy(input int index);
    return 12'(1200 + 40 * index);
  endfunction

  // Only the table words that the events look up are written, because a full load takes about 0.4 ms
  task automatic load_event_words(input int first, input int count);
    logic [9:0] address;
    for (int k = first; k < first + count; k++) begin
      address = 10'(128 * k + int'(open_event_energy(k) >> 5));
      register_write(ADDRESS_TABLE_ADDR, 32'(address));
      register_write(ADDRESS_TABLE_DATA, table_words[address]);
    end
  endtask

  // The range word and the hits of planes 0 to 2 are taken at the last edge of the old clock before clk_sel_lo
  // changes, offset ns after an old edge. The neighbour of plane 3 completes its switch 16 CLK_OSC cycles after the
  // change, the latest the integration notes allow, keeps its valid low for 32 cycles of the new clock and offers the
  // plane-3 hit at the next edge, 640 ns (LO to HI) or 960 ns (HI to LO) after the change. The timeout of 32 cycles
  // must not run out on the event in the meantime.
  task automatic open_event_trial(input bit to_lo, input real offset, input int index);
    real        old_period;
    real        new_period;
    real        change;
    real        resume;
    real        taken;
    logic [9:0] stamp;
    string      label;
    old_period = to_lo ? 2.0 * TS_HALF : 2.0 * OSC_HALF;
    new_period = to_lo ? 2.0 * OSC_HALF : 2.0 * TS_HALF;
    label = $sformatf("%s, select %0.1f ns after an old clock edge", to_lo ? "HI to LO" : "LO to HI", offset);
    while ($realtime - switch_time < 64.0 * 2.0 * OSC_HALF + 20.0) #(5.0);

    // Queued just after an old edge, so that they are taken at the next one, the last before the change
    if (to_lo) @(ts_strobe);
    else @(osc_strobe);
    #(LEAD + 0.5);
    stamp = 10'(tick_now());
    range_queue.push_back({stamp, 3'(index), open_event_energy(index)});
    for (int plane = 0; plane < 3; plane++) hit_queue[plane].push_back({stamp, 11'(300 + 20 * plane), 11'(400 + 10 * index)});
    #(old_period + offset - 0.5);
    clk_sel_lo = to_lo;
    change = $realtime;
    switch_time = change;
    ready_forced_low = 1'b1;

    // Late neighbour of plane 3
    resume = change + 16.0 * 2.0 * OSC_HALF + 32.0 * new_period;
    fork
      begin
        #(16.0 * 2.0 * OSC_HALF);
        core_lo = to_lo;
      end
      begin
        do begin
          if (to_lo) @(osc_strobe);
          else @(ts_strobe);
        end while ($realtime + LEAD + new_period < resume);
        #(LEAD + 0.5);
        hit_queue[3].push_back({stamp, 11'd360, 11'(400 + 10 * index)});
        taken = $realtime - 0.5 + new_period;
      end
    join
    wait_ports_empty();
    ready_forced_low = 1'b0;
    note($sformatf("%s: plane-3 hit offered at the edge %0.1f ns after the change", label, taken - change));

    // Past the 396 ticks within which the age bound drops a hit that no event took, so that a lost hit counts in
    // its own trial
    #(taken + 4000.0 - $realtime);
    bump(EVENTS);
    bump(HISTORIES);
    expect_counts(label, WORD_COUNTERS | ((1 << 4) - 1) << AGED0);
  endtask

  // Edge n of the new source is the nth rising edge of the new pad clock to reach CORE. The bench finds edge 11,
  // the first at which words are taken, from a burst on plane 0 that starts inside the port hold, and counts the
  // other edges from it in whole new periods. The count is known only after the trial, so the plane-3 hit is placed
  // from the first edge of the neighbour built like this block.
  localparam int TRIAL_TIMEOUT  = 8;            // TIMEOUT for the restart trials
  localparam int RESTART_MARGIN = 1;            // edges between the plane-3 hit and the band the text leaves open

  // The timeout runs from the range word to the rise of the port hold, 2 or 3 cycles, and again from the restart
  // edge S, with the cycle into S counted or not. The last hit taken is therefore offered between S + TIMEOUT - 8
  // and S + TIMEOUT - 6, and a hit in that band may go either way.
  task automatic restart_trial(input bit to_lo, input real offset, input int index, input bit late);
    real        old_period;
    real        new_period;
    real        change;
    real        burst_start;
    real        first_edge;
    real        target;
    real        eleventh;
    int         restart;
    int         offered_edge;
    int         burst_words;
    int         aged_burst;
    int         taken;
    int         planned_edge;
    logic [9:0] stamp;
    string      label;
    old_period = to_lo ? 2.0 * TS_HALF : 2.0 * OSC_HALF;
    new_period = to_lo ? 2.0 * OSC_HALF : 2.0 * TS_HALF;
    restart = to_lo ? 58 : 74;
    planned_edge = late ? restart + TRIAL_TIMEOUT - 5 + RESTART_MARGIN : restart + TRIAL_TIMEOUT - 8 - RESTART_MARGIN;
    label = $sformatf("%s, TIMEOUT %0d, select %0.1f ns after an old clock edge", to_lo ? "HI to LO" : "LO to HI",
                      TRIAL_TIMEOUT, offset);
    while ($realtime - switch_time < 64.0 * 2.0 * OSC_HALF + 20.0) #(5.0);

    // Range word and planes 0 to 2 at the last old edge before the change
    if (to_lo) @(ts_strobe);
    else @(osc_strobe);
    #(LEAD + 0.5);
    stamp = 10'(tick_now());
    range_queue.push_back({stamp, 3'(index), open_event_energy(index)});
    for (int plane = 0; plane < 3; plane++) hit_queue[plane].push_back({stamp, 11'(300 + 20 * plane), 11'(400 + 10 * index)});
    #(old_period + offset - 0.5);
    clk_sel_lo = to_lo;
    change = $realtime;
    switch_time = change;
    ready_forced_low = 1'b1;

    // Plane-0 burst, later than the window so that the builder leaves it to the age bound. The port driver moves to
    // the new pad clock after the third old edge, when the hold is up, and the burst runs to 2 edges past the
    // latest edge 11 that a switch within 16 CLK_OSC cycles allows.
    repeat (3) begin
      if (to_lo) @(ts_strobe);
      else @(osc_strobe);
    end
    #(LEAD + SETTLE + 0.5);
    core_lo = to_lo;
    @(core_strobe);
    burst_start = $realtime + LEAD + new_period;
    burst_words = $rtoi($ceil((change + 32.0 * OSC_HALF + 12.0 * new_period - burst_start) / new_period)) + 1;
    for (int i = 0; i < burst_words; i++) hit_queue[0].push_back({10'(stamp + 10'd100), 11'(i), 11'd0});

    // Plane-3 hit
    if (to_lo) @(posedge neighbour_enable_osc);
    else @(posedge neighbour_enable_ts);
    if (to_lo) @(posedge clk_osc);
    else @(posedge clk_ts);
    first_edge = $realtime;
    target = first_edge + real'(planned_edge - 1) * new_period;
    #(target - new_period + 0.5 - $realtime);
    hit_queue[3].push_back({stamp, 11'd360, 11'(400 + 10 * index)});
    wait_ports_empty();
    ready_forced_low = 1'b0;

    // Past the age bound of the last burst word
    #(target + 4000.0 - $realtime);
    read_counter(AGED0, aged_burst);
    taken = aged_burst - expected_counter[AGED0];
    expected_counter[AGED0] = aged_burst;
    if (taken <= 0 || taken >= burst_words) begin
      case_miss($sformatf("%s: %0d of the %0d burst words taken, so edge 11 was not found", label, taken, burst_words));
      return;
    end
    eleventh = burst_start + real'(burst_words - taken) * new_period;
    offered_edge = 11 + $rtoi((target - eleventh) / new_period + 0.5);
    note($sformatf("%s: edge 11 at %0.1f ns after the change (%0.1f by the neighbour model), plane-3 hit at edge %0d",
                   label, eleventh - change, first_edge + 10.0 * new_period - change, offered_edge));

    if (offered_edge <= restart + TRIAL_TIMEOUT - 8) begin
      bump(EVENTS);
      bump(HISTORIES);
    end else if (offered_edge >= restart + TRIAL_TIMEOUT - 5) begin
      // The late hit finds no open event and is left to the age bound
      bump(INCOMPLETE);
      bump(AGED0 + 3);
    end else begin
      case_miss($sformatf("%s: plane-3 hit at edge %0d, inside the band from %0d to %0d where either outcome is allowed",
                          label, offered_edge, restart + TRIAL_TIMEOUT - 7, restart + TRIAL_TIMEOUT - 6));
    end
    expect_counts(label, WORD_COUNTERS | ((1 << 3) - 1) << (AGED0 + 1));
  endtask

  // Four select phases in each direction, alternately, then the restart trials
  task automatic case_open_event();
    case_start("repairs: event open at a switch", 1'b0);
    write_checked(ADDRESS_WINDOW, 32'd4, 32'h0000_03FF);
    write_checked(ADDRESS_TIMEOUT, 32'd32, 32'h0000_00FF);
    $readmemh({CASES, "table.hex"}, table_words);
    load_event_words(0, 8);
    set_control(1'b1, 1'b1);

    for (int i = 0; i < 4; i++) begin
      open_event_trial(1'b1, (0.1 + 0.25 * real'(i)) * 2.0 * TS_HALF, 2 * i);
      open_event_trial(1'b0, (0.1 + 0.25 * real'(i)) * 2.0 * OSC_HALF, 2 * i + 1);
    end

    // Restart of the timeout, at 0.2 and 0.7 of the old period
    write_checked(ADDRESS_TIMEOUT, 32'(TRIAL_TIMEOUT), 32'h0000_00FF);
    for (int i = 0; i < 2; i++) begin
      for (int late = 0; late < 2; late++) begin
        restart_trial(1'b1, (0.2 + 0.5 * real'(i)) * 2.0 * TS_HALF, 4 * i + 2 * late, late);
        restart_trial(1'b0, (0.2 + 0.5 * real'(i)) * 2.0 * OSC_HALF, 4 * i + 2 * late + 1, late);
      end
    end
    case_end();
  endtask

  // WORDS HELD BACK AT A SWITCH
  localparam int HELD_TRIALS = 8;

  // Return just after the CORE edge before the first one at or after the given time, so that words queued now are
  // taken at that edge.
  task automatic before_core_edge(input real at);
    do @(core_strobe);
    while ($realtime + LEAD + core_period() < at);
    #(LEAD + 0.5);
  endtask

  // Each trial starts from rst_n in HI, so that the age marks stand at the same phase of the release in every trial,
  // and clk_sel_lo rises at tick N, mark_phase ticks after a multiple of 64 from the release and offset ns after a
  // CLK_TS edge. The neighbours switch 16 CLK_OSC cycles later and hold the first event, stamped N - 150, until
  // 960 ns after the change. The second event's hits, stamped N + 363, come at tick N + 401 and its range word at
  // N + 513, 112 ticks of latency behind them. Its hits read 513 ticks after the first event, so that event must have
  // closed on the age bound before they arrive.
  task automatic held_words_trial(input int mark_phase, input real offset, input int index);
    real         reset_rise;
    real         change;
    real         first_taken;
    real         hits_taken;
    real         range_taken;
    logic [9:0]  stamp;
    logic [31:0] status;
    string       label;
    label = $sformatf("HI to LO at tick %0d of 64 after rst_n, %0.1f ns after a CLK_TS edge", mark_phase, offset);

    // Restart with the two table words that the events look up
    pulse_core_reset(200.0);
    reset_rise = $realtime;
    wait_clear_done();
    register_write(ADDRESS_WINDOW, 32'd4);
    register_write(ADDRESS_TIMEOUT, 32'd255);
    load_event_words(index, 2);
    set_control(1'b1, 1'b1);

    // Select change
    while ($realtime - switch_time < 256.0 * 2.0 * OSC_HALF + 20.0) #(5.0);
    do @(ts_strobe);
    while ($rtoi(($realtime + LEAD - reset_rise) / 10.0) % 64 != mark_phase);
    #(LEAD + offset);
    clk_sel_lo = 1'b1;
    change = $realtime;
    switch_time = change;
    stamp = 10'(tick_now());
    ready_forced_low = 1'b1;
    #(16.0 * 2.0 * OSC_HALF);
    core_lo = 1'b1;

    // First event, offered at the end of the late neighbour's window
    before_core_edge(change + 960.0);
    range_queue.push_back({stamp - 10'd150, 3'(index), open_event_energy(index)});
    for (int plane = 0; plane < 4; plane++) begin
      hit_queue[plane].push_back({stamp - 10'd150, 11'(300 + 20 * plane), 11'(400 + 10 * index)});
    end
    first_taken = $realtime - 0.5 + 2.0 * OSC_HALF;
    wait_ports_empty();
    ready_forced_low = 1'b0;

    // Second event
    before_core_edge(change + 4010.0);
    for (int plane = 0; plane < 4; plane++) begin
      hit_queue[plane].push_back({stamp + 10'd363, 11'(310 + 20 * plane), 11'(410 + 10 * index)});
    end
    hits_taken = $realtime - 0.5 + 2.0 * OSC_HALF;
    before_core_edge(change + 5130.0);
    range_queue.push_back({stamp + 10'd363, 3'(index + 1), open_event_energy(index + 1)});
    range_taken = $realtime - 0.5 + 2.0 * OSC_HALF;
    wait_ports_empty();
    note($sformatf("%s: first event taken %0.1f ns after the change, second hits at %0.1f ns, its range word at %0.1f ns",
                   label, first_taken - change, hits_taken - change, range_taken - change));

    // Past the timeout of 255 LO cycles after the second range word
    #(range_taken + 6000.0 - $realtime);
    bump(EVENTS, 2);
    bump(HISTORIES, 2);
    expect_counts(label, WORD_COUNTERS | ((1 << 4) - 1) << AGED0);

    // Back to HI
    clk_sel_lo = 1'b0;
    switch_time = $realtime;
    ready_forced_low = 1'b1;
    #(16.0 * 2.0 * OSC_HALF);
    core_lo = 1'b0;
    #(32.0 * 2.0 * TS_HALF);
    ready_forced_low = 1'b0;
    read_status(status);
    if (status[STATUS_MODE_LO] !== 1'b0 || status[STATUS_PORT_HOLD] !== 1'b0) begin
      case_miss($sformatf("%s: STATUS reads %h after the switch back to HI", label, status));
    end
  endtask

  // Eleven events, stamped N + 8i - 150 for i = 1 to 11, reach the neighbours every 80 ns of the window and are all
  // held. Each neighbour then offers its eleven words one per CLK_OSC cycle from the first edge at or after 960 ns,
  // so the eleventh is written about 1,180 ns after the change, about 30 ticks later than it would have come. The
  // twelfth event is stamped DRAIN_SPREAD ticks after the eleventh, with its hits 38 ticks and its range word 150
  // ticks after its stamp. At 512 ticks its hits reach the builder at tick N + 488, and their compare with the
  // eleventh event reads -512, so that event must have closed on the age bound before then or they are popped as
  // strays.
  localparam int DRAIN_EVENTS = 11;
  localparam int DRAIN_SPREAD = 512;
  localparam int DRAIN_HIT_LATENCY = 38;
  localparam int DRAIN_RANGE_LATENCY = 150;

  real osc_rise;

  always @(posedge clk_osc) osc_rise = $realtime;

  function automatic real osc_phase(input real at);
    real phase;
    phase = at - osc_rise;
    while (phase >= 2.0 * OSC_HALF) phase -= 2.0 * OSC_HALF;
    return phase;
  endfunction

  task automatic held_drain_trial(input int mark_phase, input real offset, input real osc_delay);
    int          twelfth_tick;
    real         reset_rise;
    real         change;
    real         last_taken;
    real         hits_taken;
    real         range_taken;
    logic [9:0]  stamp;
    logic [9:0]  event_stamp;
    logic [31:0] status;
    string       label;
    label = $sformatf("drain of %0d held events, HI to LO at tick %0d of 64 after rst_n, %0.1f ns after a CLK_TS edge and %0.1f ns after a CLK_OSC edge",
                      DRAIN_EVENTS, mark_phase, offset, osc_delay);

    // Restart with the eight table words that the events look up
    pulse_core_reset(200.0);
    reset_rise = $realtime;
    wait_clear_done();
    register_write(ADDRESS_WINDOW, 32'd4);
    register_write(ADDRESS_TIMEOUT, 32'd255);
    load_event_words(0, 8);
    set_control(1'b1, 1'b1);

    // Select change, also at a set phase of CLK_OSC
    while ($realtime - switch_time < 256.0 * 2.0 * OSC_HALF + 20.0) #(5.0);
    do @(ts_strobe);
    while ($rtoi(($realtime + LEAD - reset_rise) / 10.0) % 64 != mark_phase
           || !(osc_phase($realtime + LEAD + offset) >= osc_delay && osc_phase($realtime + LEAD + offset) < osc_delay + 1.0));
    #(LEAD + offset);
    clk_sel_lo = 1'b1;
    change = $realtime;
    switch_time = change;
    stamp = 10'(tick_now());
    ready_forced_low = 1'b1;
    #(16.0 * 2.0 * OSC_HALF);
    core_lo = 1'b1;

    // Held events, offered in order one per cycle from the end of the window
    before_core_edge(change + 960.0);
    for (int i = 1; i <= DRAIN_EVENTS; i++) begin
      event_stamp = stamp + 10'(8 * i) - 10'd150;
      range_queue.push_back({event_stamp, 3'((i - 1) % 8), open_event_energy((i - 1) % 8)});
      for (int plane = 0; plane < 4; plane++) begin
        hit_queue[plane].push_back({event_stamp, 11'(300 + 20 * plane), 11'(400 + 10 * i)});
      end
    end
    last_taken = $realtime - 0.5 + real'(DRAIN_EVENTS) * 2.0 * OSC_HALF;
    wait_ports_empty();
    ready_forced_low = 1'b0;

    // Twelfth event
    twelfth_tick = 8 * DRAIN_EVENTS - 150 + DRAIN_SPREAD;
    event_stamp = stamp + 10'(twelfth_tick);
    before_core_edge(change + 10.0 * real'(twelfth_tick + DRAIN_HIT_LATENCY));
    for (int plane = 0; plane < 4; plane++) begin
      hit_queue[plane].push_back({event_stamp, 11'(310 + 20 * plane), 11'(400 + 10 * (DRAIN_EVENTS + 1))});
    end
    hits_taken = $realtime - 0.5 + 2.0 * OSC_HALF;
    before_core_edge(change + 10.0 * real'(twelfth_tick + DRAIN_RANGE_LATENCY));
    range_queue.push_back({event_stamp, 3'(DRAIN_EVENTS % 8), open_event_energy(DRAIN_EVENTS % 8)});
    range_taken = $realtime - 0.5 + 2.0 * OSC_HALF;
    wait_ports_empty();
    note($sformatf("%s: last held event taken %0.1f ns after the change, twelfth hits at %0.1f ns, its range word at %0.1f ns",
                   label, last_taken - change, hits_taken - change, range_taken - change));

    // Past the timeout of 255 LO cycles after the last range word
    #(range_taken + 6000.0 - $realtime);
    bump(EVENTS, DRAIN_EVENTS + 1);
    bump(HISTORIES, DRAIN_EVENTS + 1);
    expect_counts(label, WORD_COUNTERS | ((1 << 4) - 1) << AGED0);

    // Back to HI
    clk_sel_lo = 1'b0;
    switch_time = $realtime;
    ready_forced_low = 1'b1;
    #(16.0 * 2.0 * OSC_HALF);
    core_lo = 1'b0;
    #(32.0 * 2.0 * TS_HALF);
    ready_forced_low = 1'b0;
    read_status(status);
    if (status[STATUS_MODE_LO] !== 1'b0 || status[STATUS_PORT_HOLD] !== 1'b0) begin
      case_miss($sformatf("%s: STATUS reads %h after the switch back to HI", label, status));
    end
  endtask

  // The select changes at eight phases of the 64-tick mark interval, each at its own phase of the CLK_TS period
  task automatic case_held_words();
    case_start("repairs: words held back at a switch", 1'b0);
    $readmemh({CASES, "table.hex"}, table_words);
    for (int i = 0; i < HELD_TRIALS; i++) begin
      held_words_trial(8 * i + 3, (0.1 + 0.25 * real'(i % 4)) * 2.0 * TS_HALF, 2 * (i % 4));
    end

    // Drain of many held events. At tick 31 and 3 ns into a CLK_OSC cycle, the last mark before the eleventh range
    // word comes two LO cycles ahead of its write, the latest that still opens its interval, so that word is kept
    // longest when its delay is not counted.
    for (int i = 0; i < 4; i++) held_drain_trial(31, (0.15 + 0.25 * real'(i)) * 2.0 * TS_HALF, 3.0);
    case_end();
  endtask

  // RANGE FIFO AT THE FULL LEAD THROUGH A SWITCH
  localparam int  LEAD_TIMEOUT = 156;           // HI cycles, above the 116 that a lead of 112 ticks needs
  localparam real LEAD_NS      = 1120.0;        // each range word 112 ticks ahead of its hits
  localparam int  LEAD_AFTER   = 120;           // events from the change on
  localparam int  RANGE_PORT   = 4;

  // The monitor takes each word off the ports in the driver's order and checks its delay against the neighbours' rule.
  // The due times are kept in rings, because Verilator loses pushes to an array of queues indexed by a task argument.
  localparam int LEAD_RING = 256;

  real  lead_due [5][LEAD_RING];                // per port, the edge at which each queued word would be taken
  int   lead_due_in [5];
  int   lead_due_out [5];
  bit   lead_watch;
  real  lead_allowed;                           // largest delay of a word that a window holds back
  real  lead_offered_by [5];                    // words due before this time are offered by it
  real  lead_worst [5];
  event lead_change;

  task automatic lead_due_push(input int port, input real due);
    lead_due[port][lead_due_in[port] % LEAD_RING] = due;
    lead_due_in[port]++;
  endtask

  task automatic lead_word_taken(input int port, input real edge_time);
    real due;
    if (lead_due_out[port] == lead_due_in[port]) begin
      fail($sformatf("bench: port %0d offered a word that the neighbour did not send", port));
      return;
    end
    due = lead_due[port][lead_due_out[port] % LEAD_RING];
    lead_due_out[port]++;
    if (edge_time - due > lead_worst[port]) lead_worst[port] = edge_time - due;
    if (edge_time - due > lead_allowed + 0.5) fail($sformatf("bench: port %0d offered a word %0.1f ns late", port, edge_time - due));
    if (due < lead_offered_by[port] && edge_time > lead_offered_by[port] + 0.5) begin
      fail($sformatf("bench: port %0d offered a word due at %0.1f ns only at %0.1f ns", port, due, edge_time));
    end
  endtask

  always @(core_strobe) begin
    if (lead_watch) begin
      for (int plane = 0; plane < 4; plane++) if (hit_valid[plane]) lead_word_taken(plane, $realtime + LEAD);
      if (range_valid) lead_word_taken(RANGE_PORT, $realtime + LEAD);
    end
  end

  // One event every 4 cycles of the clock that the neighbours run on. Each range word is offered at once and its hits
  // at the last edge within 112 ticks after it (112 edges in HI, 55 in LO), all with the range word's tick. Every
  // tenth event has two hits on each plane. clk_sel_lo changes offset ns after the old edge that lies shift edges past
  // the last event before the change, and the next event comes at the first new edge at least 4 old cycles after that
  // event, so that no two events fall within the window.
  //
  // All neighbours keep their valids low from the second CORE edge after the change. The hit neighbours complete
  // their switch 16 CLK_OSC cycles after the change, the latest allowed, and the range neighbour 2 old cycles after
  // it, the earliest. Each offers again from 32 new cycles after its own switch, first what it held, in order, one
  // word a cycle, so that range words come in while every hit is still held.
  task automatic lead_trial(input bit to_lo, input int events_before, input int shift, input real offset);
    real        old_period;
    real        new_period;
    real        period;
    real        edge_time;
    real        change;
    real        range_resume;
    real        hit_resume;
    real        next_event;
    real        hit_due [$];
    logic [9:0] hit_stamp [$];
    bit         hit_double [$];
    int         started;
    int         total;
    int         edges;
    bit         changed;
    logic [9:0] stamp;
    string      label;
    old_period = to_lo ? 2.0 * TS_HALF : 2.0 * OSC_HALF;
    new_period = to_lo ? 2.0 * OSC_HALF : 2.0 * TS_HALF;
    total = events_before + LEAD_AFTER;
    label = $sformatf("%s after %0d events, %0.1f ns after the old edge %0d past the last event", to_lo ? "HI to LO" : "LO to HI",
                      events_before, offset, shift);
    while ($realtime - switch_time < 256.0 * 2.0 * OSC_HALF + 20.0) #(5.0);
    lead_allowed = 0.0;
    for (int port = 0; port < 5; port++) begin
      lead_offered_by[port] = 1.0e9;
      lead_worst[port] = 0.0;
    end
    lead_watch = 1'b1;

    started = 0;
    next_event = 0.0;
    edges = 0;
    changed = 1'b0;
    fork
      while (started < total || hit_due.size() > 0) begin
        if (changed ? to_lo : !to_lo) @(osc_strobe);
        else @(ts_strobe);
        #(LEAD + 0.5);
        edge_time = $realtime - 0.5;
        period = changed ? new_period : old_period;

        // Hits, queued now just after an edge of the neighbour's clock, so that they are due at the next one
        while (hit_due.size() > 0 && hit_due[0] < edge_time + period - 0.01) begin
          for (int plane = 0; plane < 4; plane++) begin
            for (int j = 0; j < (hit_double[0] ? 2 : 1); j++) begin
              hit_queue[plane].push_back({hit_stamp[0], 11'(random_word()), 11'(random_word())});
              lead_due_push(plane, edge_time + real'(j + 1) * period);
            end
          end
          void'(hit_due.pop_front());
          void'(hit_stamp.pop_front());
          void'(hit_double.pop_front());
        end

        // Range word
        if (started < total && edge_time > next_event - 0.01) begin
          stamp = 10'(tick_now());
          range_queue.push_back({stamp, 3'(started % 8), open_event_energy(started % 8)});
          lead_due_push(RANGE_PORT, edge_time + period);
          hit_due.push_back(edge_time + LEAD_NS);
          hit_stamp.push_back(stamp);
          hit_double.push_back(started % 10 == 9);
          started++;
          next_event = edge_time + 4.0 * period;
          edges = 0;
        end
        edges++;

        // Select change
        if (!changed && started == events_before && edges == 1 + shift) begin
          #(offset - 0.5);
          clk_sel_lo = to_lo;
          change = $realtime;
          switch_time = change;
          drives_before_hold = 1;
          ready_forced_low = 1'b1;
          range_resume = change + 2.0 * old_period + 32.0 * new_period;
          hit_resume = change + 32.0 * OSC_HALF + 32.0 * new_period;
          lead_allowed = to_lo ? 960.0 : 640.0;
          lead_offered_by[RANGE_PORT] = range_resume + 64.0 * new_period;
          for (int plane = 0; plane < 4; plane++) lead_offered_by[plane] = hit_resume + 64.0 * new_period;
          changed = 1'b1;
          ->lead_change;
        end
      end

      // Own switch and the ends of the windows
      begin
        @(lead_change);
        fork
          begin
            #(32.0 * OSC_HALF);
            core_lo = to_lo;
          end
          begin
            before_core_edge(range_resume);
            range_released = 1'b1;
          end
          begin
            before_core_edge(hit_resume);
            ports_held = 1'b0;
            range_released = 1'b0;
            drives_before_hold = -1;
            ready_forced_low = 1'b0;
          end
        join
      end
    join
    wait_ports_empty();
    core_cycles(2);
    lead_watch = 1'b0;
    note($sformatf("%s: longest delay %0.1f ns on the range port and %0.1f, %0.1f, %0.1f and %0.1f ns on planes 0 to 3", label,
                   lead_worst[RANGE_PORT], lead_worst[0], lead_worst[1], lead_worst[2], lead_worst[3]));

    // The last event closes on its timeout
    core_cycles(LEAD_TIMEOUT + 60);
    bump(EVENTS, total);
    bump(HISTORIES, total);
    expect_counts(label, WORD_COUNTERS | ((1 << 4) - 1) << AGED0 | ((1 << 4) - 1) << OVERFLOW0);
  endtask

  // Each round switches to LO and back
  task automatic case_range_lead();
    case_start("repairs: range FIFO at the full lead through a switch", 1'b0);
    write_checked(ADDRESS_WINDOW, 32'd1, 32'h0000_03FF);
    write_checked(ADDRESS_TIMEOUT, 32'(LEAD_TIMEOUT), 32'h0000_00FF);
    write_checked(ADDRESS_CUT, 32'h01FF_FFFF, 32'h01FF_FFFF);
    $readmemh({CASES, "table.hex"}, table_words);
    load_event_words(0, 8);
    set_control(1'b1, 1'b1);
    for (int i = 0; i < 4; i++) begin
      lead_trial(1'b1, 200 + 40 * i / 3, i, 1.5 + 2.5 * real'(i));
      lead_trial(1'b0, 40 + 5 * i, i, 1.5 + 5.0 * real'(i));
    end
    case_end();
  endtask

  // HEAD DROP AFTER A SWITCH
  // The builder is stopped and the FIFOs are empty. A word taken at T in the first 105 LO cycles after
  // STATUS.port_hold falls counts as arrived at A = T - 96 ticks, or at the rise of STATUS.port_hold if that is later,
  // and is dropped between A + 320 and A + 384 ticks as CORE counts them. The hold falls at the 10th CLK_OSC edge after
  // the change at the earliest, so the 105 cycles last until change + 2.28 us at least. It rises within 3 HI cycles
  // of the change, and the stop of CORE and the synchronization of the enables leave up to 14 ticks between the rise
  // and T uncounted. The rise therefore moves A later by up to 96 - ((T - change - 30 ns) / 10 ns - 14) ticks, which is
  // 13 at T = change + 1.0 us and 0 from change + 1.13 us on. In LO every cycle counts 2 ticks, so the drop comes 112
  // to 144 cycles after T, plus half that excess, and one more cycle is allowed for the drop to reach the count. Only
  // switches to LO are used, and they never count ticks ahead.
  //
  // The range FIFO is filled from T, one word a cycle. Probe 1, 105 cycles (210 ticks) after T, must then find it
  // full and be counted, and probe 2, 157 cycles (314 ticks) after T, must find room. A hit taken at T on one plane is
  // read from its aged counter before and after the window.
  localparam int  DROP_TRIALS      = 32;
  localparam int  DROP_EARLIEST    = 112;       // LO cycles from the take to the earliest drop
  localparam int  DROP_LATEST      = 144;       // and to the latest, without the excess
  localparam int  DROP_PROBE_KEPT  = 105;
  localparam int  DROP_PROBE_TAKEN = 157;
  localparam real DROP_CHANGE      = 5200.0;    // ns from the release of rst_n to the change
  localparam real DROP_FIRST       = 1000.0;    // ns from the change to the take, in the first trial

  // Each trial starts from rst_n in HI, so that the age marks stand at the same phase in every trial, and takes the
  // head two LO cycles later than the trial before, from 1.0 to 2.24 us after the change. The takes then step through
  // two mark intervals, in 4 ticks, and reach to near the end of the 105 cycles. The next rst_n clears what is left.
  task automatic switch_drop_trial(input int trial);
    real    reset_rise;
    real    change;
    real    taken;
    real    early_raised;
    real    late_raised;
    int     plane;
    int     excess;
    int     latest;
    int     burst_overflow;
    int     kept_overflow;
    int     taken_overflow;
    int     early_count;
    int     late_count;
    longint base;
    string  label;
    plane = trial % 4;

    // Restart in HI, the select change at one of four phases of CLK_TS
    while ($realtime - switch_time < 256.0 * 2.0 * OSC_HALF + 20.0) #(5.0);
    clk_sel_lo = 1'b0;
    switch_time = $realtime;
    pulse_core_reset(200.0);
    reset_rise = $realtime;
    #(reset_rise + DROP_CHANGE - $realtime);
    @(ts_strobe);
    #(LEAD + (0.15 + 0.25 * real'(trial % 4)) * 2.0 * TS_HALF);
    clk_sel_lo = 1'b1;
    change = $realtime;
    switch_time = change;
    #(32.0 * OSC_HALF);
    core_lo = 1'b1;

    // Burst and hit
    before_core_edge(change + DROP_FIRST + real'(trial) * 4.0 * OSC_HALF);
    base = core_cycle;
    for (int i = 0; i < RANGE_DEPTH; i++) range_queue.push_back({10'(tick_now()), 15'(i)});
    hit_queue[plane].push_back({10'(tick_now()), 11'(trial), 11'(plane)});
    taken = $realtime - 0.5 + 2.0 * OSC_HALF;
    excess = 96 - $rtoi((taken - change - 30.0) / OSC_HALF) + 14;
    excess = (excess < 0) ? 0 : excess;
    latest = DROP_LATEST + (excess + 1) / 2 + 1;
    label = $sformatf("head taken %0.1f ns after the change to LO, hit on plane %0d", taken - change, plane);

    // The early read shows only drops before cycle 111, the late one every drop up to the latest
    fork
      begin
        core_cycles(DROP_PROBE_KEPT);
        #(LEAD + 0.5);
        range_queue.push_back({10'(tick_now()), 15'h7001});
        core_cycles(DROP_PROBE_TAKEN - DROP_PROBE_KEPT);
        #(LEAD + 0.5);
        range_queue.push_back({10'(tick_now()), 15'h7002});
      end
      begin
        core_cycles(RANGE_DEPTH + 4);
        read_counter(RANGE_OVERFLOW, burst_overflow);
        read_at(AGED0 + plane, taken + real'(DROP_EARLIEST - 3) * 2.0 * OSC_HALF, 1'b1, early_count, early_raised);
        while (core_cycle < base + DROP_PROBE_KEPT + 6) core_cycles(1);
        read_counter(RANGE_OVERFLOW, kept_overflow);
        read_at(AGED0 + plane, taken + real'(latest - 1) * 2.0 * OSC_HALF, 1'b0, late_count, late_raised);
        while (core_cycle < base + DROP_PROBE_TAKEN + 6) core_cycles(1);
        read_counter(RANGE_OVERFLOW, taken_overflow);
      end
    join
    note($sformatf("%s: range overflow %0d after the burst, %0d after probe 1, %0d after probe 2; hit count %0d at %0.1f cycles, %0d at %0.1f cycles",
                   label, burst_overflow, kept_overflow, taken_overflow, early_count,
                   (early_raised - taken) / (2.0 * OSC_HALF) + 2.0, late_count, (late_raised - taken) / (2.0 * OSC_HALF) + 1.0));

    if (burst_overflow != 0) case_miss($sformatf("%s: %0d of %0d range words overflowed", label, burst_overflow, RANGE_DEPTH));
    if (kept_overflow != burst_overflow + 1) begin
      case_miss($sformatf("%s: probe 1, %0d LO cycles after the head, was taken, so the head was dropped before %0d",
                          label, DROP_PROBE_KEPT, DROP_EARLIEST));
    end
    if (taken_overflow != kept_overflow) begin
      case_miss($sformatf("%s: probe 2, %0d LO cycles after the head, found the FIFO full, so the head was kept past %0d",
                          label, DROP_PROBE_TAKEN, latest));
    end
    if (early_count != 0) case_miss($sformatf("%s: the hit was dropped before %0d LO cycles", label, DROP_EARLIEST - 1));
    if (late_count != 1) case_miss($sformatf("%s: the hit was still queued after %0d LO cycles", label, latest));
  endtask

  task automatic case_switch_drop();
    case_start("repairs: head dropped after a switch", 1'b0);
    for (int trial = 0; trial < DROP_TRIALS; trial++) switch_drop_trial(trial);
    case_end();
  endtask

  // EVENT LOST BEHIND THE BUILDER'S BACKLOG AFTER A SWITCH
  // Events at the full lead, one every 4 cycles of the neighbours' clock, run into a switch from HI to LO. Every
  // neighbour completes its switch 16 CLK_OSC cycles after the change and ends its window 32 cycles later, and the range
  // neighbour then offers what it held one word a cycle. The hit neighbours hold each hit that reaches them from the
  // start of their window for BACKLOG_DELAY, but start on the held hits BACKLOG_EARLY CLK_OSC cycles before their 64
  // cycles are up, one word a cycle. The builder then works through that burst while the range words taken just after
  // the window wait behind it for hits that come on time, and every event must still be built and binned.
  localparam real BACKLOG_DELAY  = 860.0;       // ns, inside the 960 ns that the neighbours' rule allows
  localparam int  BACKLOG_EARLY  = 24;          // CLK_OSC cycles
  localparam int  BACKLOG_BEFORE = 236;         // events before the change, drawn within BACKLOG_SPREAD of this
  localparam int  BACKLOG_SPREAD = 12;
  localparam int  BACKLOG_EVENTS = BACKLOG_BEFORE + BACKLOG_SPREAD + LEAD_AFTER;
  localparam real BACKLOG_OSC    = 4.0;         // ns from a CLK_OSC rise to the CLK_TS rise before rst_n
  localparam real BACKLOG_START  = 14000.0;     // ns from the release of rst_n to the first event, less the drawn delay
  localparam real BACKLOG_OFFSET = 1.5;         // ns from the edge of the last event in HI to the change
  localparam int  BACKLOG_SALT   = 17;

  // Of draws 0 to 399, only these lost an event on the RTL before the age bound was mended, each at both windows.
  // Draws 80 and 353 send 228 events before the change, 161 and 192 send 238, and each lost the 16th event after
  // the change, whose range word is due at the port about 1.27 us after it.
  localparam int BACKLOG_DRAWS = 4;
  localparam int BACKLOG_DRAW [BACKLOG_DRAWS] = '{80, 161, 192, 353};

  logic [21:0] backlog_place [BACKLOG_EVENTS][4][2];   // {x, y} of each hit
  logic [9:0]  backlog_stamp [BACKLOG_EVENTS];
  real         backlog_reach [BACKLOG_EVENTS];         // range word due at the port
  int          backlog_bin [BACKLOG_EVENTS];

  // HISTORY MODEL
  // Bins and WEPL by the rules of the design plan's data formats, with both lever arms at 1 (the LEVER reset value)
  function automatic int saturate(input int value, input int bits);
    int limit;
    limit = 1 << (bits - 1);
    if (value >= limit) return limit - 1;
    if (value < -limit) return -limit;
    return value;
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int backlog_coordinate(input int index, input int plane, input int hit, input bit y);
    return y ? int'(backlog_place[index][plane][hit][10:0]) : int'(backlog_place[index][plane][hit][21:11]);
  endfunction

  // Pairings in the order offered, front pair index major, the first of equal chi-squares winning
  function automatic int backlog_history_bin(input int index);
    int hits;
    int best;
    int bin;
    int chi;
    int plane_hit [4];
    int position [4];
    int front_slope [2];
    int front_position [2];
    int rear_slope [2];
    int rear_position [2];
    hits = (index % 10 == 9) ? 2 : 1;
    best = -1;
    bin = 0;
    for (int front = 0; front < hits * hits; front++) begin
      for (int rear = 0; rear < hits * hits; rear++) begin
        plane_hit = '{front / hits, front % hits, rear / hits, rear % hits};
        chi = 0;
        for (int axis = 0; axis < 2; axis++) begin
          for (int plane = 0; plane < 4; plane++) begin
            position[plane] = backlog_coordinate(index, plane, plane_hit[plane], axis[0]);
          end
          front_slope[axis] = position[1] - position[0];
          front_position[axis] = saturate(position[1] + front_slope[axis], 14);
          rear_slope[axis] = position[3] - position[2];
          rear_position[axis] = saturate(position[2] - rear_slope[axis], 14);
          chi += saturate(front_position[axis] - rear_position[axis], 12) ** 2
                 + saturate(front_slope[axis] - rear_slope[axis], 12) ** 2;
        end
        if (best < 0 || chi < best) begin
          best = chi;
          bin = 256 * clamp((front_slope[0] >>> 4) + 4, 0, 7) + (clamp(front_position[0], 0, 2047) >> 3);
        end
      end
    end
    return bin;
  endfunction

  function automatic int backlog_wepl(input int index);
    logic [31:0] entry;
    int          energy;
    int          sum;
    energy = int'(open_event_energy(index % 8));
    entry = table_words[128 * (index % 8) + (energy >> 5)];
    sum = 16 * int'(entry[31:16]) + int'($signed(entry[15:0])) * (energy % 32);
    return clamp((sum + 128) >>> 8, 0, 4095);
  endfunction

  // Each trial restarts from rst_n at a set phase of CLK_OSC and starts its traffic a set time later, so that a draw
  // gives the same run wherever the trial falls. The draws come from the bench's generator, loaded with a state
  // given by the draw number alone. Each track runs straight through the four planes with a little scatter, and the
  // second hit of a plane lies anywhere, so that the histories spread over the bins.
  task automatic backlog_trial(input int trial, input int window, input int draw);
    real   reset_rise;
    real   edge_time;
    real   period;
    real   change;
    real   window_end;
    real   burst_start;
    real   next_event;
    real   offer;
    real   hit_due [$];
    int    due_event [$];
    real   hit_offer [$];
    int    offer_event [$];
    int    events_before;
    int    start_ticks;
    int    total;
    int    started;
    int    hits;
    int    base [2];
    int    slope [2];
    int    wepl;
    int    counts [16];
    int    missing [BINS];
    int    missing_wepl [BINS];
    int    lost_first;
    int    lost;
    bit    changed;
    bit    clean;
    real   worst;
    string label;
    string others;
    string named;

    // Draws
    random_state = trial_draw(draw, BACKLOG_SALT);
    if (random_state == 0) random_state = 32'h1;
    events_before = random_range(BACKLOG_BEFORE - BACKLOG_SPREAD, BACKLOG_BEFORE + BACKLOG_SPREAD);
    start_ticks = random_range(0, 63);
    total = events_before + LEAD_AFTER;
    for (int i = 0; i < total; i++) begin
      for (int axis = 0; axis < 2; axis++) begin
        base[axis] = random_range(200, 1840);
        slope[axis] = random_range(-60, 60);
      end
      for (int plane = 0; plane < 4; plane++) begin
        backlog_place[i][plane][0] = {11'(base[0] + plane * slope[0] + random_range(-3, 3)),
                                      11'(base[1] + plane * slope[1] + random_range(-3, 3))};
        backlog_place[i][plane][1] = 22'(random_word());
      end
    end
    label = $sformatf("trial %0d (draw %0d, WINDOW %0d, %0d events before the change, started %0d ticks late)",
                      trial, draw, window, events_before, start_ticks);

    // Restart in HI
    do @(ts_strobe);
    while (!(osc_phase($realtime + LEAD) >= BACKLOG_OSC && osc_phase($realtime + LEAD) < BACKLOG_OSC + 0.2));
    #(LEAD + 2.0);
    pulse_core_reset(200.0);
    reset_rise = $realtime;
    register_write(ADDRESS_WINDOW, 32'(window));
    register_write(ADDRESS_TIMEOUT, 32'(LEAD_TIMEOUT));
    register_write(ADDRESS_CUT, 32'h01FF_FFFF);
    load_event_words(0, 8);
    set_control(1'b1, 1'b1);
    wait_clear_done();
    if ($realtime > reset_rise + BACKLOG_START) begin
      fail($sformatf("bench: %s started %0.1f ns late", label, $realtime - reset_rise - BACKLOG_START));
    end
    #(reset_rise + BACKLOG_START + 10.0 * real'(start_ticks) - $realtime);

    // Traffic
    lead_allowed = 0.0;
    for (int port = 0; port < 5; port++) begin
      lead_offered_by[port] = 1.0e9;
      lead_worst[port] = 0.0;
    end
    lead_watch = 1'b1;
    started = 0;
    next_event = 0.0;
    changed = 1'b0;
    fork
      while (started < total || hit_due.size() > 0 || hit_offer.size() > 0) begin
        if (changed) @(osc_strobe);
        else @(ts_strobe);
        #(LEAD + 0.5);
        edge_time = $realtime - 0.5;
        period = changed ? 2.0 * OSC_HALF : 2.0 * TS_HALF;

        // Hits that reach the neighbours at the next edge
        while (hit_due.size() > 0 && hit_due[0] < edge_time + period - 0.01) begin
          hits = (due_event[0] % 10 == 9) ? 2 : 1;
          for (int plane = 0; plane < 4; plane++) begin
            for (int j = 0; j < hits; j++) lead_due_push(plane, edge_time + real'(j + 1) * period);
          end
          offer = edge_time + period;
          if (changed) begin
            if (offer + BACKLOG_DELAY < burst_start) offer += BACKLOG_DELAY;
            else if (offer < burst_start) offer = burst_start;
            if (offer < window_end) offer = window_end;
          end
          hit_offer.push_back(offer);
          offer_event.push_back(due_event[0]);
          void'(hit_due.pop_front());
          void'(due_event.pop_front());
        end

        // Hits offered at the next edge
        while (hit_offer.size() > 0 && hit_offer[0] < edge_time + period + 0.01) begin
          hits = (offer_event[0] % 10 == 9) ? 2 : 1;
          for (int plane = 0; plane < 4; plane++) begin
            for (int j = 0; j < hits; j++) begin
              hit_queue[plane].push_back({backlog_stamp[offer_event[0]], backlog_place[offer_event[0]][plane][j]});
            end
          end
          void'(hit_offer.pop_front());
          void'(offer_event.pop_front());
        end

        // Range word
        if (started < total && edge_time > next_event - 0.01) begin
          backlog_stamp[started] = 10'(tick_now());
          backlog_reach[started] = edge_time + period;
          range_queue.push_back({backlog_stamp[started], 3'(started % 8), open_event_energy(started % 8)});
          lead_due_push(RANGE_PORT, edge_time + period);
          hit_due.push_back(edge_time + LEAD_NS);
          due_event.push_back(started);
          started++;
          next_event = edge_time + 4.0 * period;
        end

        // Select change
        if (!changed && started == events_before) begin
          #(BACKLOG_OFFSET - 0.5);
          clk_sel_lo = 1'b1;
          change = $realtime;
          switch_time = change;
          drives_before_hold = 1;
          ready_forced_low = 1'b1;
          window_end = change + 32.0 * OSC_HALF + 64.0 * OSC_HALF;
          burst_start = window_end + real'(64 - BACKLOG_EARLY) * 2.0 * OSC_HALF;
          lead_allowed = 960.0;
          for (int port = 0; port < 5; port++) lead_offered_by[port] = window_end + 128.0 * OSC_HALF;
          changed = 1'b1;
          ->lead_change;
        end
      end

      // Own switch and the end of the window
      begin
        @(lead_change);
        fork
          begin
            #(32.0 * OSC_HALF);
            core_lo = 1'b1;
          end
          begin
            before_core_edge(window_end);
            ports_held = 1'b0;
            drives_before_hold = -1;
            ready_forced_low = 1'b0;
          end
        join
      end
    join
    wait_ports_empty();
    core_cycles(2);
    lead_watch = 1'b0;

    // The last event closes on its timeout
    core_cycles(LEAD_TIMEOUT + 60);

    // Counters
    for (int k = 0; k < 16; k++) read_counter(k, counts[k]);
    clean = counts[EVENTS] == total && counts[HISTORIES] == total && counts[RANGE_AGED] == 0 && counts[STRAY] == 0;
    others = "";
    for (int k = 0; k < 16; k++) begin
      if (!(k inside {EVENTS, HISTORIES, RANGE_AGED, STRAY}) && counts[k] != 0) begin
        others = {others, $sformatf(", counter %0d reads %0d", k, counts[k])};
        clean = 1'b0;
      end
    end

    // Histogram, drained in HI. A bin short of one history names the event of that bin whose WEPL is missing, and
    // the earlier of two such events, which cannot be told apart.
    for (int b = 0; b < BINS; b++) begin
      missing[b] = 0;
      missing_wepl[b] = 0;
    end
    for (int i = 0; i < total; i++) begin
      backlog_bin[i] = backlog_history_bin(i);
      wepl = backlog_wepl(i);
      expected_bins[bench_half][backlog_bin[i]] = add_history(expected_bins[bench_half][backlog_bin[i]], wepl,
                                                              (wepl * wepl) >> 16);
      missing[backlog_bin[i]]++;
      missing_wepl[backlog_bin[i]] += wepl;
    end
    switch_mode(1'b0);
    change_and_drain();
    for (int b = 0; b < BINS; b++) begin
      missing[b] -= int'(drained_words[b][63:48]);
      missing_wepl[b] -= int'(drained_words[b][47:20]);
    end
    lost = 0;
    lost_first = -1;
    for (int i = 0; i < total; i++) begin
      wepl = backlog_wepl(i);
      if (missing[backlog_bin[i]] > 1 || (missing[backlog_bin[i]] == 1 && missing_wepl[backlog_bin[i]] == wepl)) begin
        missing[backlog_bin[i]]--;
        missing_wepl[backlog_bin[i]] -= wepl;
        lost++;
        if (lost_first < 0) lost_first = i;
      end
    end

    worst = 0.0;
    for (int plane = 0; plane < 4; plane++) if (lead_worst[plane] > worst) worst = lead_worst[plane];
    $display("NOTE switch_backlog %s: %0d of %0d events binned, %0d missing from the histogram, hits held up to %0.1f ns, range words up to %0.1f ns",
             label, counts[HISTORIES], total, lost, worst, lead_worst[RANGE_PORT]);
    if (!clean || lost > 0) begin
      named = "";
      if (lost_first >= 0) begin
        named = $sformatf("; %0d missing from the histogram, the first of them event %0d, stamped %0d, its range word due at the port %0.1f ns after the change",
                          lost, lost_first, backlog_stamp[lost_first], backlog_reach[lost_first] - change);
      end
      case_miss($sformatf("%s: %0d of %0d events complete and %0d binned, counter 9 reads %0d and counter 10 reads %0d%s%s",
                          label, counts[EVENTS], total, counts[HISTORIES], counts[RANGE_AGED], counts[STRAY], others, named));
    end
  endtask

  task automatic case_switch_backlog();
    case_start("repairs: event lost behind the backlog after a switch", 1'b0);
    $readmemh({CASES, "table.hex"}, table_words);
    for (int i = 0; i < BACKLOG_DRAWS; i++) begin
      backlog_trial(2 * i, 1, BACKLOG_DRAW[i]);
      backlog_trial(2 * i + 1, 3, BACKLOG_DRAW[i]);
    end
    case_end();
  endtask

  task automatic test_repairs();
    if (case_selected("hold")) case_hold_window();
    if (case_selected("aged_event")) case_aged_event();
    if (case_selected("depth")) case_range_depth();
    if (case_selected("reset_write")) case_reset_write();
    if (case_selected("switch_age")) case_switch_age();
    if (case_selected("first_words")) case_first_words();
    if (case_selected("open_event")) case_open_event();
    if (case_selected("held_words")) case_held_words();
    if (case_selected("range_lead")) case_range_lead();
    if (case_selected("switch_drop")) case_switch_drop();
    if (case_selected("switch_backlog")) case_switch_backlog();
  endtask

  // RUN SELECTION
  // Each test is its own process, which keeps the generated code of each one small.
  string selected_test;

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", selected_test)) selected_test = "workload";
    void'($value$plusargs("case=%s", repair_case));
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    if (!(selected_test inside {"workload", "lo", "clear", "age", "edges", "change", "passthrough", "apb", "resets", "switch", "presetn_stopped", "counter_clear", "repairs"})) begin
      fail({"unknown test ", selected_test});
      finish_run();
    end
    if ($value$plusargs("then=%s", next_test) && !(next_test inside {"counter_clear", "repairs"})) begin
      fail({"unknown test to follow ", next_test});
      finish_run();
    end
    if (repair_case != "") begin
      string names [$];
      selected_cases(names);
      foreach (names[i]) begin
        if (!(names[i] inside {"hold", "aged_event", "depth", "reset_write", "switch_age", "first_words", "open_event",
                               "held_words", "range_lead", "switch_drop", "switch_backlog"})) begin
          fail({"unknown case ", names[i]});
          finish_run();
        end
      end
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

  initial begin
    #0.01;
    if (selected_test == "counter_clear" || next_test == "counter_clear") begin
      if (selected_test != "counter_clear") @(next_start);
      next_test = "";
      test_counter_clear();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (selected_test == "repairs" || next_test == "repairs") begin
      if (selected_test != "repairs") @(next_start);
      next_test = "";
      test_repairs();
      finish_run();
    end
  end

endmodule
