--- a/rtl/dcc_complex_multiplier.sv
+++ b/rtl/dcc_complex_multiplier.sv
@@ -14,35 +14,74 @@
 );
 
   // --------------------------------------------------------------------------
-  // Stage 1: real products
+  // Stage 1: partial products
   // --------------------------------------------------------------------------
 
-  logic signed [33:0] re_re;
-  logic signed [33:0] im_im;
-  logic signed [33:0] im_re;
-  logic signed [33:0] re_im;
+  // Each 18 x 16 product is formed as two 18 x 8 rows, one for the signed
+  // high byte of b and one for its unsigned low byte, so that no full
+  // multiplier lies in one cycle. Every row fits 26 bits.
+  logic signed [7:0]  b_re_high;
+  logic signed [7:0]  b_im_high;
+  logic signed [8:0]  b_re_low;
+  logic signed [8:0]  b_im_low;
+
+  assign b_re_high = b_re[15:8];
+  assign b_im_high = b_im[15:8];
+  assign b_re_low  = {1'b0, b_re[7:0]};
+  assign b_im_low  = {1'b0, b_im[7:0]};
+
+  logic signed [25:0] re_re_high;
+  logic signed [25:0] re_re_low;
+  logic signed [25:0] im_im_high;
+  logic signed [25:0] im_im_low;
+  logic signed [25:0] im_re_high;
+  logic signed [25:0] im_re_low;
+  logic signed [25:0] re_im_high;
+  logic signed [25:0] re_im_low;
   logic               conjugate_1;
 
   always_ff @(posedge clk) begin
-    re_re       <= 34'(a_re) * 34'(b_re);
-    im_im       <= 34'(a_im) * 34'(b_im);
-    im_re       <= 34'(a_im) * 34'(b_re);
-    re_im       <= 34'(a_re) * 34'(b_im);
+    re_re_high  <= a_re * b_re_high;
+    re_re_low   <= a_re * b_re_low;
+    im_im_high  <= a_im * b_im_high;
+    im_im_low   <= a_im * b_im_low;
+    im_re_high  <= a_im * b_re_high;
+    im_re_low   <= a_im * b_re_low;
+    re_im_high  <= a_re * b_im_high;
+    re_im_low   <= a_re * b_im_low;
     conjugate_1 <= conjugate;
   end
 
   // --------------------------------------------------------------------------
-  // Stage 2: sums
+  // Stage 2: complex sums
   // --------------------------------------------------------------------------
 
+  // The conjugate decides which product is subtracted. That product's rows
+  // are inverted, and the two carries of +1 enter as one operand of 2, so
+  // that each output is a single sum of five operands.
+  logic        negate_real;
+  logic        negate_imag;
+  logic [34:0] real_sum;
+  logic [34:0] imag_sum;
+
+  assign negate_real = ~conjugate_1;
+  assign negate_imag = conjugate_1;
+
+  assign real_sum = (35'(re_re_high) << 8)
+                  + 35'(re_re_low)
+                  + ((35'(im_im_high) << 8) ^ {35{negate_real}})
+                  + (35'(im_im_low) ^ {35{negate_real}})
+                  + {33'd0, negate_real, 1'b0};
+
+  assign imag_sum = (35'(im_re_high) << 8)
+                  + 35'(im_re_low)
+                  + ((35'(re_im_high) << 8) ^ {35{negate_imag}})
+                  + (35'(re_im_low) ^ {35{negate_imag}})
+                  + {33'd0, negate_imag, 1'b0};
+
   always_ff @(posedge clk) begin
-    if (conjugate_1) begin
-      product_re <= 35'(re_re) + 35'(im_im);
-      product_im <= 35'(im_re) - 35'(re_im);
-    end else begin
-      product_re <= 35'(re_re) - 35'(im_im);
-      product_im <= 35'(im_re) + 35'(re_im);
-    end
+    product_re <= real_sum;
+    product_im <= imag_sum;
   end
 
 endmodule
