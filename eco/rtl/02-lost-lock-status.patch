--- a/rtl/dcc.sv
+++ b/rtl/dcc.sv
@@ -92,7 +92,6 @@
   logic        sequencer_busy;
   logic        parked;
   logic        saturated;
-  logic        lost_lock_tie;
   logic [15:0] skip_count;
   logic [31:0] drop_count;
   logic [15:0] recursion_cycles;
@@ -160,16 +159,20 @@
   /* verilator lint_off UNUSEDSIGNAL */
   logic        capture_held;
   logic        correlator_busy;
-  logic        correlator_lost_lock;
-  logic        status_clear;
   logic        round_tie;
   logic        round_tie_high;
+  logic        lost_lock_tie;
   logic        lost_lock_tie_high;
   logic [31:0] template_port0_rdata;
   logic [31:0] fft0_port0_rdata;
   logic [31:0] fft1_port0_rdata;
   /* verilator lint_on UNUSEDSIGNAL */
 
+  // lost-lock status
+  logic        correlator_lost_lock;
+  logic        status_clear;
+  logic        status_lost_lock;
+
   // capture memory clients
   logic        capture_en;
   logic        capture_we;
@@ -352,8 +355,7 @@
   // --------------------------------------------------------------------------
 
   // Both cells stay through synthesis. The HI output of u_round_tie enables
-  // the template rounding, and the LO output of u_lost_lock_tie holds the
-  // reserved lost-lock status bit at zero.
+  // the template rounding, and u_lost_lock_tie is left without a load.
   sky130_fd_sc_hd__conb_1 u_round_tie (
     .HI (round_tie_high),
     .LO (round_tie)
@@ -428,7 +430,7 @@
     .busy                   (sequencer_busy),
     .parked                 (parked),
     .saturated              (saturated),
-    .lost_lock              (lost_lock_tie),
+    .lost_lock              (status_lost_lock),
     .skip_count             (skip_count),
     .drop_count             (drop_count),
     .recursion_cycles       (recursion_cycles),
@@ -445,6 +447,21 @@
   );
 
   // --------------------------------------------------------------------------
+  // Lost-lock status
+  // --------------------------------------------------------------------------
+
+  // The layout builds this bit from one spare set (scan flop, NOR2 and INV
+  // for the OR, MUX2 for the clear), so it must stay one core_clk flop with
+  // exactly this next-state function.
+  always_ff @(posedge core_clk or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      status_lost_lock <= 1'b0;
+    end else begin
+      status_lost_lock <= correlator_lost_lock | (status_lost_lock & ~status_clear);
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Sequencer
   // --------------------------------------------------------------------------
 
