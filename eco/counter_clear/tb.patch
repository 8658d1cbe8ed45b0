--- a/tb/pct_evr_tb.sv
+++ b/tb/pct_evr_tb.sv
@@ -14,8 +14,9 @@
   localparam logic [11:0] ADDRESS_ERROR      = 12'h020;
   localparam logic [11:0] ADDRESS_TABLE_ADDR = 12'h024;
   localparam logic [11:0] ADDRESS_TABLE_DATA = 12'h028;
+  localparam logic [11:0] ADDRESS_COUNTER_CLEAR = 12'h02C;
   localparam logic [11:0] ADDRESS_COUNTERS   = 12'h040;
-  localparam logic [31:0] ID_VALUE           = 32'h50C7_E001;
+  localparam logic [31:0] ID_VALUE           = 32'h50C7_E011;
 
   localparam int COUNTERS   = 17;
   localparam int OVERFLOW0  = 0;
@@ -145,8 +146,14 @@
   string first_error;
   string phase = "power-up";
   bit    checks_on;
+  string next_test;                             // +then=NAME runs NAME once the selected test has passed
+  event  next_start;
 
   task automatic finish_run();
+    if (errors == 0 && next_test != "") begin
+      ->next_start;
+      return;
+    end
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -2627,6 +2634,610 @@
     expect_idle_status(1'b0, 0);
   endtask
 
+  // COUNTER CLEAR
+  localparam int SWEEP_FIRST  = 6;              // first CORE offset of an edge trial
+  localparam int CLEAR_SWEEP  = 24;             // CORE offsets up to which an edge trial moves its count
+  localparam int CLEAR_LAUNCH = 3;              // PCLK cycles from the aligned edge to the access
+  localparam int EVENT_LAG    = 16;             // empty events that may still be on their way to INCOMPLETE
+  localparam int RECORD_LAG   = 8;              // stray records that may still be on their way to STRAY
+  localparam int FILL_FIRST   = 150;            // edges records 150 to 158 count in every event counter
+  localparam int FILL_RECORDS = 9;
+  localparam int STRAY_HITS   = 216;            // hits per plane in a group of strays
+  localparam int STRAY_PERIOD = 240;            // CORE cycles per group of strays, past the 230-cycle timeout
+  localparam int AGE_LIMIT    = 384;            // ticks after which the age bound has dropped every queued word
+  localparam int QUEUED_HITS  = 3;              // hits per plane left queued when the traffic stops
+
+  real ts_rise;
+  int  empty_offered;
+
+  always @(posedge clk_ts) ts_rise = $realtime;
+
+  task automatic clear_expected(input logic [31:0] bits);
+    for (int k = 0; k < 16; k++) begin
+      if (bits[k]) expected_counter[k] = 0;
+    end
+  endtask
+
+  task automatic clear_counters(input logic [31:0] bits, input logic [11:0] address = ADDRESS_COUNTER_CLEAR);
+    register_write(address, bits);
+    clear_expected(bits);
+  endtask
+
+  // With a timeout of 0 a range word alone opens an event that closes at once, so INCOMPLETE counts each word.
+  task automatic offer_empty_events(input int count);
+    for (int i = 0; i < count; i++) begin
+      range_queue.push_back({10'(tick_now()), 15'(i)});
+      empty_offered++;
+      core_cycles(2);
+    end
+  endtask
+
+  task automatic count_empty_events(input int count);
+    offer_empty_events(count);
+    core_cycles(30);
+    bump(INCOMPLETE, count);
+  endtask
+
+  // With the builder stopped every plane and the range FIFO overflow, and every queued word is then aged.
+  task automatic fill_port_counters();
+    set_control(1'b0, 1'b1);
+    for (int plane = 0; plane < 4; plane++) begin
+      for (int i = 0; i < 257 + plane; i++) hit_queue[plane].push_back({10'(tick_now()), 11'(i), 11'(100 * plane)});
+    end
+    for (int i = 0; i < 21; i++) range_queue.push_back({10'(tick_now()), 15'(i)});
+    wait_ports_empty();
+    core_cycles(420);
+    for (int plane = 0; plane < 4; plane++) begin
+      bump(OVERFLOW0 + plane, 1 + plane);
+      bump(AGED0 + plane, 256);
+    end
+    bump(RANGE_OVERFLOW, 5);
+    bump(RANGE_AGED, 16);
+    set_control(1'b1, 1'b1);
+  endtask
+
+  // Strays, extra hits, incomplete, complete, binned and rejected events, none of which depends on the table
+  task automatic fill_event_counters();
+    load_case("edges", "edges");
+    configure_case();
+    run_records(FILL_FIRST, FILL_RECORDS, 1'b1);
+    wait_quiet();
+  endtask
+
+  // Hits stamped 200 ticks ahead of now fall after the window of any open event, so they wait until the age bound
+  // drops them.
+  task automatic queue_hits(input int count);
+    for (int plane = 0; plane < 4; plane++) begin
+      for (int i = 0; i < count; i++) hit_queue[plane].push_back({10'(tick_now() + 200), 11'(i), 11'(plane)});
+    end
+  endtask
+
+  task automatic wait_pipeline_idle();
+    logic [31:0] status;
+    for (int poll = 0; poll < 100; poll++) begin
+      read_status(status);
+      if (status[STATUS_PIPELINE_IDLE] === 1'b1) return;
+    end
+    fail("STATUS.pipeline_idle never set after the traffic stopped");
+  endtask
+
+  // Step k clears counter k alone, with random bits 16 to 31, and some steps use the byte addresses of the
+  // register. Each step reads counter k, the counters still to be cleared and counter 16. Walking both ways
+  // catches a bit that also clears a counter on either side of its own.
+  task automatic walk_clears(input bit upward);
+    for (int step = 0; step < 16; step++) begin
+      int k;
+      k = upward ? step : 15 - step;
+      if (expected_counter[k] == 0) fail($sformatf("counter %0d is 0 before its clear, so the walk proves nothing", k));
+      clear_counters({16'(random_word()), 16'(1 << k)}, ADDRESS_COUNTER_CLEAR + 12'(step % 4));
+      check_counters(upward ? ALL_COUNTERS & ~((1 << k) - 1) : ((1 << (k + 1)) - 1) | (1 << 16));
+    end
+    check_counters(ALL_COUNTERS);
+    expect_register(ADDRESS_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR after the walk");
+  endtask
+
+  // Wait for a PCLK strobe whose edge comes 2 to 7 ns after a CLK_TS edge. An access started a fixed number of
+  // PCLK cycles later raises its request at the same point of a CORE cycle in every trial, so the core takes it at
+  // the same CORE edge.
+  task automatic align_to_core();
+    real offset;
+    do begin
+      @(pclk_strobe);
+      offset = $realtime + LEAD - ts_rise;
+    end while (offset < 2.0 || offset > 7.0);
+  endtask
+
+  // An empty event makes INCOMPLETE count at a CORE edge that moves with offset, and a read of INCOMPLETE or a
+  // COUNTER_CLEAR write of its bit starts at an aligned PCLK edge. counted tells whether the read returned the
+  // count, or whether the count outlived the clear.
+  task automatic edge_trial(input bit clear, input int offset, output bit counted);
+    logic [31:0] data;
+    logic [31:0] later;
+    logic [31:0] previous;
+    int outcome;
+    int wait_cycles;
+    previous = 32'(expected_counter[INCOMPLETE]);
+    align_to_core();
+    fork
+      begin
+        pclk_cycles(CLEAR_LAUNCH);
+        #(LEAD + SETTLE);
+        if (clear) apb_transfer(1'b1, ADDRESS_COUNTER_CLEAR, 32'(1 << INCOMPLETE), data, outcome, wait_cycles, 1'b1);
+        else apb_transfer(1'b0, counter_address(INCOMPLETE), '0, data, outcome, wait_cycles, 1'b1);
+      end
+      begin
+        core_cycles(offset);
+        range_queue.push_back({10'(tick_now()), 15'(offset)});
+      end
+    join
+    core_cycles(40);
+    register_read(counter_address(INCOMPLETE), later);
+    if (outcome != APB_OKAY) fail($sformatf("offset %0d: %s ended with outcome %0d", offset, clear ? "clear" : "read", outcome));
+    if (clear) begin
+      if (later > 1) fail($sformatf("offset %0d: INCOMPLETE reads %0d after its clear, at most 1 expected", offset, later));
+      counted = later == 1;
+      expected_counter[INCOMPLETE] = int'(later);
+    end else begin
+      if (data !== previous && data !== previous + 1) fail($sformatf("offset %0d: INCOMPLETE read %0d, expected %0d or one more", offset, data, previous));
+      bump(INCOMPLETE);
+      if (later !== 32'(expected_counter[INCOMPLETE])) fail($sformatf("offset %0d: INCOMPLETE reads %0d after the read trial", offset, later));
+      counted = data == previous + 1;
+    end
+  endtask
+
+  // A read returns the value loaded at the edge that takes it, k, so a count at k is not seen. A write is performed
+  // at k + 1, so the clear removes counts up to and including k + 1, since the clear wins at its own edge. Two
+  // offsets therefore give a count that neither the read sees nor the clear leaves.
+  task automatic clear_edge_sweep();
+    bit seen [CLEAR_SWEEP];
+    bit kept [CLEAR_SWEEP];
+    int last_seen;
+    int first_kept;
+    register_write(ADDRESS_TIMEOUT, 32'd0);
+    for (int offset = SWEEP_FIRST; offset < CLEAR_SWEEP; offset++) begin
+      edge_trial(1'b0, offset, seen[offset]);
+      edge_trial(1'b1, offset, kept[offset]);
+    end
+    last_seen = SWEEP_FIRST - 1;
+    first_kept = CLEAR_SWEEP;
+    for (int offset = SWEEP_FIRST; offset < CLEAR_SWEEP; offset++) begin
+      if (seen[offset]) last_seen = offset;
+      if (kept[offset] && first_kept == CLEAR_SWEEP) first_kept = offset;
+    end
+    note($sformatf("last offset seen by the read %0d, first offset kept after the clear %0d", last_seen, first_kept));
+    if (last_seen < SWEEP_FIRST || first_kept == CLEAR_SWEEP) fail("the sweep does not reach across the access");
+    for (int offset = SWEEP_FIRST; offset < CLEAR_SWEEP; offset++) begin
+      if (seen[offset] != (offset <= last_seen)) fail($sformatf("offset %0d: read outcome out of order", offset));
+      if (kept[offset] != (offset >= first_kept)) fail($sformatf("offset %0d: clear outcome out of order", offset));
+    end
+    if (first_kept - last_seen != 3) begin
+      fail($sformatf("%0d offsets between the read's last count and the first count after the clear, expected 2",
+                     first_kept - last_seen - 1));
+    end
+  endtask
+
+  // Reads before and after a clear while empty events close every other CORE cycle. A read completed before the
+  // write sees every event offered before it started, less those in flight. One completed after it sees only
+  // events that came after the write started.
+  task automatic read_around_clear();
+    logic [31:0] first_read;
+    logic [31:0] second_read;
+    logic [31:0] last_read;
+    int base;
+    int start_read;
+    int end_read;
+    int start_clear;
+    int end_clear;
+    int start_after;
+    int end_after;
+    register_write(ADDRESS_TIMEOUT, 32'd0);
+    base = expected_counter[INCOMPLETE];
+    empty_offered = 0;
+    fork
+      offer_empty_events(400);
+      begin
+        core_cycles(300);
+        start_read = empty_offered;
+        register_read(counter_address(INCOMPLETE), first_read);
+        end_read = empty_offered;
+        start_clear = empty_offered;
+        register_write(ADDRESS_COUNTER_CLEAR, 32'(1 << INCOMPLETE));
+        end_clear = empty_offered;
+        core_cycles(60);
+        start_after = empty_offered;
+        register_read(counter_address(INCOMPLETE), second_read);
+        end_after = empty_offered;
+      end
+    join
+    core_cycles(40);
+    register_read(counter_address(INCOMPLETE), last_read);
+    note($sformatf("INCOMPLETE read %0d before the clear and %0d after it, %0d at the end", first_read, second_read, last_read));
+    if (int'(first_read) < base + start_read - EVENT_LAG || int'(first_read) > base + end_read) begin
+      fail($sformatf("read before the clear returned %0d, expected %0d to %0d", first_read, base + start_read - EVENT_LAG,
+                     base + end_read));
+    end
+    if (int'(second_read) < start_after - EVENT_LAG - end_clear || int'(second_read) > end_after - start_clear + EVENT_LAG) begin
+      fail($sformatf("read after the clear returned %0d, expected %0d to %0d", second_read, start_after - EVENT_LAG - end_clear,
+                     end_after - start_clear + EVENT_LAG));
+    end
+    if (int'(last_read) < 400 - end_clear || int'(last_read) > 400 - start_clear + EVENT_LAG || last_read < second_read) begin
+      fail($sformatf("INCOMPLETE reads %0d once the events have stopped, expected %0d to %0d", last_read, 400 - end_clear,
+                     400 - start_clear + EVENT_LAG));
+    end
+    expected_counter[INCOMPLETE] = int'(last_read);
+  endtask
+
+  function automatic int group_strays(input int first);
+    int strays;
+    strays = 0;
+    for (int i = (first < 0) ? 0 : first; i < case_record_count; i++) strays += int'(case_records[i][7:4]);
+    return strays;
+  endfunction
+
+  // A range word opens an event, and hits stamped 100 ticks before it follow on every plane at one per CORE
+  // cycle, all within the event's timeout. The builder pops them at the same rate, so STRAY counts four per cycle.
+  task automatic saturate_strays();
+    logic [9:0] stamp;
+    int groups;
+    groups = (32'hFFFF + 4 * STRAY_HITS - 1) / (4 * STRAY_HITS);
+    for (int group = 0; group < groups; group++) begin
+      stamp = 10'(tick_now());
+      range_queue.push_back({stamp, 15'(group)});
+      core_cycles(4);
+      for (int plane = 0; plane < 4; plane++) begin
+        for (int i = 0; i < STRAY_HITS; i++) hit_queue[plane].push_back({stamp - 10'd100, 11'(i), 11'(plane)});
+      end
+      core_cycles(STRAY_PERIOD - 4);
+      bump(STRAY, 4 * STRAY_HITS);
+      bump(INCOMPLETE);
+    end
+  endtask
+
+  // STRAY saturates, then is cleared in the middle of a group of strays, which count at nearly every edge. The
+  // strays of records started after the write ended are all counted after the clear.
+  task automatic saturated_clear();
+    logic [31:0] strays;
+    int group_start;
+    int started_before;
+    int started_after;
+    load_case("strays", "strays");
+    configure_case();
+    saturate_strays();
+    wait_quiet();
+    check_counters(ALL_COUNTERS);
+    expect_register(counter_address(STRAY), 32'hFFFF, "STRAY read again at 0xFFFF");
+    clear_counters(~(32'h1 << STRAY));
+    check_counters(ALL_COUNTERS);
+
+    group_start = records_started;
+    fork
+      run_records(0, case_record_count, 1'b0);
+      begin
+        wait_records(group_start + 16);
+        started_before = records_started - group_start;
+        register_write(ADDRESS_COUNTER_CLEAR, 32'h1 << STRAY);
+        started_after = records_started - group_start;
+      end
+    join
+    bump(INCOMPLETE);
+    wait_quiet();
+    register_read(counter_address(STRAY), strays);
+    note($sformatf("STRAY reads %0d after a clear between records %0d and %0d of a group", strays, started_before,
+                   started_after));
+    if (int'(strays) < group_strays(started_after) || int'(strays) > group_strays(started_before - RECORD_LAG)) begin
+      fail($sformatf("STRAY reads %0d after its clear at 0xFFFF, expected %0d to %0d", strays, group_strays(started_after),
+                     group_strays(started_before - RECORD_LAG)));
+    end
+    expected_counter[STRAY] = int'(strays);
+
+    // Counting again from the cleared value
+    run_records(0, case_record_count, 1'b1);
+    wait_quiet();
+    check_counters(ALL_COUNTERS);
+    clear_counters(32'h1 << STRAY);
+    run_records(0, case_record_count, 1'b1);
+    wait_quiet();
+    check_counters(ALL_COUNTERS);
+  endtask
+
+  // presetn falls before the bridge samples the setup phase, or 0.5 ns after, before any CORE edge can carry the
+  // request into the core. The clear is not performed, and a repeated write after the release clears.
+  task automatic clear_abandoned_early(input bit after_setup);
+    logic [31:0] data;
+    int outcome;
+    int wait_cycles;
+    count_empty_events(3);
+    align_to_core();
+    fork
+      begin
+        #(LEAD + SETTLE);
+        apb_transfer(1'b1, ADDRESS_COUNTER_CLEAR, 32'h1 << INCOMPLETE, data, outcome, wait_cycles, 1'b1);
+      end
+      begin
+        if (after_setup) begin
+          pclk_cycles(1);
+          #(LEAD + 0.5);
+        end else begin
+          #(LEAD + 20.0);
+        end
+        pulse_apb_reset(160.0);
+      end
+    join
+    if (outcome != APB_ABANDONED) fail($sformatf("clear under presetn ended with outcome %0d", outcome));
+    apb_transfer(1'b0, counter_address(INCOMPLETE), '0, data, outcome, wait_cycles, 1'b1);
+    if (outcome != APB_OKAY || data !== 32'(expected_counter[INCOMPLETE])) begin
+      fail($sformatf("first read after a clear abandoned %s the setup edge: outcome %0d, INCOMPLETE %0d, expected %0d",
+                     after_setup ? "just after" : "before", outcome, data, expected_counter[INCOMPLETE]));
+    end
+    clear_counters(32'h1 << INCOMPLETE);
+    expect_register(counter_address(INCOMPLETE), 32'h0, "INCOMPLETE after the repeated clear");
+  endtask
+
+  // presetn falls as apb_pready rises, which comes only once the core has performed the write, so the access is
+  // abandoned with the clear done.
+  task automatic clear_abandoned_late();
+    logic [31:0] data;
+    int outcome;
+    int wait_cycles;
+    count_empty_events(3);
+    fork
+      apb_transfer(1'b1, ADDRESS_COUNTER_CLEAR, 32'h1 << INCOMPLETE, data, outcome, wait_cycles);
+      begin
+        @(posedge apb_pready);
+        #(0.1);
+        pulse_apb_reset(160.0);
+      end
+    join
+    if (outcome != APB_ABANDONED) fail($sformatf("clear with presetn at apb_pready ended with outcome %0d", outcome));
+    clear_expected(32'h1 << INCOMPLETE);
+    apb_transfer(1'b0, counter_address(INCOMPLETE), '0, data, outcome, wait_cycles, 1'b1);
+    if (outcome != APB_OKAY || data !== 32'h0) begin
+      fail($sformatf("first read after a performed clear abandoned by presetn: outcome %0d, INCOMPLETE %0d", outcome, data));
+    end
+    count_empty_events(5);
+    check_counters(ALL_COUNTERS);
+    clear_counters(32'h1 << INCOMPLETE);
+    expect_register(counter_address(INCOMPLETE), 32'h0, "INCOMPLETE after the repeated clear");
+  endtask
+
+  // presetn falls a given time into a clear. A completed clear is done, an abandoned one may be, and nothing of it
+  // is performed after the release.
+  task automatic clear_abandoned_at(input real delay);
+    logic [31:0] data;
+    logic [31:0] count;
+    int outcome;
+    int clear_outcome;
+    int wait_cycles;
+    count_empty_events(3);
+    @(pclk_strobe);
+    fork
+      apb_transfer(1'b1, ADDRESS_COUNTER_CLEAR, 32'h1 << INCOMPLETE, data, clear_outcome, wait_cycles);
+      begin
+        pclk_cycles(1);
+        #(LEAD + delay);
+        pulse_apb_reset(160.0);
+      end
+    join
+    if (clear_outcome == APB_ERROR) fail($sformatf("clear %0.1f ns before presetn ended with PSLVERR", delay));
+    apb_transfer(1'b0, counter_address(INCOMPLETE), '0, count, outcome, wait_cycles, 1'b1);
+    if (outcome != APB_OKAY) begin
+      fail($sformatf("first read after presetn at %0.1f ns ended with outcome %0d", delay, outcome));
+    end else if (clear_outcome == APB_OKAY && count !== 32'h0) begin
+      fail($sformatf("completed clear %0.1f ns before presetn left INCOMPLETE at %0d", delay, count));
+    end else if (count !== 32'h0 && count !== 32'(expected_counter[INCOMPLETE])) begin
+      fail($sformatf("INCOMPLETE reads %0d after a clear abandoned at %0.1f ns, expected 0 or %0d", count, delay,
+                     expected_counter[INCOMPLETE]));
+    end
+    expected_counter[INCOMPLETE] = int'(count);
+    count_empty_events(4);
+    expect_register(counter_address(INCOMPLETE), 32'(expected_counter[INCOMPLETE]), "INCOMPLETE counting after the release");
+    clear_counters(32'h1 << INCOMPLETE);
+    expect_register(counter_address(INCOMPLETE), 32'h0, "INCOMPLETE after the repeated clear");
+  endtask
+
+  // CLK_TS stops in HI with the acknowledge low. A clear of one counter times out in its 64th access cycle, and a
+  // clear of another, made after the timeout, is refused in its first cycle and never performed. After a presetn
+  // given before the stop, the timed-out clear is performed once CORE restarts. Without it, the clear may be
+  // performed, and it is written again once an access has completed.
+  task automatic clear_with_core_stopped(input bit after_presetn, input bit stop_high, input int first, input int second);
+    logic [31:0] data;
+    int outcome;
+    int wait_cycles;
+    int refusals;
+    if (expected_counter[first] == 0 || expected_counter[second] == 0) fail("counters to clear with CORE stopped are 0");
+    if (after_presetn) pulse_apb_reset(160.0);
+    pclk_cycles(8);
+    stop_clock_ts(stop_high);
+    #(100.0);
+    apb_transfer(1'b1, ADDRESS_COUNTER_CLEAR, 32'h1 << first, data, outcome, wait_cycles);
+    if (outcome != APB_ERROR || wait_cycles != 63) begin
+      fail($sformatf("clear with CORE stopped: outcome %0d in access cycle %0d, not PSLVERR in the 64th", outcome,
+                     wait_cycles + 1));
+    end
+    apb_transfer(1'b1, ADDRESS_COUNTER_CLEAR, 32'h1 << second, data, outcome, wait_cycles);
+    if (outcome != APB_ERROR || wait_cycles != 0) begin
+      fail($sformatf("clear after a timeout: outcome %0d in access cycle %0d, not PSLVERR in the first", outcome,
+                     wait_cycles + 1));
+    end
+    pclk_cycles(4);
+    #(LEAD + SETTLE);
+    ts_running = 1'b1;
+    refusals = 0;
+    do begin
+      apb_transfer(1'b0, counter_address(second), '0, data, outcome, wait_cycles, 1'b1);
+      if (outcome == APB_ERROR && wait_cycles == 0) refusals++;
+    end while (outcome == APB_ERROR && wait_cycles == 0 && refusals < 100);
+    if (outcome != APB_OKAY || data !== 32'(expected_counter[second])) begin
+      fail($sformatf("counter %0d after a refused clear: outcome %0d after %0d refusals, reads %0d, expected %0d", second,
+                     outcome, refusals, data, expected_counter[second]));
+    end
+    register_read(counter_address(first), data);
+    note($sformatf("counter %0d reads %0d after the restart and %0d refusals", first, data, refusals));
+    if (after_presetn && data !== 32'h0) begin
+      fail($sformatf("counter %0d reads %0d, so the clear that timed out was not performed after the restart", first, data));
+    end else if (data !== 32'h0 && data !== 32'(expected_counter[first])) begin
+      fail($sformatf("counter %0d reads %0d after a clear that timed out, expected 0 or %0d", first, data,
+                     expected_counter[first]));
+    end
+    expected_counter[first] = int'(data);
+    check_counters(ALL_COUNTERS);
+    clear_counters((32'h1 << first) | (32'h1 << second));
+    check_counters(ALL_COUNTERS);
+  endtask
+
+  // The order that starts a run from 0. The traffic stops with hits still queued, CTRL.run and CTRL.table_loaded
+  // stay set, and the clear comes 384 ticks after the last word, once STATUS.pipeline_idle is high. The queued hits
+  // are dropped and counted before the clear, and nothing counts after it.
+  task automatic clear_between_runs();
+    load_case("edges", "edges");
+    configure_case();
+    run_records(FILL_FIRST, FILL_RECORDS, 1'b1);
+    queue_hits(QUEUED_HITS);
+    stop_traffic();
+
+    // One tick per CORE cycle in HI
+    core_cycles(AGE_LIMIT);
+    wait_pipeline_idle();
+    for (int plane = 0; plane < 4; plane++) bump(AGED0 + plane, QUEUED_HITS);
+    check_counters(ALL_COUNTERS);
+    clear_counters(32'hFFFF);
+    check_counters(ALL_COUNTERS);
+    core_cycles(AGE_LIMIT);
+    check_counters(ALL_COUNTERS);
+  endtask
+
+  // A clear written as soon as the traffic stops, with CTRL.run low, finds the words still queued. The age bound
+  // drops them at least 320 ticks after they arrived, so they are counted after the clear.
+  task automatic clear_with_words_queued();
+    set_control(1'b0, 1'b1);
+    queue_hits(QUEUED_HITS);
+    range_queue.push_back({10'(tick_now()), 15'h0123});
+    range_queue.push_back({10'(tick_now()), 15'h0456});
+    stop_traffic();
+    clear_counters(32'hFFFF);
+    check_counters(((1 << 5) - 1) << AGED0);
+    core_cycles(AGE_LIMIT);
+    for (int plane = 0; plane < 4; plane++) bump(AGED0 + plane, QUEUED_HITS);
+    bump(RANGE_AGED, 2);
+    check_counters(ALL_COUNTERS);
+    set_control(1'b1, 1'b1);
+  endtask
+
+  // A clear in the port hold of a switch to LO, written once a STATUS read has shown the hold, completes like any
+  // access. The port and builder counters then stay at 0, while hits queued before the switch are dropped and
+  // counted after the clear, since the age bound keeps running.
+  task automatic clear_in_port_hold();
+    logic [31:0] status;
+    logic [31:0] data;
+    int outcome;
+    int wait_cycles;
+    int polls;
+    queue_hits(QUEUED_HITS);
+    stop_traffic();
+    fork
+      switch_mode(1'b1);
+      begin
+        @(posedge clk_sel_lo);
+        polls = 0;
+        do begin
+          read_status(status);
+          polls++;
+        end while (status[STATUS_PORT_HOLD] !== 1'b1 && polls < 4);
+        if (status[STATUS_PORT_HOLD] !== 1'b1) fail("no STATUS read during the switch shows STATUS.port_hold");
+        apb_transfer(1'b1, ADDRESS_COUNTER_CLEAR, 32'hFFFF, data, outcome, wait_cycles);
+        if (outcome != APB_OKAY) fail($sformatf("clear in the port hold ended with outcome %0d", outcome));
+        clear_expected(32'hFFFF);
+      end
+    join
+    expect_mode(1'b1);
+    switch_mode(1'b0);
+    expect_mode(1'b0);
+    core_cycles(AGE_LIMIT);
+    for (int plane = 0; plane < 4; plane++) bump(AGED0 + plane, QUEUED_HITS);
+    check_counters(ALL_COUNTERS);
+  endtask
+
+  task automatic test_counter_clear();
+    int records_before;
+    phase = "counter clear register";
+
+    // After another test power_up drives the pass-through inputs itself, so their check resumes at its rst_pt_n.
+    pt_checks_on = 1'b0;
+    power_up(1'b0);
+    expect_register(ADDRESS_ID, ID_VALUE, "ID");
+    expect_register(ADDRESS_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR after rst_n");
+    register_write(ADDRESS_COUNTER_CLEAR, 32'hFFFF_FFFF);
+    expect_register(ADDRESS_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR after a write");
+    check_counters(ALL_COUNTERS);
+
+    // The event counters fill under traffic across a presetn pulse, which leaves them alone
+    phase = "counter clear presetn alone";
+    fill_port_counters();
+    records_before = records_started;
+    fork
+      fill_event_counters();
+      begin
+        wait_records(records_before + 4);
+        pulse_apb_reset(160.0);
+      end
+    join
+    check_counters(ALL_COUNTERS);
+    pulse_apb_reset(160.0);
+    check_counters(ALL_COUNTERS);
+
+    // Reads, writes of 0 to bits 0 to 15, and writes next to the register leave every counter
+    phase = "counter clear bits written 0";
+    expect_register(ADDRESS_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR with counts");
+    register_write(ADDRESS_COUNTER_CLEAR, 32'h0);
+    register_write(ADDRESS_COUNTER_CLEAR, 32'hFFFF_0000);
+    for (int bit_index = 4; bit_index < 12; bit_index++) begin
+      if (bit_index != 5) register_write(ADDRESS_COUNTER_CLEAR ^ 12'(1 << bit_index), 32'hFFFF_FFFF);
+    end
+    check_counters(ALL_COUNTERS);
+
+    phase = "counter clear walk up";
+    walk_clears(1'b1);
+    phase = "counter clear walk down";
+    fill_port_counters();
+    fill_event_counters();
+    walk_clears(1'b0);
+
+    phase = "counter clear at the counting edge";
+    clear_edge_sweep();
+    phase = "counter clear between reads";
+    read_around_clear();
+
+    phase = "counter clear abandoned by presetn";
+    clear_abandoned_early(1'b0);
+    clear_abandoned_early(1'b1);
+    clear_abandoned_late();
+    for (int step = 0; step < 24; step++) clear_abandoned_at(12.5 * real'(step));
+
+    phase = "counter clear at 0xFFFF";
+    saturated_clear();
+
+    phase = "counter clear in a port hold";
+    clear_in_port_hold();
+    phase = "counter clear with words queued";
+    clear_with_words_queued();
+    phase = "counter clear between runs";
+    clear_between_runs();
+
+    phase = "counter clear with CORE stopped";
+    fill_port_counters();
+    clear_with_core_stopped(1'b1, 1'b1, AGED0 + 1, AGED0 + 2);
+    clear_with_core_stopped(1'b0, 1'b0, OVERFLOW0 + 3, RANGE_AGED);
+
+    phase = "counter clear rst_n alone";
+    check_counters(ALL_COUNTERS);
+    pulse_core_reset(200.0);
+    check_counters(ALL_COUNTERS);
+    expect_register(ADDRESS_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR after rst_n");
+    expect_register(ADDRESS_ID, ID_VALUE, "ID after rst_n");
+    wait_clear_done();
+    expect_idle_status(1'b0, 0);
+  endtask
+
   // RUN SELECTION
   // Each test is its own process, which keeps the generated code of each one small.
   string selected_test;
@@ -2636,10 +3247,14 @@
     if (!$value$plusargs("test=%s", selected_test)) selected_test = "workload";
     if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
     if (random_state == 0) random_state = 32'h1;
-    if (!(selected_test inside {"workload", "lo", "clear", "age", "edges", "change", "passthrough", "apb", "resets", "switch", "presetn_stopped"})) begin
+    if (!(selected_test inside {"workload", "lo", "clear", "age", "edges", "change", "passthrough", "apb", "resets", "switch", "presetn_stopped", "counter_clear"})) begin
       fail({"unknown test ", selected_test});
       finish_run();
     end
+    if ($value$plusargs("then=%s", next_test) && next_test != "counter_clear") begin
+      fail({"unknown test to follow ", next_test});
+      finish_run();
+    end
     #(watchdog_ns);
     fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
     finish_run();
@@ -2732,5 +3347,15 @@
       finish_run();
     end
   end
+
+  initial begin
+    #0.01;
+    if (selected_test == "counter_clear" || next_test == "counter_clear") begin
+      if (selected_test != "counter_clear") @(next_start);
+      next_test = "";
+      test_counter_clear();
+      finish_run();
+    end
+  end
 
 endmodule
