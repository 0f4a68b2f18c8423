--- a/rtl/dcc_rotator.sv
+++ b/rtl/dcc_rotator.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// dcc_rotator.sv    Real-FFT split, cross-power phase and rotation
+// dcc_rotator.sv    Real-FFT split, band phase and rotation
 // ============================================================================
 
 module dcc_rotator (
@@ -18,6 +18,7 @@
   input  logic [23:0] delay,
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic [23:0] phase_track,
+  input  logic [23:0] phase_predicted,
   input  logic [4:0]  average_shift_pa,
   input  logic [31:0] average_max,
   output logic        done,
@@ -26,6 +27,12 @@
   output logic [5:0]  exponent,
   output logic        saturated,
 
+  output logic        angle_low_valid,
+  output logic        angle_high_valid,
+  output logic [23:0] angle,
+  output logic [8:0]  band_width,
+  input  logic        residual_done,
+
   output logic        bin_valid,
   output logic [7:0]  bin_index,
   output logic [15:0] bin_re,
@@ -57,10 +64,6 @@
   output logic [31:0] table_wdata,
   input  logic [31:0] table_rdata,
 
-  output logic        table_rd_en,
-  output logic [7:0]  table_rd_addr,
-  input  logic [31:0] table_rd_data,
-
   output logic        avg_rd_en,
   output logic [7:0]  avg_rd_addr,
   input  logic [31:0] avg_re_rd_data,
@@ -71,7 +74,7 @@
   localparam logic [1:0] COMMAND_ROTATE  = 2'd1;
   localparam logic [1:0] COMMAND_INVERSE = 2'd2;
 
-  localparam int STAGES = 17;
+  localparam int STAGES = 12;
 
   // --------------------------------------------------------------------------
   // Helpers
@@ -105,10 +108,6 @@
     return value[15] ? 16'd0 - value : value;
   endfunction
 
-  function automatic logic in_band(input logic [7:0] bin, input logic [7:0] low, input logic [7:0] high);
-    return bin >= low && bin <= high;
-  endfunction
-
   // --------------------------------------------------------------------------
   // Pass control
   // --------------------------------------------------------------------------
@@ -117,7 +116,10 @@
     STATE_IDLE,
     STATE_ISSUE,
     STATE_DRAIN,
+    STATE_SETUP,
+    STATE_HALF,
     STATE_PHASE,
+    STATE_DIVIDE,
     STATE_FINISH
   } state_t;
 
@@ -125,13 +127,18 @@
   logic              split_pass;
   logic              rotate_pass;
   logic              inverse_pass;
+  logic              band_pass;
   logic              first_burst;
+  logic [1:0]        halves_left;
+  logic              upper_half;
+  logic              lower_angle_due;
   logic [7:0]        issue_index;
   logic [1:0]        issue_phase;
   logic [1:0]        issue_phase_last;
   logic              issue_now;
   logic              issue_last;
   logic [7:0]        issue_item;
+  logic [7:0]        issue_stop;
   logic              issue_split;
   logic              issue_rotate;
   logic              issue_inverse;
@@ -139,14 +146,45 @@
   logic [7:0]        token_index [STAGES];
   logic              drained;
   logic              finishing;
-  logic              cross_power_enable;
+  logic              halves;
+  logic              lower_half;
+  logic              band_begin;
+  logic              setup_step;
+  logic              setup_end;
+  logic              half_resume;
   logic              cordic_start;
   logic              cordic_done;
   logic [23:0]       cordic_phase;
   logic              launch;
 
-  assign launch             = state == STATE_IDLE && start;
-  assign issue_last         = rotate_pass ? issue_index == 8'd255 : issue_index == 8'd128;
+  // band geometry
+  logic [7:0]        band_low_q;
+  logic [7:0]        band_high_q;
+  logic [8:0]        band_span;
+  logic [7:0]        band_middle;
+  logic              band_empty;
+  logic              band_halved;
+
+  assign band_span   = {1'b0, band_high_q} - {1'b0, band_low_q};
+  assign band_middle = 8'(({1'b0, band_low_q} + {1'b0, band_high_q}) >> 1);
+  assign band_width  = band_span + 9'd1;
+  assign band_empty  = band_span[8];
+  assign band_halved = !band_span[8] && band_span[7:0] >= 8'd31;
+
+  assign launch      = state == STATE_IDLE && start;
+  assign halves      = halves_left != 2'd0;
+  assign lower_half  = halves && !upper_half;
+  assign issue_stop  = lower_half ? band_middle : band_high_q;
+
+  always_comb begin
+    if (band_pass) begin
+      issue_last = issue_index == issue_stop;
+    end else if (rotate_pass) begin
+      issue_last = issue_index == 8'd255;
+    end else begin
+      issue_last = issue_index == 8'd128;
+    end
+  end
 
   // The first item issues in the start cycle, before the pass settings are
   // registered, so its requests decode the command itself.
@@ -155,22 +193,36 @@
   assign issue_split   = launch ? command == COMMAND_SPLIT : split_pass;
   assign issue_rotate  = launch ? command == COMMAND_ROTATE : rotate_pass;
   assign issue_inverse = launch ? command == COMMAND_INVERSE : inverse_pass;
-  assign cross_power_enable = split_pass && !first_burst;
-  assign cordic_start       = state == STATE_DRAIN && drained && cross_power_enable;
-  assign finishing          = (state == STATE_DRAIN && drained && !cross_power_enable)
-                              || (state == STATE_PHASE && cordic_done);
+
+  // Band passes follow the split, and each halves pass follows the
+  // division that gave its offset.
+  assign band_begin  = (state == STATE_DRAIN && drained && split_pass && !first_burst)
+                       || (state == STATE_DIVIDE && residual_done);
+  assign setup_step  = state == STATE_SETUP && issue_index != 8'd0;
+  assign setup_end   = state == STATE_SETUP && issue_index == 8'd0;
+  assign half_resume = state == STATE_HALF && issue_phase == 2'd1;
+
+  assign cordic_start = state == STATE_DRAIN && drained && band_pass && (lower_half || !lower_angle_due);
+  assign finishing    = (state == STATE_DRAIN && drained && (rotate_pass || inverse_pass || (split_pass && first_burst)))
+                        || (state == STATE_PHASE && cordic_done && !halves);
+
+  assign angle_low_valid  = cordic_done && lower_angle_due;
+  assign angle_high_valid = state == STATE_PHASE && cordic_done && halves;
+  assign angle            = cordic_phase;
 
   // A pass ends once its last item has passed the stage before the one that
   // loads its final register, so that done comes with that register: the last
-  // bin in the rotate pass, the block maximum in the inverse split and the
-  // last cross-power sum in the split (pair 128 has no mirror product).
+  // bin in the rotate pass, the block maximum in the inverse split, the last
+  // bank write in the split and the last cross-power sum in a band pass.
   always_comb begin
     if (rotate_pass) begin
       drained = token_valid[5:0] == '0;
     end else if (inverse_pass) begin
+      drained = token_valid[11:0] == '0;
+    end else if (band_pass) begin
       drained = token_valid[9:0] == '0;
     end else begin
-      drained = token_valid[15:0] == '0;
+      drained = token_valid[8:0] == '0;
     end
   end
 
@@ -182,56 +234,114 @@
       split_pass       <= 1'b0;
       rotate_pass      <= 1'b0;
       inverse_pass     <= 1'b0;
+      band_pass        <= 1'b0;
       first_burst      <= 1'b0;
+      halves_left      <= 2'd0;
+      upper_half       <= 1'b0;
+      lower_angle_due  <= 1'b0;
       issue_index      <= 8'd0;
       issue_phase      <= 2'd0;
       issue_phase_last <= 2'd0;
     end else begin
       done <= finishing;
-      case (state)
-        STATE_IDLE: begin
-          if (start) begin
-            state        <= STATE_ISSUE;
-            busy         <= 1'b1;
-            split_pass   <= command == COMMAND_SPLIT;
-            rotate_pass  <= command == COMMAND_ROTATE;
-            inverse_pass <= command == COMMAND_INVERSE;
-            first_burst  <= first;
-            issue_index  <= 8'd1;
-            issue_phase  <= command == COMMAND_SPLIT || command == COMMAND_INVERSE ? 2'd1 : 2'd0;
-            if (command == COMMAND_SPLIT) begin
-              issue_phase_last <= 2'd2;
-            end else if (command == COMMAND_INVERSE) begin
-              issue_phase_last <= 2'd1;
+
+      if (cordic_start && lower_half) begin
+        lower_angle_due <= 1'b1;
+      end else if (cordic_done) begin
+        lower_angle_due <= 1'b0;
+      end
+
+      if (band_begin) begin
+        state            <= STATE_SETUP;
+        split_pass       <= 1'b0;
+        band_pass        <= 1'b1;
+        upper_half       <= 1'b0;
+        issue_index      <= band_low_q;
+        issue_phase      <= 2'd0;
+        issue_phase_last <= 2'd0;
+        if (split_pass) begin
+          halves_left <= band_halved ? 2'd2 : 2'd0;
+        end else begin
+          halves_left <= halves_left - 2'd1;
+        end
+      end else begin
+        case (state)
+          STATE_IDLE: begin
+            if (start) begin
+              state        <= STATE_ISSUE;
+              busy         <= 1'b1;
+              split_pass   <= command == COMMAND_SPLIT;
+              rotate_pass  <= command == COMMAND_ROTATE;
+              inverse_pass <= command == COMMAND_INVERSE;
+              first_burst  <= first;
+              issue_index  <= 8'd1;
+              issue_phase  <= command == COMMAND_SPLIT || command == COMMAND_INVERSE ? 2'd1 : 2'd0;
+              if (command == COMMAND_SPLIT) begin
+                issue_phase_last <= 2'd2;
+              end else if (command == COMMAND_INVERSE) begin
+                issue_phase_last <= 2'd1;
+              end else begin
+                issue_phase_last <= 2'd0;
+              end
+            end
+          end
+
+          // start angle of the band, one bit of LO per cycle
+          STATE_SETUP: begin
+            if (setup_step) begin
+              issue_index <= issue_index >> 1;
             end else begin
-              issue_phase_last <= 2'd0;
+              issue_index <= band_low_q;
+              state       <= band_empty ? STATE_DRAIN : STATE_ISSUE;
             end
           end
-        end
-        STATE_ISSUE: begin
-          issue_phase <= issue_phase == issue_phase_last ? 2'd0 : issue_phase + 2'd1;
-          if (issue_now) begin
-            issue_index <= issue_index + 8'd1;
-            if (issue_last) begin
-              state <= STATE_DRAIN;
+
+          STATE_ISSUE: begin
+            issue_phase <= issue_phase == issue_phase_last ? 2'd0 : issue_phase + 2'd1;
+            if (issue_now) begin
+              issue_index <= issue_index + 8'd1;
+              if (issue_last) begin
+                state <= STATE_DRAIN;
+              end
             end
           end
-        end
-        STATE_DRAIN: begin
-          if (drained) begin
-            state <= cross_power_enable ? STATE_PHASE : STATE_FINISH;
+
+          STATE_DRAIN: begin
+            if (cordic_start) begin
+              state <= lower_half ? STATE_HALF : STATE_PHASE;
+            end else if (drained && !band_pass) begin
+              state <= STATE_FINISH;
+            end
           end
-        end
-        STATE_PHASE: begin
-          if (cordic_done) begin
-            state <= STATE_FINISH;
+
+          // The CORDIC takes the lower sum again two cycles after its start,
+          // so the sum is cleared for the upper half only then.
+          STATE_HALF: begin
+            issue_phase <= issue_phase + 2'd1;
+            if (half_resume) begin
+              state       <= STATE_ISSUE;
+              upper_half  <= 1'b1;
+              issue_phase <= 2'd0;
+            end
           end
-        end
-        default: begin
-          state <= STATE_IDLE;
-          busy  <= 1'b0;
-        end
-      endcase
+
+          STATE_PHASE: begin
+            if (cordic_done) begin
+              state <= halves ? STATE_DIVIDE : STATE_FINISH;
+            end
+          end
+
+          // the fit's divider adds r to the offset, and band_begin follows
+          STATE_DIVIDE: begin
+          end
+
+          default: begin
+            state     <= STATE_IDLE;
+            busy      <= 1'b0;
+            band_pass <= 1'b0;
+          end
+        endcase
+      end
     end
   end
 
@@ -239,16 +349,20 @@
   // Pass settings, taken at start
   // --------------------------------------------------------------------------
 
-  logic [7:0]  band_low_q;
-  logic [7:0]  band_high_q;
   logic [4:0]  pa;
   logic [1:0]  combine_shift;
   logic [1:0]  split_shift;
   logic [1:0]  inverse_shift;
   logic [23:0] angle_step;
+  logic [23:0] negated_step;
   logic [23:0] launch_step;
+  logic [23:0] launch_base;
 
-  assign launch_step   = command == COMMAND_ROTATE ? 24'd0 - {delay[16:0], 7'd0} : {offset[15], offset, 7'd0};
+  // The rotate pass steps by -d 2^7 from phi, a band pass by o 2^7 from 0,
+  // and the inverse split reads its turn at -phi_pred.
+  assign negated_step  = 24'd0 - (command == COMMAND_ROTATE ? {delay[16:0], 7'd0} : phase_predicted);
+  assign launch_step   = command == COMMAND_SPLIT ? {offset[15], offset, 7'd0} : negated_step;
+  assign launch_base   = command == COMMAND_ROTATE ? phase_track : 24'd0;
   assign split_shift   = block_shift({16'd0, fft_max}) + 2'd1;
   assign inverse_shift = block_shift(average_max >> average_shift_pa) + 2'd1;
 
@@ -262,7 +376,6 @@
       end else begin
         combine_shift <= split_shift;
       end
-      angle_step <= launch_step;
     end
   end
 
@@ -305,27 +418,32 @@
   // Angles and table indices
   // --------------------------------------------------------------------------
 
-  // bin_angle is k m 2^7 in the split and phi - k d 2^7 in the rotate pass.
-  // mirror_angle is (256 - k) m 2^7 for the second bin of a split pair.
+  // bin_angle is phi - k d 2^7 in the rotate pass, k o 2^7 in a band pass and
+  // -phi_pred in the inverse split. The band's start angle LO o 2^7 is built
+  // by shift and add, with the step doubled for each bit of LO.
   logic [23:0] bin_angle;
-  logic [23:0] mirror_angle;
   logic [23:0] index_angle;
+  logic        angle_advance;
   logic [7:0]  bin_table_address;
   logic        bin_table_negate;
-  logic [7:0]  mirror_table_address;
-  logic        mirror_table_negate;
+
+  assign angle_advance = ((rotate_pass || band_pass) && issue_now) || (setup_step && issue_index[0]);
 
   always_ff @(posedge clk) begin
     if (launch) begin
-      bin_angle    <= command == COMMAND_ROTATE ? phase_track + launch_step : 24'd0;
-      mirror_angle <= {offset[8:0], 15'd0};
-    end else begin
-      if ((rotate_pass && issue_now) || (split_pass && token_valid[4])) begin
-        bin_angle <= bin_angle + angle_step;
-      end
-      if (split_pass && token_valid[5]) begin
-        mirror_angle <= mirror_angle - angle_step;
-      end
+      bin_angle <= launch_base + launch_step;
+    end else if (band_begin) begin
+      bin_angle <= 24'd0;
+    end else if (angle_advance) begin
+      bin_angle <= bin_angle + angle_step;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (launch || band_begin || setup_end) begin
+      angle_step <= launch_step;
+    end else if (setup_step) begin
+      angle_step <= {angle_step[22:0], 1'b0};
     end
   end
 
@@ -337,12 +455,6 @@
     .negate  (bin_table_negate)
   );
 
-  dcc_phase_index u_mirror_index (
-    .angle   (mirror_angle),
-    .address (mirror_table_address),
-    .negate  (mirror_table_negate)
-  );
-
   // --------------------------------------------------------------------------
   // FFT bank reads
   // --------------------------------------------------------------------------
@@ -357,7 +469,7 @@
   always_comb begin
     fft_read_next  = 1'b0;
     fft_read_point = 8'd0;
-    if ((issue_split || issue_rotate) && issue_now) begin
+    if ((issue_split || issue_rotate || band_pass) && issue_now) begin
       fft_read_next  = 1'b1;
       fft_read_point = issue_item;
     end else if (split_pass && token_valid[0]) begin
@@ -395,22 +507,19 @@
   // Table reads
   // --------------------------------------------------------------------------
 
-  // Port 0 gives the split and inverse twiddles and the rotation, port 1 the
-  // delay removal. Each read carries the sign of its half circle along.
+  // Port 0 gives the split and inverse twiddles, the rotation, the delay
+  // removal of the band passes and the turn of the inverse split. Each read
+  // carries the sign of its half circle along.
   logic       twiddle_next;
   logic [7:0] twiddle_address;
   logic       twiddle_negate;
   logic [3:0] twiddle_negate_pipe;
-  logic       removal_next;
-  logic [7:0] removal_address;
-  logic       removal_negate;
-  logic [3:0] removal_negate_pipe;
 
   always_comb begin
     twiddle_next    = 1'b0;
     twiddle_address = 8'd0;
     twiddle_negate  = 1'b0;
-    if (issue_rotate && issue_now) begin
+    if ((issue_rotate || band_pass) && issue_now) begin
       twiddle_next    = 1'b1;
       twiddle_address = bin_table_address;
       twiddle_negate  = bin_table_negate;
@@ -420,27 +529,16 @@
     end else if (split_pass && token_valid[1]) begin
       twiddle_next    = 1'b1;
       twiddle_address = 8'd0 - token_index[1];
-    end else if (inverse_pass && token_valid[1]) begin
+    end else if (inverse_pass && token_valid[0] && token_index[0] == 8'd0) begin
+      twiddle_next    = 1'b1;
+      twiddle_address = bin_table_address;
+      twiddle_negate  = bin_table_negate;
+    end else if (inverse_pass && token_valid[3]) begin
       twiddle_next    = 1'b1;
-      twiddle_address = token_index[1];
-    end else if (inverse_pass && token_valid[2]) begin
+      twiddle_address = token_index[3];
+    end else if (inverse_pass && token_valid[4]) begin
       twiddle_next    = 1'b1;
-      twiddle_address = 8'd0 - token_index[2];
-    end
-  end
-
-  always_comb begin
-    removal_next    = 1'b0;
-    removal_address = 8'd0;
-    removal_negate  = 1'b0;
-    if (cross_power_enable && token_valid[4]) begin
-      removal_next    = 1'b1;
-      removal_address = bin_table_address;
-      removal_negate  = bin_table_negate;
-    end else if (cross_power_enable && token_valid[5]) begin
-      removal_next    = 1'b1;
-      removal_address = mirror_table_address;
-      removal_negate  = mirror_table_negate;
+      twiddle_address = 8'd0 - token_index[4];
     end
   end
 
@@ -448,17 +546,11 @@
     if (!rst_n) begin
       table_en            <= 1'b0;
       table_addr          <= 8'd0;
-      table_rd_en         <= 1'b0;
-      table_rd_addr       <= 8'd0;
       twiddle_negate_pipe <= 4'd0;
-      removal_negate_pipe <= 4'd0;
     end else begin
       table_en            <= twiddle_next;
       table_addr          <= twiddle_address;
-      table_rd_en         <= removal_next;
-      table_rd_addr       <= removal_address;
       twiddle_negate_pipe <= {twiddle_negate_pipe[2:0], twiddle_negate};
-      removal_negate_pipe <= {removal_negate_pipe[2:0], removal_negate};
     end
   end
 
@@ -483,12 +575,9 @@
     end else if (inverse_pass && token_valid[0]) begin
       average_read_next    = 1'b1;
       average_read_address = 8'd0 - token_index[0];
-    end else if (cross_power_enable && token_valid[8]) begin
+    end else if (band_pass && token_valid[2]) begin
       average_read_next    = 1'b1;
-      average_read_address = token_index[8];
-    end else if (cross_power_enable && token_valid[9]) begin
-      average_read_next    = 1'b1;
-      average_read_address = 8'd0 - token_index[9];
+      average_read_address = token_index[2];
     end
   end
 
@@ -510,15 +599,16 @@
   // --------------------------------------------------------------------------
 
   // Split: upper Z[k] and mirror Z[256-k], the mirror straight from the bank.
-  // Inverse: upper A16[k] and mirror A16[256-k], both registered.
-  logic [31:0]        upper_q;
-  logic [31:0]        mirror_q;
-  logic [31:0]        pair_mirror;
+  // Inverse: upper and mirror A16 turned by U, the mirror straight from
+  // multiplier 1. Bin 0 is not turned, so its upper value is taken as read.
+  logic [33:0]        upper_q;
+  logic signed [16:0] turned_re;
+  logic signed [16:0] turned_im;
   logic               pair_dc;
-  logic signed [15:0] upper_re;
-  logic signed [15:0] upper_im;
-  logic signed [15:0] mirror_re;
-  logic signed [15:0] mirror_im;
+  logic signed [16:0] upper_re;
+  logic signed [16:0] upper_im;
+  logic signed [16:0] mirror_re;
+  logic signed [16:0] mirror_im;
   logic signed [17:0] pair_sum_re;
   logic signed [17:0] pair_sum_im;
   logic signed [17:0] pair_difference_re;
@@ -526,21 +616,28 @@
   logic signed [17:0] dc_plus_nyquist;
   logic signed [17:0] dc_minus_nyquist;
 
+  // multiplier 1 products, declared with the multiplier below
+  logic signed [34:0] multiplier1_re;
+  logic signed [34:0] multiplier1_im;
+
+  assign turned_re = multiplier1_re[31:15];
+  assign turned_im = multiplier1_im[31:15];
+
   always_ff @(posedge clk) begin
-    if (token_valid[3]) begin
-      upper_q <= split_pass ? fft_read_data : average16;
-    end
-    if (token_valid[4]) begin
-      mirror_q <= average16;
+    if (split_pass && token_valid[3]) begin
+      upper_q <= {17'($signed(fft_read_data[31:16])), 17'($signed(fft_read_data[15:0]))};
+    end else if (inverse_pass && token_valid[3] && token_index[3] == 8'd0) begin
+      upper_q <= {17'($signed(average16[31:16])), 17'($signed(average16[15:0]))};
+    end else if (inverse_pass && token_valid[6] && token_index[6] != 8'd0) begin
+      upper_q <= {turned_im, turned_re};
     end
   end
 
-  assign pair_mirror = split_pass ? fft_read_data : mirror_q;
-  assign pair_dc     = split_pass ? token_index[4] == 8'd0 : token_index[5] == 8'd0;
-  assign upper_re    = upper_q[15:0];
-  assign upper_im    = upper_q[31:16];
-  assign mirror_re   = pair_mirror[15:0];
-  assign mirror_im   = pair_mirror[31:16];
+  assign pair_dc   = split_pass ? token_index[4] == 8'd0 : token_index[7] == 8'd0;
+  assign upper_re  = upper_q[16:0];
+  assign upper_im  = upper_q[33:17];
+  assign mirror_re = split_pass ? 17'($signed(fft_read_data[15:0])) : turned_re;
+  assign mirror_im = split_pass ? 17'($signed(fft_read_data[31:16])) : turned_im;
 
   assign pair_difference_re = 18'(upper_re) - 18'(mirror_re);
   assign pair_difference_im = 18'(upper_im) + 18'(mirror_im);
@@ -576,12 +673,9 @@
   end
 
   // --------------------------------------------------------------------------
-  // Multiplier 0: split and inverse twiddles, rotation, mirror delay removal
+  // Multiplier 0: split and inverse twiddles, rotation, delay removal
   // --------------------------------------------------------------------------
 
-  logic [31:0]        combined;
-  logic signed [17:0] combined_re;
-  logic signed [17:0] combined_im;
   logic signed [17:0] read_re;
   logic signed [17:0] read_im;
   logic signed [17:0] multiplier0_a_re;
@@ -595,36 +689,30 @@
   logic signed [34:0] multiplier0_im;
   /* verilator lint_on UNUSEDSIGNAL */
 
-  assign combined_re = 18'($signed(combined[15:0]));
-  assign combined_im = 18'($signed(combined[31:16]));
-  assign read_re     = 18'($signed(fft_read_data[15:0]));
-  assign read_im     = 18'($signed(fft_read_data[31:16]));
+  assign read_re = 18'($signed(fft_read_data[15:0]));
+  assign read_im = 18'($signed(fft_read_data[31:16]));
 
+  // A band pass removes the delay as X conj(E), where the rotate pass turns
+  // by X E, on the same operands.
   always_ff @(posedge clk) begin
-    if ((split_pass && token_valid[4]) || (inverse_pass && token_valid[5])) begin
+    if ((split_pass && token_valid[4]) || (inverse_pass && token_valid[7])) begin
       multiplier0_a_re      <= pair_difference_re;
       multiplier0_a_im      <= pair_difference_im;
       multiplier0_b_re      <= pair_dc ? 16'sd0 : table_rdata[15:0];
       multiplier0_b_im      <= pair_dc ? 16'sd0 : table_rdata[31:16];
       multiplier0_conjugate <= inverse_pass;
-    end else if ((split_pass && token_valid[5]) || (inverse_pass && token_valid[6])) begin
+    end else if ((split_pass && token_valid[5]) || (inverse_pass && token_valid[8])) begin
       // the mirror bin's difference is -conj of the upper bin's
       multiplier0_a_re      <= -multiplier0_a_re;
       multiplier0_b_re      <= table_rdata[15:0];
       multiplier0_b_im      <= table_rdata[31:16];
       multiplier0_conjugate <= inverse_pass;
-    end else if (split_pass && token_valid[9]) begin
-      multiplier0_a_re      <= removal_negate_pipe[3] ? -combined_re : combined_re;
-      multiplier0_a_im      <= removal_negate_pipe[3] ? -combined_im : combined_im;
-      multiplier0_b_re      <= table_rd_data[15:0];
-      multiplier0_b_im      <= table_rd_data[31:16];
-      multiplier0_conjugate <= 1'b1;
-    end else if (rotate_pass && token_valid[3]) begin
+    end else if ((rotate_pass || band_pass) && token_valid[3]) begin
       multiplier0_a_re      <= twiddle_negate_pipe[3] ? -read_re : read_re;
       multiplier0_a_im      <= twiddle_negate_pipe[3] ? -read_im : read_im;
       multiplier0_b_re      <= table_rdata[15:0];
       multiplier0_b_im      <= table_rdata[31:16];
-      multiplier0_conjugate <= 1'b0;
+      multiplier0_conjugate <= band_pass;
     end
   end
 
@@ -643,6 +731,7 @@
   // Split and inverse split outputs, bank writes
   // --------------------------------------------------------------------------
 
+  logic [31:0]        combined;
   logic               combine_upper;
   logic               combine_mirror;
   logic [7:0]         combine_index;
@@ -658,14 +747,14 @@
   logic               write_bank;
   logic [7:0]         write_word;
 
-  assign combine_upper  = (split_pass && token_valid[7]) || (inverse_pass && token_valid[8]);
-  assign combine_mirror = (split_pass && token_valid[8]) || (inverse_pass && token_valid[9]);
+  assign combine_upper  = (split_pass && token_valid[7]) || (inverse_pass && token_valid[10]);
+  assign combine_mirror = (split_pass && token_valid[8]) || (inverse_pass && token_valid[11]);
 
   always_comb begin
     if (split_pass) begin
       combine_index = token_valid[7] ? token_index[7] : token_index[8];
     end else begin
-      combine_index = token_valid[8] ? token_index[8] : token_index[9];
+      combine_index = token_valid[10] ? token_index[10] : token_index[11];
     end
   end
 
@@ -737,40 +826,44 @@
   end
 
   // --------------------------------------------------------------------------
-  // Multiplier 1: upper delay removal and both cross-power products
+  // Multiplier 1: cross-power products and the turn of the inverse split
   // --------------------------------------------------------------------------
 
-  logic signed [17:0] removed_re;
-  logic signed [17:0] removed_im;
+  logic signed [17:0] average_re;
+  logic signed [17:0] average_im;
   logic signed [17:0] multiplier1_a_re;
   logic signed [17:0] multiplier1_a_im;
   logic signed [15:0] multiplier1_b_re;
   logic signed [15:0] multiplier1_b_im;
-  logic signed [34:0] multiplier1_re;
-  logic signed [34:0] multiplier1_im;
+  logic               turn_negate;
 
-  // X' = X conj(E) >>> 15 is kept whole, so it needs 18 bits.
-  always_ff @(posedge clk) begin
-    if (split_pass && token_valid[11]) begin
-      removed_re <= multiplier1_re[32:15];
-      removed_im <= multiplier1_im[32:15];
-    end else if (split_pass && token_valid[12]) begin
-      removed_re <= multiplier0_re[32:15];
-      removed_im <= multiplier0_im[32:15];
-    end
-  end
+  assign average_re = 18'($signed(average16[15:0]));
+  assign average_im = 18'($signed(average16[31:16]));
 
+  // U is read once, at the first pair, and held for the whole inverse split.
+  // A turn in the lower half circle negates A16 rather than the table word,
+  // which may be -32768.
   always_ff @(posedge clk) begin
-    if (split_pass && token_valid[8]) begin
-      multiplier1_a_re <= removal_negate_pipe[3] ? -combined_re : combined_re;
-      multiplier1_a_im <= removal_negate_pipe[3] ? -combined_im : combined_im;
-      multiplier1_b_re <= table_rd_data[15:0];
-      multiplier1_b_im <= table_rd_data[31:16];
-    end else if (split_pass && (token_valid[12] || token_valid[13])) begin
-      multiplier1_a_re <= removed_re;
-      multiplier1_a_im <= removed_im;
+    if (band_pass && token_valid[6]) begin
+      multiplier1_a_re <= multiplier0_re[32:15];
+      multiplier1_a_im <= multiplier0_im[32:15];
       multiplier1_b_re <= average16[15:0];
       multiplier1_b_im <= average16[31:16];
+    end else if (inverse_pass && (token_valid[3] || token_valid[4])) begin
+      multiplier1_a_re <= turn_negate ? -average_re : average_re;
+      multiplier1_a_im <= turn_negate ? -average_im : average_im;
+      if (token_valid[4] && token_index[4] == 8'd0) begin
+        multiplier1_b_re <= table_rdata[15:0];
+        multiplier1_b_im <= table_rdata[31:16];
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      turn_negate <= 1'b0;
+    end else if (inverse_pass && token_valid[4] && token_index[4] == 8'd0) begin
+      turn_negate <= twiddle_negate_pipe[3];
     end
   end
 
@@ -780,7 +873,7 @@
     .a_im       (multiplier1_a_im),
     .b_re       (multiplier1_b_re),
     .b_im       (multiplier1_b_im),
-    .conjugate  (1'b1),
+    .conjugate  (!inverse_pass),
     .product_re (multiplier1_re),
     .product_im (multiplier1_im)
   );
@@ -791,22 +884,14 @@
 
   logic [47:0] cross_re;
   logic [47:0] cross_im;
-  logic [7:0]  cross_mirror_bin;
+  logic        cross_clear;
   logic        cross_add;
 
-  assign cross_mirror_bin = 8'd0 - token_index[16];
-
-  always_comb begin
-    cross_add = 1'b0;
-    if (cross_power_enable && token_valid[15]) begin
-      cross_add = in_band(token_index[15], band_low_q, band_high_q);
-    end else if (cross_power_enable && token_valid[16] && token_index[16][6:0] != 7'd0) begin
-      cross_add = in_band(cross_mirror_bin, band_low_q, band_high_q);
-    end
-  end
+  assign cross_clear = band_begin || half_resume;
+  assign cross_add   = band_pass && token_valid[9];
 
   always_ff @(posedge clk) begin
-    if (launch) begin
+    if (cross_clear) begin
       cross_re <= 48'd0;
       cross_im <= 48'd0;
     end else if (cross_add) begin
@@ -828,7 +913,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       phase_error <= 24'd0;
-    end else if (state == STATE_PHASE && cordic_done) begin
+    end else if (state == STATE_PHASE && cordic_done && !halves) begin
       phase_error <= cordic_phase;
     end else if (state == STATE_DRAIN && drained && split_pass && first_burst) begin
       phase_error <= 24'd0;
