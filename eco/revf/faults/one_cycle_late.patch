--- a/rtl/dcc_sram_256x32.sv
+++ b/rtl/dcc_sram_256x32.sv
@@ -91,6 +91,8 @@
   // and the first edge after reset clears it.
   logic select0_n_last;
   logic select1_n_last;
+  logic select0_n_late;
+  logic select1_n_late;
   logic reset_open;
   logic port0_enable;
   logic port1_enable;
@@ -101,16 +103,20 @@
     if (!rst_n) begin
       select0_n_last <= 1'b1;
       select1_n_last <= 1'b1;
+      select0_n_late <= 1'b1;
+      select1_n_late <= 1'b1;
       reset_open     <= 1'b1;
     end else begin
       select0_n_last <= select0_n;
       select1_n_last <= select1_n;
+      select0_n_late <= select0_n_last;
+      select1_n_late <= select1_n_last;
       reset_open     <= 1'b0;
     end
   end
 
-  assign port0_enable = ~select0_n | ~select0_n_last | reset_open;
-  assign port1_enable = ~select1_n | ~select1_n_last | reset_open;
+  assign port0_enable = ~select0_n_last | ~select0_n_late | reset_open;
+  assign port1_enable = ~select1_n_last | ~select1_n_late | reset_open;
 
   dcc_clock_gate u_port0_clock_gate (
     .clk         (clk),
--- a/rtl/dcc_sram_512x32.sv
+++ b/rtl/dcc_sram_512x32.sv
@@ -91,6 +91,8 @@
   // and the first edge after reset clears it.
   logic select0_n_last;
   logic select1_n_last;
+  logic select0_n_late;
+  logic select1_n_late;
   logic reset_open;
   logic port0_enable;
   logic port1_enable;
@@ -101,16 +103,20 @@
     if (!rst_n) begin
       select0_n_last <= 1'b1;
       select1_n_last <= 1'b1;
+      select0_n_late <= 1'b1;
+      select1_n_late <= 1'b1;
       reset_open     <= 1'b1;
     end else begin
       select0_n_last <= select0_n;
       select1_n_last <= select1_n;
+      select0_n_late <= select0_n_last;
+      select1_n_late <= select1_n_last;
       reset_open     <= 1'b0;
     end
   end
 
-  assign port0_enable = ~select0_n | ~select0_n_last | reset_open;
-  assign port1_enable = ~select1_n | ~select1_n_last | reset_open;
+  assign port0_enable = ~select0_n_last | ~select0_n_late | reset_open;
+  assign port1_enable = ~select1_n_last | ~select1_n_late | reset_open;
 
   dcc_clock_gate u_port0_clock_gate (
     .clk         (clk),
