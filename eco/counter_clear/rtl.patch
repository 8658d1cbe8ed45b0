--- a/rtl/binner.sv
+++ b/rtl/binner.sv
@@ -20,6 +20,8 @@
   output logic        loop_idle,
   output logic [15:0] history_count,
   output logic [15:0] rejected_count,
+  input  logic        clear_history,
+  input  logic        clear_rejected,
   input  logic        port_hold,
   output logic        hist_valid,
   input  logic        hist_ready,
@@ -129,10 +131,14 @@
     end else begin
       phase <= ~phase;
       credit_return <= pop;
-      if (pop_accept & ~&history_count) begin
+      if (clear_history) begin
+        history_count <= '0;
+      end else if (pop_accept & ~&history_count) begin
         history_count <= history_count + 1'b1;
       end
-      if (pop & ~head_accept & ~&rejected_count) begin
+      if (clear_rejected) begin
+        rejected_count <= '0;
+      end else if (pop & ~head_accept & ~&rejected_count) begin
         rejected_count <= rejected_count + 1'b1;
       end
     end
--- a/rtl/coincidence.sv
+++ b/rtl/coincidence.sv
@@ -25,6 +25,7 @@
   output logic [11:0]   lookup_energy,
   input  logic          credit_return,
   output logic          idle,
+  input  logic [3:0]    counter_clear,    // stray, extra, incomplete, total
   output logic [15:0]   stray_count,
   output logic [15:0]   extra_count,
   output logic [15:0]   incomplete_count,
@@ -342,10 +343,10 @@
       stray_step       <= count_ones(stray_hits);
       extra_step       <= count_ones(extra_hits);
       incomplete_step  <= closing && !complete;
-      stray_count      <= saturating_add(stray_count, stray_step);
-      extra_count      <= saturating_add(extra_count, extra_step);
-      incomplete_count <= saturating_add(incomplete_count, {2'd0, incomplete_step});
-      event_total      <= saturating_add(event_total, {2'd0, lookup_valid});
+      stray_count      <= counter_clear[0] ? '0 : saturating_add(stray_count, stray_step);
+      extra_count      <= counter_clear[1] ? '0 : saturating_add(extra_count, extra_step);
+      incomplete_count <= counter_clear[2] ? '0 : saturating_add(incomplete_count, {2'd0, incomplete_step});
+      event_total      <= counter_clear[3] ? '0 : saturating_add(event_total, {2'd0, lookup_valid});
     end
   end
 
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -34,7 +34,8 @@
   input  logic             mode_lo,
   input  logic             port_hold,
   input  logic             change_refused,
-  input  logic [16*17-1:0] counters
+  input  logic [16*17-1:0] counters,
+  output logic [15:0]      counter_clear
 );
 
   // REGISTER MAP
@@ -50,9 +51,10 @@
   localparam logic [9:0]  WORD_ERROR      = 10'h008;
   localparam logic [9:0]  WORD_TABLE_ADDR = 10'h009;
   localparam logic [9:0]  WORD_TABLE_DATA = 10'h00A;
+  localparam logic [9:0]  WORD_CLEAR      = 10'h00B;
   localparam logic [5:0]  COUNTER_BLOCK   = 6'h01;    // words 0x010 to 0x01F
 
-  localparam logic [31:0] ID_VALUE        = 32'h50C7_E001;
+  localparam logic [31:0] ID_VALUE        = 32'h50C7_E011;
 
   // An acknowledge stays low for at least this many cycles, so that the
   // bridge always sees it fall between two accesses, even at 10 ns.
@@ -109,6 +111,9 @@
                                     || word == WORD_CUT
                                     || word == WORD_LEVER);
 
+  // Each counter whose bit is set is cleared at the perform edge.
+  assign counter_clear = perform_write && word == WORD_CLEAR ? request_wdata[15:0] : '0;
+
   // READ MUX
 
   always_comb begin
--- a/rtl/hit_ingest.sv
+++ b/rtl/hit_ingest.sv
@@ -9,6 +9,8 @@
   output logic        head_valid,
   output logic [31:0] head_data,
   input  logic        head_pop,
+  input  logic        clear_overflow,
+  input  logic        clear_aged,
   output logic [15:0] overflow_count,
   output logic [15:0] aged_count
 );
@@ -203,11 +205,15 @@
       overflow_count <= '0;
       aged_count     <= '0;
     end else begin
-      if (pin_valid && full && overflow_count != 16'hFFFF) begin
+      if (clear_overflow) begin
+        overflow_count <= '0;
+      end else if (pin_valid && full && overflow_count != 16'hFFFF) begin
         overflow_count <= overflow_count + 16'd1;
       end
 
-      if (head_aged && aged_count != 16'hFFFF) begin
+      if (clear_aged) begin
+        aged_count <= '0;
+      end else if (head_aged && aged_count != 16'hFFFF) begin
         aged_count <= aged_count + 16'd1;
       end
     end
--- a/rtl/pct_evr.sv
+++ b/rtl/pct_evr.sv
@@ -178,6 +178,7 @@
   logic [3:0]   hit_pop;
   logic [63:0]  hit_overflow_count;
   logic [63:0]  hit_aged_count;
+  logic [15:0]  counter_clear;    // bit k clears counter k
 
   assign hit_valid = {hit3_valid, hit2_valid, hit1_valid, hit0_valid};
   assign hit_data  = {hit3_data, hit2_data, hit1_data, hit0_data};
@@ -202,6 +203,8 @@
       .head_valid     (hit_head_valid[p]),
       .head_data      (hit_head_data[32*p +: 32]),
       .head_pop       (hit_pop[p]),
+      .clear_overflow (counter_clear[p]),
+      .clear_aged     (counter_clear[5+p]),
       .overflow_count (hit_overflow_count[16*p +: 16]),
       .aged_count     (hit_aged_count[16*p +: 16])
     );
@@ -229,6 +232,8 @@
     .next_valid     (range_next_valid),
     .next_data      (range_next_data),
     .head_pop       (range_pop),
+    .clear_overflow (counter_clear[4]),
+    .clear_aged     (counter_clear[9]),
     .overflow_count (range_overflow_count),
     .aged_count     (range_aged_count)
   );
@@ -281,6 +286,7 @@
     .lookup_energy    (lookup_energy),
     .credit_return    (credit_return),
     .idle             (coincidence_idle),
+    .counter_clear    (counter_clear[13:10]),
     .stray_count      (stray_count),
     .extra_count      (extra_count),
     .incomplete_count (incomplete_count),
@@ -381,6 +387,8 @@
     .loop_idle        (loop_idle),
     .history_count    (history_count),
     .rejected_count   (rejected_count),
+    .clear_history    (counter_clear[14]),
+    .clear_rejected   (counter_clear[15]),
     .port_hold        (port_hold),
     .hist_valid       (hist_valid),
     .hist_ready       (hist_ready),
@@ -472,7 +480,8 @@
     .mode_lo           (mode_lo),
     .port_hold         (port_hold),
     .change_refused    (change_refused),
-    .counters          (counters)
+    .counters          (counters),
+    .counter_clear     (counter_clear)
   );
 
   // PASS-THROUGH
--- a/rtl/range_fifo.sv
+++ b/rtl/range_fifo.sv
@@ -11,6 +11,8 @@
   output logic        next_valid,
   output logic [24:0] next_data,
   input  logic        head_pop,
+  input  logic        clear_overflow,
+  input  logic        clear_aged,
   output logic [15:0] overflow_count,
   output logic [15:0] aged_count
 );
@@ -156,11 +158,15 @@
       overflow_count <= '0;
       aged_count     <= '0;
     end else begin
-      if (pin_valid && word_count == 5'd16 && overflow_count != 16'hFFFF) begin
+      if (clear_overflow) begin
+        overflow_count <= '0;
+      end else if (pin_valid && word_count == 5'd16 && overflow_count != 16'hFFFF) begin
         overflow_count <= overflow_count + 16'd1;
       end
 
-      if (head_aged && aged_count != 16'hFFFF) begin
+      if (clear_aged) begin
+        aged_count <= '0;
+      end else if (head_aged && aged_count != 16'hFFFF) begin
         aged_count <= aged_count + 16'd1;
       end
     end
