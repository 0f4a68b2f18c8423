--- a/rtl/dcc_tracker.sv
+++ b/rtl/dcc_tracker.sv
@@ -29,7 +29,8 @@
   output logic        est_valid,
   output logic [15:0] window_start,
   output logic [23:0] delay,
-  output logic [23:0] phase_track
+  output logic [23:0] phase_track,
+  output logic [23:0] phase_predicted
 );
 
   // --------------------------------------------------------------------------
@@ -431,6 +432,9 @@
     end
   end
 
+  // After the predictions, phi holds the phase predicted for the armed window.
+  assign phase_predicted = phi;
+
   // --------------------------------------------------------------------------
   // Published estimates
   // --------------------------------------------------------------------------
