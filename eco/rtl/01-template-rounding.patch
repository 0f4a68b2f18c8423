--- a/rtl/dcc.sv
+++ b/rtl/dcc.sv
@@ -93,7 +93,6 @@
   logic        parked;
   logic        saturated;
   logic        lost_lock_tie;
-  logic        round_tie;
   logic [15:0] skip_count;
   logic [31:0] drop_count;
   logic [15:0] recursion_cycles;
@@ -163,6 +162,7 @@
   logic        correlator_busy;
   logic        correlator_lost_lock;
   logic        status_clear;
+  logic        round_tie;
   logic        round_tie_high;
   logic        lost_lock_tie_high;
   logic [31:0] template_port0_rdata;
@@ -351,8 +351,9 @@
   // Tie cells for the next revision
   // --------------------------------------------------------------------------
 
-  // Both cells stay through synthesis. Their LO outputs hold the template
-  // rounding input and the reserved lost-lock status bit at zero.
+  // Both cells stay through synthesis. The HI output of u_round_tie enables
+  // the template rounding, and the LO output of u_lost_lock_tie holds the
+  // reserved lost-lock status bit at zero.
   sky130_fd_sc_hd__conb_1 u_round_tie (
     .HI (round_tie_high),
     .LO (round_tie)
@@ -713,7 +714,7 @@
     .pa               (pa),
     .average_max      (average_max),
     .start_template   (start_template),
-    .round_enable     (round_tie),
+    .round_enable     (round_tie_high),
     .template_done    (template_done),
     .busy             (average_busy),
     .avg_we           (average_avg_we),
