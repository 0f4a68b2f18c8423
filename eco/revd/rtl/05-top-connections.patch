--- a/rtl/dcc.sv
+++ b/rtl/dcc.sv
@@ -154,6 +154,11 @@
   logic [15:0] window_start;
   logic [23:0] delay;
   logic [23:0] phase_track;
+  logic [23:0] phase_predicted;
+  logic        angle_low_valid;
+  logic        angle_high_valid;
+  logic [23:0] band_angle;
+  logic [8:0]  band_width;
 
   // outputs with no load in this revision
   /* verilator lint_off UNUSEDSIGNAL */
@@ -270,8 +275,6 @@
   logic [31:0] table_rdata;
   logic        fft_table_rd_en;
   logic [7:0]  fft_table_rd_addr;
-  logic        rotator_table_rd_en;
-  logic [7:0]  rotator_table_rd_addr;
   logic [31:0] table_rd_data;
 
   // --------------------------------------------------------------------------
@@ -582,6 +585,10 @@
     .busy             (correlator_busy),
     .offset           (offset),
     .lost_lock        (correlator_lost_lock),
+    .angle_low_valid  (angle_low_valid),
+    .angle_high_valid (angle_high_valid),
+    .angle            (band_angle),
+    .band_width       (band_width),
     .capture_rd_en    (capture_rd_en),
     .capture_rd_addr  (capture_rd_addr),
     .capture_rd_data  (capture_rd_data),
@@ -641,6 +648,7 @@
     .fft_max          (fft_output_max),
     .delay            (delay),
     .phase_track      (phase_track),
+    .phase_predicted  (phase_predicted),
     .average_shift_pa (pa),
     .average_max      (average_max),
     .done             (rotator_done),
@@ -648,6 +656,11 @@
     .phase_error      (phase_error),
     .exponent         (rotator_exponent),
     .saturated        (rotator_saturated),
+    .angle_low_valid  (angle_low_valid),
+    .angle_high_valid (angle_high_valid),
+    .angle            (band_angle),
+    .band_width       (band_width),
+    .residual_done    (correlation_done),
     .bin_valid        (bin_valid),
     .bin_index        (bin_index),
     .bin_re           (bin_re),
@@ -675,9 +688,6 @@
     .table_addr       (rotator_table_addr),
     .table_wdata      (rotator_table_wdata),
     .table_rdata      (table_rdata),
-    .table_rd_en      (rotator_table_rd_en),
-    .table_rd_addr    (rotator_table_rd_addr),
-    .table_rd_data    (table_rd_data),
     .avg_rd_en        (rotator_avg_rd_en),
     .avg_rd_addr      (rotator_avg_rd_addr),
     .avg_re_rd_data   (avg_re_rd_data),
@@ -689,30 +699,31 @@
   // --------------------------------------------------------------------------
 
   dcc_tracker u_tracker (
-    .clk           (tracker_clk),
-    .rst_n         (core_reset_n),
-    .init          (tracker_init),
-    .window_start0 (window_start0),
-    .update        (tracker_update),
-    .offset        (offset),
-    .phase_error   (phase_error),
-    .first         (first),
-    .predict       (tracker_predict),
-    .period        (burst_period),
-    .gain_tt       (burst_gain_tt),
-    .gain_rt       (burst_gain_rt),
-    .gain_pt       (burst_gain_pt),
-    .gain_pp       (burst_gain_pp),
-    .coupling      (burst_coupling),
-    .done          (tracker_done),
-    .busy          (tracker_busy),
-    .est_timing    (est_timing),
-    .est_phase     (est_phase),
-    .est_drift     (est_drift),
-    .est_valid     (est_valid),
-    .window_start  (window_start),
-    .delay         (delay),
-    .phase_track   (phase_track)
+    .clk             (tracker_clk),
+    .rst_n           (core_reset_n),
+    .init            (tracker_init),
+    .window_start0   (window_start0),
+    .update          (tracker_update),
+    .offset          (offset),
+    .phase_error     (phase_error),
+    .first           (first),
+    .predict         (tracker_predict),
+    .period          (burst_period),
+    .gain_tt         (burst_gain_tt),
+    .gain_rt         (burst_gain_rt),
+    .gain_pt         (burst_gain_pt),
+    .gain_pp         (burst_gain_pp),
+    .coupling        (burst_coupling),
+    .done            (tracker_done),
+    .busy            (tracker_busy),
+    .est_timing      (est_timing),
+    .est_phase       (est_phase),
+    .est_drift       (est_drift),
+    .est_valid       (est_valid),
+    .window_start    (window_start),
+    .delay           (delay),
+    .phase_track     (phase_track),
+    .phase_predicted (phase_predicted)
   );
 
   dcc_average u_average (
@@ -860,9 +871,9 @@
     .port1_rdata (avg_im_rd_data)
   );
 
-  // clients: ring load, rotator twiddles and rotation
-  // readers: FFT twiddles, delay removal
-  dcc_sram_256x32 #(.CLIENTS0(2), .CLIENTS1(2)) u_table_ram (
+  // clients: ring load, rotator twiddles, rotation, delay removal and turn
+  // readers: FFT twiddles
+  dcc_sram_256x32 #(.CLIENTS0(2), .CLIENTS1(1)) u_table_ram (
     .clk         (core_clk),
     .rst_n       (core_reset_n),
     .port0_en    ({rotator_table_en, registers_table_en}),
@@ -871,8 +882,8 @@
     .port0_addr  ({rotator_table_addr, registers_table_addr}),
     .port0_wdata ({rotator_table_wdata, registers_table_wdata}),
     .port0_rdata (table_rdata),
-    .port1_en    ({rotator_table_rd_en, fft_table_rd_en}),
-    .port1_addr  ({rotator_table_rd_addr, fft_table_rd_addr}),
+    .port1_en    (fft_table_rd_en),
+    .port1_addr  (fft_table_rd_addr),
     .port1_rdata (table_rd_data)
   );
 
