`timescale 1ns/1ps

module switch_tb;

  localparam real MIN_PHASE = 4.5;
  localparam real SLACK     = 0.01;

  // STIMULUS

  logic clk_ts     = 1'b0;
  logic clk_osc    = 1'b0;
  logic scan_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic clk_sel_lo = 1'b0;
  logic test_mode  = 1'b0;
  logic ts_run     = 1'b0;
  real  osc_half   = 10.0;
  real  osc_offset = 3.1;
  real  osc_period;
  int   normal_pairs  = 40;      // HI to LO to HI at spread phases
  int   dead_switches = 10;      // per level, CLK_TS dead before the select
  real  restart_from  = 15.0;    // restart sweep, after the select
  real  restart_to    = 360.0;
  real  restart_step  = 1.37;

  initial begin
    void'($value$plusargs("normal_pairs=%d", normal_pairs));
    void'($value$plusargs("dead_switches=%d", dead_switches));
    void'($value$plusargs("restart_from=%f", restart_from));
    void'($value$plusargs("restart_to=%f", restart_to));
    void'($value$plusargs("restart_step=%f", restart_step));
  end

  always begin
    wait (ts_run);
    clk_ts = ~clk_ts;
    #5.0;
  end

  initial begin
    void'($value$plusargs("osc_half=%f", osc_half));
    void'($value$plusargs("osc_offset=%f", osc_offset));
    osc_period = 2.0 * osc_half;
    #(osc_offset);
    forever begin
      clk_osc = ~clk_osc;
      #(osc_half);
    end
  end

  // DESIGN

  logic clk_core;
  logic clk_leaf;   // a CORE flop's clock pin
  logic enable_ts;
  logic enable_osc;
  logic port_hold;
  logic mode_lo;
  logic osc_enabled;
  logic force_lo;
  logic stuck_high;

`ifdef NETLIST
  logic         rst_pt_n    = 1'b0;
  logic         presetn     = 1'b0;
  logic         pclk        = 1'b0;
  logic         clk_pt      = 1'b0;
  logic [3:0]   hit_valid   = '0;
  logic [127:0] hit_data    = '0;
  logic         range_valid = 1'b0;
  logic [24:0]  range_data  = '0;
  logic [11:0]  apb_paddr   = '0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         hist_valid;
  logic         hist_last;
  logic [63:0]  hist_data;
  logic         pt_out_valid;
  logic [127:0] pt_out_data;
  logic [7:0]   scan_out;

  pct_evr dut (
    .hit0_valid   (hit_valid[0]),
    .hit0_data    (hit_data[31:0]),
    .hit1_valid   (hit_valid[1]),
    .hit1_data    (hit_data[63:32]),
    .hit2_valid   (hit_valid[2]),
    .hit2_data    (hit_data[95:64]),
    .hit3_valid   (hit_valid[3]),
    .hit3_data    (hit_data[127:96]),
    .range_valid  (range_valid),
    .range_data   (range_data),
    .clk_pt       (clk_pt),
    .rst_pt_n     (rst_pt_n),
    .pt_in_valid  (1'b0),
    .pt_in_data   (128'd0),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data),
    .hist_valid   (hist_valid),
    .hist_ready   (1'b1),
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
    .clk_sel_lo   (clk_sel_lo),
    .test_mode    (test_mode),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  initial begin
    string sdf_file;
    if ($value$plusargs("sdf=%s", sdf_file)) $sdf_annotate(sdf_file, dut);
  end

  // Probes on cell pins, whose instance names survive placement and routing. The script writes
  // '|' for the hierarchy dots in flat names, because the Icarus SDF reader splits names at dots.
  // CORE is taken at the test clock mux after the glitch-free mux, ahead of the tree.
  logic [2:0] settle_count;
  logic       select_lo;
  logic       port_hold_now;

  assign clk_core    = dut.\u_core_root|u_cell .X;
  assign clk_leaf    = dut.\u_switch_guard|mode_lo$_DFFE_PN0P_ .CLK;
  assign enable_ts   = dut.\u_clock_mux|enable_ts$_DFF_NN0_ .Q;
  assign enable_osc  = dut.\u_clock_mux|enable_osc$_DFF_NN0_ .Q;
  assign force_lo    = dut.\u_clock_mux|force_lo$_DFFE_PN0P_ .Q;
  assign stuck_high  = dut.\u_clock_mux|stuck_high$_DFFE_PN0P_ .Q;
  assign mode_lo     = dut.\u_switch_guard|mode_lo$_DFFE_PN0P_ .Q;
  assign osc_enabled = dut.\u_switch_guard|u_osc_enable|data_sync$_DFF_PN0_ .Q;
  assign select_lo   = dut.\u_switch_guard|u_select|data_sync$_DFF_PN0_ .Q;
  assign settle_count = {dut.\u_switch_guard|settle_count[2]$_DFFE_PN0P_ .Q,
                         dut.\u_switch_guard|settle_count[1]$_DFFE_PN0P_ .Q,
                         dut.\u_switch_guard|settle_count[0]$_DFFE_PN0P_ .Q};

  // port_hold is combinational in switch_guard and has no cell of its own.
  // The 10 ps delay keeps the value from before a CORE edge when the netlist runs without delays.
  assign port_hold_now = (select_lo != mode_lo) | (settle_count != 3'd7);
  assign #0.01 port_hold = port_hold_now;
`else
  logic clk_ts_flop;
  logic clk_osc_flop;
  logic mux_clk;
  logic core_rst_n;

  clock_test_mux u_ts_root   (.clk_functional(clk_ts),  .clk_test(scan_clk), .test_mode, .clk_out(clk_ts_flop));
  clock_test_mux u_osc_root  (.clk_functional(clk_osc), .clk_test(scan_clk), .test_mode, .clk_out(clk_osc_flop));
  clock_test_mux u_core_root (.clk_functional(mux_clk), .clk_test(scan_clk), .test_mode, .clk_out(clk_core));

  clock_mux u_clock_mux (
    .clk_ts, .clk_osc, .clk_ts_flop, .clk_osc_flop, .rst_n, .test_mode, .clk_sel_lo,
    .clk_core(mux_clk), .enable_ts, .enable_osc
  );

  reset_sync u_core_reset (.clk(clk_core), .rst_async_n(rst_n), .test_mode, .rst_sync_n(core_rst_n));

  switch_guard u_switch_guard (
    .clk(clk_core), .rst_n(core_rst_n), .clk_sel_lo, .enable_ts, .enable_osc, .port_hold, .mode_lo, .osc_enabled
  );

  assign force_lo   = u_clock_mux.force_lo;
  assign clk_leaf   = clk_core;
  assign stuck_high = u_clock_mux.stuck_high;
`endif

  // CHECKS

  int  errors = 0;
  bit  measuring = 0;
  real last_core_edge = -1.0;
  real min_high = 1.0e9;
  real min_low  = 1.0e9;

  task automatic fail(input string text);
    errors++;
    if (errors <= 400) $display("ERROR %0.3f ns: %s", $realtime, text);
  endtask

  // Phase widths at CORE
  always @(clk_core) begin
    real width;
    if (measuring && last_core_edge >= 0.0) begin
      width = $realtime - last_core_edge;
      if (clk_core === 1'b0) begin
        if (width < min_high) min_high = width;
        if (width < MIN_PHASE) fail($sformatf("CORE high phase %0.3f ns", width));
      end else begin
        if (width < min_low) min_low = width;
        if (width < MIN_PHASE) fail($sformatf("CORE low phase %0.3f ns", width));
      end
    end
    last_core_edge = $realtime;
  end

  always @(enable_ts or enable_osc) begin
    if (enable_ts === 1'b1 && enable_osc === 1'b1) fail("both enables high");
  end

  // Switch bookkeeping
  bit  switching = 0;
  bit  target_lo = 0;
  real t_select;
  real t_first_new;
  int  old_edges_held;
  int  new_edges_held;
  real t_first_taken;
  int  wrong_edges;

  always @(posedge clk_core) begin
    bit from_osc;
    from_osc = (clk_osc === 1'b1) && (enable_osc === 1'b1);
    if (switching) begin
      if (from_osc == target_lo) begin
        if (t_first_new < 0.0) t_first_new = $realtime;
        if (port_hold) new_edges_held++;
        else if (t_first_taken < 0.0) t_first_taken = $realtime;
      end else begin
        if (t_first_new >= 0.0) fail("old clock edge after the new clock started");
        if (port_hold) old_edges_held++;
      end
    end else if (measuring) begin
      if (from_osc != target_lo) wrong_edges++;
      if (port_hold) fail("port_hold outside a switch");
    end
  end

  // Longest CORE stop in a switch with both clocks running
  real t_last_rise = -1.0;
  real longest_stop = 0.0;
  bit  both_running = 0;

  always @(posedge clk_core) begin
    if (switching && both_running && t_last_rise >= 0.0 && $realtime - t_last_rise > longest_stop)
      longest_stop = $realtime - t_last_rise;
    t_last_rise = $realtime;
  end

  // Insertion delay from the clock pins
  // Taken on steady clocks outside the switches, to CORE and to the switch guard's mode_lo flop.
  real t_ts_rise = -1.0;
  real t_osc_rise = -1.0;
  real core_from_ts = 0.0;
  real core_from_osc = 0.0;
  real leaf_from_ts = 0.0;
  real leaf_from_osc = 0.0;

  always @(posedge clk_ts) t_ts_rise = $realtime;
  always @(posedge clk_osc) t_osc_rise = $realtime;

  // The gate's delay depends on the level of the other clock, so the largest value is kept.
  always @(posedge clk_core) begin
    if (measuring && !switching && target_lo && t_osc_rise >= 0.0 && $realtime - t_osc_rise > core_from_osc)
      core_from_osc = $realtime - t_osc_rise;
    if (measuring && !switching && !target_lo && t_ts_rise >= 0.0 && $realtime - t_ts_rise > core_from_ts)
      core_from_ts = $realtime - t_ts_rise;
  end

  always @(posedge clk_leaf) begin
    if (measuring && !switching && target_lo && t_osc_rise >= 0.0 && $realtime - t_osc_rise > leaf_from_osc)
      leaf_from_osc = $realtime - t_osc_rise;
    if (measuring && !switching && !target_lo && t_ts_rise >= 0.0 && $realtime - t_ts_rise > leaf_from_ts)
      leaf_from_ts = $realtime - t_ts_rise;
  end

  // Coverage of the forced disable
  int  forced = 0;
  int  stuck_clears = 0;
  int  restart_near_force = 0;
  real t_force = -1.0;
  real t_restart = -1.0;
  real force_offset = -1.0;

  always @(posedge force_lo) begin
    forced++;
    t_force = $realtime;
    if (force_offset < 0.0) force_offset = $realtime - t_select;
  end

  always @(posedge stuck_high) stuck_clears++;

  always @(posedge ts_run) begin
    t_restart = $realtime;
    if (t_force >= 0.0 && t_restart - t_force < 40.0 && t_force - t_restart < 40.0) restart_near_force++;
  end

  always @(negedge ts_run) t_force = -1.0;

`ifdef NETLIST
  // TRAFFIC
  // Events on all four planes and the range port every few CORE cycles, driven half a cycle after
  // the rising edge. Like a neighbour, the bench drives no valid from the select change to the end
  // of the switch.

  bit traffic_on = 0;
  int events_offered = 0;
  int traffic_gap = 0;

  always #20.0 pclk = ~pclk;
  always #8.0 clk_pt = ~clk_pt;

  initial begin
    #64.0;
    rst_pt_n = 1'b1;
    #96.0;
    presetn = 1'b1;
  end

  always @(negedge clk_core) begin
    logic [9:0] stamp;
    hit_valid   <= '0;
    range_valid <= 1'b0;
    if (traffic_gap > 0) traffic_gap--;
    if (traffic_on && !switching && rst_n && traffic_gap == 0) begin
      stamp = 10'(int'($realtime / 10.0));
      for (int plane = 0; plane < 4; plane++) begin
        hit_data[32*plane +: 32] <= {stamp, 11'($urandom_range(2047)), 11'($urandom_range(2047))};
      end
      hit_valid   <= 4'b1111;
      range_valid <= 1'b1;
      range_data  <= {stamp, 3'($urandom_range(5)), 12'($urandom_range(4095))};
      events_offered++;
      traffic_gap = 3 + $urandom_range(3);
    end
  end

  // APB
  // Timeouts are expected while CORE is stopped, so they are counted and not failed.

  int apb_accesses = 0;
  int apb_timeouts = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    int cycles;
    @(posedge pclk);
    #1.0;
    apb_psel   = 1'b1;
    apb_pwrite = write;
    apb_paddr  = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 80);
    if (apb_pready !== 1'b1) fail($sformatf("APB access to 0x%03h not ended in 80 cycles", address));
    rdata  = apb_prdata;
    slverr = apb_pslverr;
    apb_accesses++;
    if (slverr === 1'b1) apb_timeouts++;
    #1.0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  bit apb_on = 0;

  initial begin
    logic [31:0] data;
    logic        slverr;
    logic [31:0] id_value;
    // ID of the release under test, 0x50C7_E001 unless +id= gives another
    if (!$value$plusargs("id=%h", id_value)) id_value = 32'h50C7_E001;
    wait (traffic_on);
    apb_access(1'b1, 12'h004, 32'd3, data, slverr);
    forever begin
      #1500.0;
      if (apb_on) begin
        apb_access(1'b0, 12'h000, '0, data, slverr);
        if (slverr === 1'b0 && data !== id_value) fail($sformatf("ID reads %h", data));
        apb_access(1'b0, 12'h018, '0, data, slverr);
        apb_access(1'b0, 12'h074, '0, data, slverr);
      end
    end
  end

  int events_built = -1;
  int histories    = -1;

  task automatic read_counters();
    logic [31:0] data;
    logic        slverr;
    apb_on = 0;
    #2000.0;
    apb_access(1'b0, 12'h074, '0, data, slverr);
    events_built = slverr ? -1 : int'(data[15:0]);
    apb_access(1'b0, 12'h078, '0, data, slverr);
    histories = slverr ? -1 : int'(data[15:0]);
  endtask
`endif

  // RESULTS PER CASE

  localparam int CASES = 12;
  string case_name [CASES];
  real   worst_switch [CASES];
  int    switch_count [CASES];
  int    cases_used = 0;
  int  worst_old_held = 1000;
  real reset_to_enable_ts;
  real reset_to_enable_osc;
  int  worst_new_held = 1000;
  real worst_window_margin = -1.0e9;

  task automatic select(input bit lo);
    t_select       = $realtime;
    t_first_new    = -1.0;
    t_first_taken  = -1.0;
    old_edges_held = 0;
    new_edges_held = 0;
    target_lo      = lo;
    switching      = 1;
    clk_sel_lo     = lo;
  endtask

  task automatic finish_switch(input string name, input bit check_old);
    real deadline;
    real took;
    int  slot;
    deadline = t_select + 4000.0;
    while (!(t_first_new >= 0.0 && mode_lo === target_lo && port_hold === 1'b0 && t_first_taken >= 0.0)
           && $realtime < deadline) #1;
    if ($realtime >= deadline) begin
      fail($sformatf("%s: switch not finished (first new edge %0.1f, mode_lo %b, port_hold %b)",
                     name, t_first_new, mode_lo, port_hold));
      switching = 0;
      return;
    end
    took = t_first_new - t_select;
    slot = cases_used;
    for (int k = 0; k < cases_used; k++) begin
      if (case_name[k] == name) slot = k;
    end
    if (slot == cases_used) begin
      case_name[slot]    = name;
      worst_switch[slot] = 0.0;
      switch_count[slot] = 0;
      cases_used++;
    end
    switch_count[slot]++;
    if (took > worst_switch[slot]) worst_switch[slot] = took;
    if (took > 16 * osc_period + SLACK) fail($sformatf("%s: switch took %0.1f ns", name, took));
    // A neighbour may switch 2 old cycles after the select change and drive again 32 new
    // cycles later, so words must be taken from then on.
    if (check_old) begin
      real window_end;
      window_end = t_select + (target_lo ? 2 * 10.0 + 32 * osc_period : 2 * osc_period + 32 * 10.0);
      if (old_edges_held < worst_old_held) worst_old_held = old_edges_held;
      if (old_edges_held < 3) fail($sformatf("%s: port_hold up for %0d old edges", name, old_edges_held));
      if (t_first_taken - window_end > worst_window_margin) worst_window_margin = t_first_taken - window_end;
      if (t_first_taken > window_end + SLACK)
        fail($sformatf("%s: first word taken %0.1f ns after the neighbours' window", name, t_first_taken - window_end));
    end
    if (new_edges_held < worst_new_held) worst_new_held = new_edges_held;
    if (new_edges_held < 9) fail($sformatf("%s: port_hold up for %0d new edges", name, new_edges_held));
    if (osc_enabled !== target_lo) fail($sformatf("%s: osc_enabled reads %b", name, osc_enabled));
    switching = 0;
    #200;
    if (wrong_edges != 0) fail($sformatf("%s: %0d CORE edges from the wrong source", name, wrong_edges));
    wrong_edges = 0;
  endtask

  task automatic stop_ts(input bit level);
    if (level) @(posedge clk_ts);
    else @(negedge clk_ts);
    ts_run = 0;
  endtask

  task automatic restart_ts_at(input real at);
    fork
      begin
        #(at - $realtime);
        ts_run = 1;
      end
    join_none
  endtask

  // SEQUENCE

  initial begin
    real restart;
    real t_release;
    int  dead_cases;

    ts_run = 1;
    #237;
    rst_n = 1;
    t_release = $realtime;

    // Start-up in HI
    switching = 1;
    target_lo = 0;
    t_first_new = -1.0;
    wait (enable_ts === 1'b1);
    reset_to_enable_ts = $realtime - t_release;
    if (reset_to_enable_ts > 120.0 + SLACK) fail($sformatf("CLK_TS enabled %0.1f ns after reset", reset_to_enable_ts));
    wait (mode_lo === 1'b0 && port_hold === 1'b0);
    #300;
    switching = 0;
    measuring = 1;
`ifdef NETLIST
    traffic_on = 1;
    apb_on = 1;
    #3000;
`endif

    // Normal switches at spread phases
    both_running = 1;
    for (int j = 0; j < normal_pairs; j++) begin
      #(j * 0.53 + 1.0);
      select(1);
      finish_switch("HI to LO", 1);
      #(j * 0.71 + 3.0);
      select(0);
      finish_switch("LO to HI", 1);
    end
    both_running = 0;
    if (longest_stop > 4.5 * osc_period + SLACK) fail($sformatf("CORE stopped for %0.1f ns in a switch", longest_stop));

    // CLK_TS dead, then LO selected
    for (int level = 0; level < 2; level++) begin
      for (int j = 0; j < dead_switches; j++) begin
        stop_ts(level[0]);
        #(30.0 + j * 2.3);
        select(1);
        finish_switch(level ? "dead high to LO" : "dead low to LO", 0);
        restart_ts_at($realtime + 7.0 + j * 1.1);
        #100;
        select(0);
        finish_switch("LO to HI after restart", 1);
      end
    end

    // CLK_TS restarting at every point of the switch
    dead_cases = 0;
    for (int level = 0; level < 2; level++) begin
      for (restart = restart_from; restart < restart_to; restart += restart_step) begin
        stop_ts(level[0]);
        #(20.0 + dead_cases % 7);
        select(1);
        restart_ts_at(t_select + restart);
        finish_switch(level ? "restart from high" : "restart from low", 0);
        wait (ts_run);
        #100;
        select(0);
        finish_switch("LO to HI after restart", 1);
        dead_cases++;
      end
    end

    // Restart on the very edge that sets force_lo
    if ($test$plusargs("coincident")) begin
      for (int j = 0; j < 4; j++) begin
        stop_ts(0);
        #(20.0 + j * 3.3);
        select(1);
        @(posedge force_lo);
        ts_run = 1;
        finish_switch("restart on force_lo", 0);
        #100;
        select(0);
        finish_switch("LO to HI after restart", 1);
      end
    end

    // CLK_TS rising around force_lo
    // The select is placed at a fixed CLK_OSC phase, so that force_lo comes at the same offset
    // every time, and CLK_TS restarts so that its rising edges fall from 1 ns before to 1 ns
    // after force_lo in 25 ps steps. With the restart two CLK_TS cycles early, CLK_TS is
    // running when force_lo is set; without it, CLK_TS restarts from low on that edge.
    // The runt window on flow-run10 is about 0.1 ns wide, and 0.1 ns steps missed it.
    if ($test$plusargs("fine_restart")) begin
      real force_at;
      stop_ts(0);
      @(posedge clk_osc);
      #7.0;
      select(1);
      @(posedge force_lo);
      force_at = $realtime - t_select;
      finish_switch("dead low to LO", 0);
      restart_ts_at($realtime + 7.0);
      #100;
      select(0);
      finish_switch("LO to HI after restart", 1);
      for (int early = 0; early < 2; early++) begin
        for (int step = -40; step <= 40; step++) begin
          int  forced_before;
          real delta;
          delta = step * 0.025;
          stop_ts(0);
          #30.0;
          @(posedge clk_osc);
          #7.0;
          forced_before = forced;
          select(1);
          restart_ts_at(t_select + force_at + delta - 20.0 * early);
          finish_switch(early ? "running at force_lo" : "restart at force_lo", 0);
          if (forced == forced_before) fail($sformatf("force_lo not set, CLK_TS restart %0.1f ns from it", delta - 20.0 * early));
          wait (ts_run);
          #100;
          select(0);
          finish_switch("LO to HI after restart", 1);
        end
      end
    end

`ifdef NETLIST
    read_counters();
`endif

    // Reset with LO selected
    measuring = 0;
    rst_n = 0;
    clk_sel_lo = 1;
    #200;
    rst_n = 1;
    t_release = $realtime;
    target_lo = 1;
    wait (enable_osc === 1'b1);
    if ($realtime - t_release > 12 * osc_period + SLACK) fail($sformatf("CLK_OSC enabled %0.1f ns after reset", $realtime - t_release));
    reset_to_enable_osc = $realtime - t_release;
    wait (mode_lo === 1'b1 && port_hold === 1'b0);
    if (enable_ts !== 1'b0) fail("CLK_TS enabled after a reset in LO");
    last_core_edge = -1.0;
    measuring = 1;
    select(0);
    finish_switch("LO to HI after reset", 1);

    $display("restart cases %0d, forced disables %0d, stuck-high clears %0d, restarts within 40 ns of force_lo %0d",
             dead_cases, forced, stuck_clears, restart_near_force);
    for (int k = 0; k < cases_used; k++) begin
      $display("switch %-24s count %4d  worst %7.2f ns = %5.2f CLK_OSC cycles", case_name[k], switch_count[k],
               worst_switch[k], worst_switch[k] / osc_period);
    end
    $display("minimum CORE high phase %0.3f ns, low phase %0.3f ns", min_high, min_low);
    $display("port_hold: fewest old edges held %0d, fewest new edges held %0d", worst_old_held, worst_new_held);
    $display("first word taken at most %0.1f ns before the end of the neighbours' window", -worst_window_margin);
    $display("longest CORE stop with both clocks running %0.1f ns", longest_stop);
    $display("reset release to enable: CLK_TS %0.1f ns, CLK_OSC %0.1f ns", reset_to_enable_ts, reset_to_enable_osc);
    $display("force_lo %0.1f ns after the first forced select", force_offset);
    $display("insertion from CLK_TS: CORE %0.3f ns, mode_lo clock pin %0.3f ns; from CLK_OSC: CORE %0.3f ns, mode_lo clock pin %0.3f ns",
             core_from_ts, leaf_from_ts, core_from_osc, leaf_from_osc);
    begin
      real worst_cycles;
      worst_cycles = 0.0;
      for (int k = 0; k < cases_used; k++) begin
        if (worst_switch[k] / osc_period > worst_cycles) worst_cycles = worst_switch[k] / osc_period;
      end
      $display("summary: minimum CORE phase %0.3f ns, worst switch %0.2f CLK_OSC cycles",
               min_high < min_low ? min_high : min_low, worst_cycles);
    end
`ifdef NETLIST
    $display("traffic: %0d events offered, %0d complete events, %0d histories binned, %0d APB accesses (%0d with PSLVERR)",
             events_offered, events_built, histories, apb_accesses, apb_timeouts);
`endif
    if (errors == 0) $display("SWITCH PASS");
    else $display("SWITCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("SWITCH FAIL (watchdog)");
    $finish;
  end

endmodule
