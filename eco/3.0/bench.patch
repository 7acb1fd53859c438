--- a/tb/adccal_tb.sv
+++ b/tb/adccal_tb.sv
@@ -116,6 +116,7 @@
   longint reset_end_edge = -1;
   longint check_from_edge = NEVER;
   int resets_seen = 0;
+  bit phase_unknown = 1;                               // counters may be out of step: at power-up, after test mode
   bit reset_acted = 0;                                 // outputs are defined from here on
 
   // ADC MODEL
@@ -442,18 +443,19 @@
       @(step_done);
   endtask
 
-  // The phase counters take their common phase only in the first reset, so at power-up the
-  // bench's ck_div4 cycles are trusted one full cycle later than in a later reset.
+  // The phase counters take their common phase only in a reset that starts from an unknown
+  // state, so at power-up and after test mode the bench's ck_div4 cycles are trusted one
+  // full cycle later than in a later reset.
   function automatic bit reset_in_force();
     longint entry;
-    entry = resets_seen == 0 ? RESET_ENTRY + 4 : RESET_ENTRY;
+    entry = phase_unknown ? RESET_ENTRY + 4 : RESET_ENTRY;
     return phase_locked && edge_index - phase >= reset_fall_edge + entry;
   endfunction
 
   function automatic void watch_reset();
     if (!reset_window)
       return;
-    if (edge_index >= reset_fall_edge + 8 && edge_index <= reset_rise_edge + 8 && (resets_seen > 0 || reset_in_force())) begin
+    if (edge_index >= reset_fall_edge + 8 && edge_index <= reset_rise_edge + 8 && (!phase_unknown || reset_in_force())) begin
       if (cfg_in_ready !== 1'b0)
         fail("cfg_in_ready not 0 in reset");
       if (cfg_out_valid !== 1'b0)
@@ -470,6 +472,7 @@
       reset_window = 0;
       reset_end_edge = edge_index;
       resets_seen++;
+      phase_unknown = 0;
       if (edge_index - reset_rise_edge < 8)
         fail($sformatf("reset ended %0d edges after rst_n rose", edge_index - reset_rise_edge));
       reset_ends();
@@ -2789,6 +2792,9 @@
     adc_clock_hold = 1;
     #(2.0 * period_ns);
     test_mode = 1'b1;
+    // After test mode the registers hold scan data, so the next reset starts as after
+    // power-up (interface specification, section Resets and section Clocks and phase).
+    phase_unknown = 1;
     test_done = 0;
     fork
       begin
