--- a/rtl/dcc_correlator.sv
+++ b/rtl/dcc_correlator.sv
@@ -16,6 +16,11 @@
   output logic [15:0] offset,
   output logic        lost_lock,
 
+  input  logic        angle_low_valid,
+  input  logic        angle_high_valid,
+  input  logic [23:0] angle,
+  input  logic  [8:0] band_width,
+
   output logic        capture_rd_en,
   output logic  [8:0] capture_rd_addr,
   /* verilator lint_off UNUSEDSIGNAL */
@@ -326,7 +331,8 @@
   logic               new_peak;
 
   // Values arrive in rising lag order, so a strict compare keeps the lowest
-  // lag among equal maxima.
+  // lag among equal maxima. After the fit, the neighbours take the angles of
+  // the band's upper and lower half for the residual delay.
   assign new_peak = collected_lag == 5'd0 || collected_value > peak_value;
 
   always_ff @(posedge clk) begin
@@ -339,6 +345,13 @@
       end else if (after_pending) begin
         peak_after <= collected_value;
       end
+    end else begin
+      if (angle_high_valid) begin
+        peak_before <= 32'(angle);
+      end
+      if (angle_low_valid) begin
+        peak_after <= 32'(angle);
+      end
     end
   end
 
@@ -369,6 +382,7 @@
   } fit_state_t;
 
   fit_state_t         fit_state;
+  logic               residual;
   logic               fit_edge;
   logic signed [32:0] numerator;
   logic signed [32:0] numerator_negated;
@@ -377,18 +391,31 @@
   logic        [33:0] denominator;
   logic        [34:0] remainder;
   logic        [34:0] trial;
-  logic         [7:0] quotient;
-  logic         [2:0] divide_step;
+  logic        [14:0] quotient;
+  logic        [14:0] quotient_value;
+  logic         [3:0] divide_step;
+  logic         [3:0] divide_last;
+  logic               numerator_negative;
+  logic signed [32:0] numerator_magnitude;
   logic               numerator_positive;
   logic               flat;
-  logic signed  [8:0] fraction;
+  logic        [15:0] adjustment;
   logic signed  [7:0] lag_offset;
+  logic        [15:0] measured_base;
   logic        [15:0] measured;
 
   // The first step compares the magnitude itself, so a quotient of exactly
   // 128 (numerator magnitude equal to the denominator) still fits.
   assign trial = remainder - 35'(denominator);
 
+  // The residual delay is floor(abs(delta) / 64 N) for the angle difference
+  // delta wrapped to 24 bits. With 64 N 2^14 as the denominator, 15 steps
+  // give that quotient, and abs(delta) <= 2^23 stays below twice the
+  // denominator for every band that is halved.
+  assign numerator_negative  = residual ? numerator[23] : numerator[32];
+  assign numerator_magnitude = numerator_negative ? numerator_negated : numerator;
+  assign divide_last         = residual ? 4'd14 : 4'd7;
+
   always_ff @(posedge clk) begin
     case (fit_state)
       FIT_DIFFERENCE: begin
@@ -399,18 +426,24 @@
       end
 
       FIT_PREPARE: begin
-        denominator        <= 34'(rise) + 34'(fall);
-        remainder          <= numerator[32] ? 35'(numerator_negated) : 35'(numerator);
-        numerator_positive <= ~numerator[32] && numerator != '0;
+        if (residual) begin
+          denominator        <= {5'd0, band_width, 20'd0};
+          remainder          <= {11'd0, numerator_magnitude[23:0]};
+          numerator_positive <= !numerator_negative && numerator[23:0] != '0;
+        end else begin
+          denominator        <= 34'(rise) + 34'(fall);
+          remainder          <= 35'(numerator_magnitude);
+          numerator_positive <= !numerator_negative && numerator != '0;
+        end
       end
 
       FIT_DIVIDE: begin
         if (!trial[34]) begin
           remainder <= {trial[33:0], 1'b0};
-          quotient  <= {quotient[6:0], 1'b1};
+          quotient  <= {quotient[13:0], 1'b1};
         end else begin
           remainder <= {remainder[33:0], 1'b0};
-          quotient  <= {quotient[6:0], 1'b0};
+          quotient  <= {quotient[13:0], 1'b0};
         end
       end
 
@@ -419,14 +452,19 @@
     endcase
   end
 
-  assign flat       = fit_edge || denominator == '0;
-  assign fraction   = flat ? 9'sd0 : numerator_positive ? -$signed({1'b0, quotient}) : $signed({1'b0, quotient});
-  assign lag_offset = $signed({3'b000, peak_lag}) - 8'sd12;
-  assign measured   = {lag_offset, 8'd0} + 16'(fraction);
+  // The fit gives m = 256 (p - 12) + f, and each residual delay r is added
+  // to it, both with the sign of the fit's fraction.
+  assign flat           = fit_edge || denominator == '0;
+  assign quotient_value = residual ? quotient : {7'd0, quotient[7:0]};
+  assign adjustment     = flat ? 16'd0 : numerator_positive ? 16'd0 - 16'(quotient_value) : 16'(quotient_value);
+  assign lag_offset     = $signed({3'b000, peak_lag}) - 8'sd12;
+  assign measured_base  = residual ? offset : {lag_offset, 8'd0};
+  assign measured       = measured_base + adjustment;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fit_state   <= FIT_IDLE;
+      residual    <= 1'b0;
       fit_edge    <= 1'b0;
       divide_step <= '0;
       offset      <= '0;
@@ -440,11 +478,14 @@
         FIT_IDLE: begin
           if (collected_last) begin
             fit_state <= FIT_DIFFERENCE;
+          end else if (angle_high_valid) begin
+            residual  <= 1'b1;
+            fit_state <= FIT_DIFFERENCE;
           end
         end
 
         FIT_DIFFERENCE: begin
-          fit_edge  <= peak_lag == 5'd0 || peak_lag == 5'(LAGS - 1);
+          fit_edge  <= !residual && (peak_lag == 5'd0 || peak_lag == 5'(LAGS - 1));
           fit_state <= FIT_PREPARE;
         end
 
@@ -454,8 +495,8 @@
         end
 
         FIT_DIVIDE: begin
-          divide_step <= divide_step + 3'd1;
-          if (divide_step == 3'd7) begin
+          divide_step <= divide_step + 4'd1;
+          if (divide_step == divide_last) begin
             fit_state <= FIT_FINISH;
           end
         end
@@ -464,6 +505,7 @@
           offset    <= measured;
           lost_lock <= fit_edge;
           done      <= 1'b1;
+          residual  <= 1'b0;
           fit_state <= FIT_IDLE;
         end
 
