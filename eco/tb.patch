--- a/tb/kangaroo_csi_tb.sv
+++ b/tb/kangaroo_csi_tb.sv
@@ -9,9 +9,9 @@
   localparam int RESET_CYCLES  = 8;       // minimum rst_n low time
   localparam int RESET_ENTRY   = 4;       // rst_n low to internal reset
   localparam int RESET_EXIT    = 4;       // rst_n high to end of internal reset
-  localparam int QUIET_FROM    = 5;       // rpt_tvalid low from this cycle of reset
   localparam int BYPASS_DELAY  = 2;       // rst_n to internal reset in test_mode
   localparam int RELEASE_MARGIN = 16;
+  localparam int STORE_CYCLES  = 600;     // header valid to whole report in the FIFO, with margin
   localparam int STALL_CYCLES  = 100000;
   localparam int MAX_ERRORS    = 20;
   localparam int BUDGET_SCALE  = LANES < 4 ? 2 : 1;
@@ -117,7 +117,6 @@
   int     reset_left = 0;
   int     reset_entry = RESET_ENTRY;
   int     reset_exit = RESET_EXIT;
-  int     quiet_offset = QUIET_FROM;
 
   function automatic bit reset_pending(int at);
     return reset_fall >= 0 && at >= reset_fall && (reset_rise < reset_fall || at < reset_rise + reset_exit);
@@ -127,8 +126,9 @@
     return reset_pending(at) && at >= reset_fall + reset_entry;
   endfunction
 
+  // Unknowns are judged once the first internal reset has acted.
   function automatic bit outputs_judged(int at);
-    return first_fall >= 0 && at >= first_fall + quiet_offset;
+    return first_fall >= 0 && at > first_fall + reset_entry;
   endfunction
 
   // INGEST MODEL
@@ -185,7 +185,6 @@
   beat_t   expect_value[$];
   bit      ignore_reports = 1'b0;
   bit      quiet_hold = 1'b0;
-  int  quiet_from = 0;
   int      reports_done = 0;             // since the last reset
   int  report_end_cycles[$];
   int      beats_accepted = 0;
@@ -254,6 +253,22 @@
     end
   endfunction
 
+  // REPORT STREAM IN RESET
+  // rpt_tvalid follows rst_n without waiting for the internal reset, so it is
+  // also checked a quarter period after every fall, before the next edge.
+  int resets_seen = 0;
+  int resets_waiting = 0;                 // a beat held with rpt_tready low
+  int resets_streaming = 0;               // beats moved in the two cycles before
+  bit beat_held = 1'b0;
+  bit [1:0] beats_moved = 2'b00;
+
+  always @(negedge rst_n) begin
+    resets_seen++;
+    #(period_ns / 4.0);
+    if (rpt_tvalid !== 1'b0)
+      fail($sformatf("rpt_tvalid %b just after rst_n fell", rpt_tvalid));
+  end
+
   // MONITOR
   // Samples every port just before the rising edge, so it sees the inputs
   // driven in this cycle and the outputs registered at its start.
@@ -268,13 +283,32 @@
     chain_delay_2 <= chain_delay_1;
     chain_delay_1 <= chain_now;
 
+    if (rst_n === 1'b0 && rpt_tvalid !== 1'b0)
+      fail($sformatf("rpt_tvalid %b while rst_n is low", rpt_tvalid));
+
+    // A cut report and the reports queued behind it are lost, from cycle 0
+    // of the reset on.
+    if (reset_fall >= 0 && cycle == reset_fall) begin
+      if (beat_held && rpt_tready === 1'b0)
+        resets_waiting++;
+      if (beats_moved == 2'b11 && rpt_tready === 1'b1 && frame_in_report)
+        resets_streaming++;
+      frame_in_report = 1'b0;
+      drain_left = 0;
+      expect_value.delete();
+      reports_done = 0;
+      report_end_cycles.delete();
+    end
+    beat_held <= rpt_tvalid === 1'b1 && rpt_tready === 1'b0;
+    beats_moved <= {beats_moved[0], rpt_tvalid === 1'b1 && rpt_tready === 1'b1};
+
     if (outputs_judged(cycle)) begin
       if ($isunknown(rpt_tvalid) || $isunknown(rpt_tlast))
         fail("rpt_tvalid or rpt_tlast unknown");
       else if (rpt_tvalid && $isunknown(rpt_tdata))
         fail("rpt_tdata unknown while rpt_tvalid");
 
-      if (quiet_hold && cycle >= quiet_from && rpt_tvalid !== 1'b0)
+      if (quiet_hold && rpt_tvalid !== 1'b0)
         fail("rpt_tvalid high after reset before any new report was due");
 
       if (held_valid && !reset_pending(cycle) && !reset_pending(cycle - 1)) begin
@@ -302,15 +336,6 @@
       end
     end
 
-    // A cut report and the reports queued behind it are lost.
-    if (reset_fall >= 0 && cycle == reset_fall + reset_entry) begin
-      frame_in_report = 1'b0;
-      drain_left = 0;
-      expect_value.delete();
-      reports_done = 0;
-      report_end_cycles.delete();
-    end
-
     if (cycle > max_cycles * BUDGET_SCALE) begin
       fail("watchdog: run exceeded its cycle budget");
       finish_run();
@@ -372,7 +397,6 @@
       good_end_cycles.delete();
       good_end_idle.delete();
       quiet_hold = 1'b1;
-      quiet_from = reset_fall + quiet_offset;
     end
     if (!internal_reset(now)) begin
       ingest_step(model, word, instance_id, started, ended);
@@ -744,30 +768,43 @@
     idle(64);
   endtask
 
-  // A minimum reset at each beat position of a report, with rpt_tready high
-  // and with it low when the internal reset arrives.
+  // A minimum reset at each beat position of a report. In the first pass the
+  // beat waits with rpt_tready low when rst_n falls. In the second the whole
+  // report is stored first and rst_n falls while its beats leave back to back,
+  // with rpt_tready high through the reset.
   task automatic run_reset_beats();
     int beats;
     begin_case("reset");
     find_first_packet();
     beats = first_report_beats();
-    for (int ready = 0; ready < 2; ready++)
-      for (int position = 0; position < beats; position++) begin
-        int taken_before = ready != 0 ? (position > RESET_ENTRY ? position - RESET_ENTRY : 0) : position;
-        int low_cycles = RESET_ENTRY - (position - taken_before);
-        tready_mode = 0;
-        reset_access();
-        wait_valid("reset case");
-        accept_beats(taken_before);
-        start_reset(RESET_CYCLES);
-        if (ready != 0) begin
-          idle(low_cycles);
-          tready_mode = 1;
-          idle(RESET_CYCLES + RESET_EXIT - low_cycles);
-        end else begin
-          idle(RESET_CYCLES + RESET_EXIT);
-        end
-      end
+
+    for (int position = 0; position < beats; position++) begin
+      tready_mode = 0;
+      reset_access();
+      wait_valid("reset case");
+      accept_beats(position);
+      idle(1);
+      wait_valid("reset case");
+      reset_and_settle(RESET_CYCLES);
+    end
+
+    for (int position = 0; position < beats; position++) begin
+      tready_mode = 0;
+      reset_access();
+      wait_valid("reset case");
+      idle(STORE_CYCLES);
+      release_stored(position, "reset_beats");
+      idle(position);
+      reset_and_settle(RESET_CYCLES);
+    end
+
+    $display("reset_beats: rst_n fell %0d times with a beat waiting, %0d times during back-to-back beats",
+             resets_waiting, resets_streaming);
+    if (resets_waiting < beats)
+      fail($sformatf("reset with a beat waiting came %0d times, %0d due", resets_waiting, beats));
+    if (resets_streaming < beats - 2)
+      fail($sformatf("reset during back-to-back beats came %0d times, %0d due", resets_streaming, beats - 2));
+
     tready_mode = 1;
     reset_access();
     wait_reports("report after the last reset");
@@ -939,7 +976,6 @@
         test_mode = 1'b1;
         reset_entry = BYPASS_DELAY;
         reset_exit = BYPASS_DELAY;
-        quiet_offset = BYPASS_DELAY + 1;
         run_test_mode_reset();
       end
       default:          fail({"unknown test ", test});
@@ -947,6 +983,8 @@
 
     $display("%0d beats checked, %0d beats of random traffic framed only", beats_checked,
              beats_accepted - beats_checked);
+    $display("%0d resets, %0d with a beat waiting, %0d during back-to-back beats", resets_seen,
+             resets_waiting, resets_streaming);
     $display("FIGURE cycles %0d", cycle);
     finish_run();
   end
