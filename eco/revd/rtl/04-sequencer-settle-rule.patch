--- a/rtl/dcc_sequencer.sv
+++ b/rtl/dcc_sequencer.sv
@@ -83,6 +83,7 @@
     RECURSION_UPDATE,
     RECURSION_PARK,
     RECURSION_ACCUMULATE,
+    RECURSION_SETTLE,
     RECURSION_INVERSE_SPLIT,
     RECURSION_INVERSE_FFT,
     RECURSION_TEMPLATE
@@ -108,6 +109,7 @@
   logic        accumulate_begin;
   logic        enable_start;
   logic        predict_after_update;
+  logic        window_settled;
   logic [15:0] cycle_count;
 
   // --------------------------------------------------------------------------
@@ -117,15 +119,23 @@
   assign recursion_start = recursion == RECURSION_IDLE && pending && enable;
   assign recursion_end   = recursion == RECURSION_TEMPLATE && template_done;
 
-  // A parked recursion is abandoned here, before its accumulate write.
+  // A parked recursion is abandoned here, before its accumulate write, and
+  // a settling one before its inverse split. The wait to settle has no end
+  // while the same late window is skipped again and again.
   assign shut_down = !enable && window != WINDOW_OFF
-                  && (recursion == RECURSION_IDLE || recursion == RECURSION_PARK || recursion_end);
+                  && (recursion == RECURSION_IDLE || recursion == RECURSION_PARK
+                      || recursion == RECURSION_SETTLE || recursion_end);
 
   assign predict_after_update = recursion == RECURSION_UPDATE && tracker_done;
 
   assign accumulate_begin = !frame_in_flight
                          && (predict_after_update || (recursion == RECURSION_PARK && enable));
 
+  // The template takes the phase predicted for the next window, so the
+  // inverse split waits while an arm may still turn into a skip and while a
+  // skip's prediction runs.
+  assign window_settled = (window == WINDOW_ARMED || window == WINDOW_CAPTURED) && !arm && !skip;
+
   // an abandoned prediction may still be running
   assign enable_start = enable && window == WINDOW_OFF && recursion == RECURSION_IDLE
                      && !tracker_busy && !tracker_predict;
@@ -322,7 +332,20 @@
               accumulate_finished <= 1'b1;
             end
             if (rotator_finished && accumulate_finished) begin
-              spectrum_start  <= 1'b1;
+              spectrum_start <= 1'b1;
+              if (window_settled) begin
+                rotator_start   <= 1'b1;
+                rotator_command <= COMMAND_INVERSE_SPLIT;
+                recursion       <= RECURSION_INVERSE_SPLIT;
+              end else begin
+                recursion <= RECURSION_SETTLE;
+              end
+            end
+          end
+
+          // phase of the next window not yet final
+          RECURSION_SETTLE: begin
+            if (window_settled) begin
               rotator_start   <= 1'b1;
               rotator_command <= COMMAND_INVERSE_SPLIT;
               recursion       <= RECURSION_INVERSE_SPLIT;
