--- a/rtl/dcc_sram_256x32.sv
+++ b/rtl/dcc_sram_256x32.sv
@@ -109,8 +109,8 @@
     end
   end
 
-  assign port0_enable = ~select0_n | ~select0_n_last | reset_open;
-  assign port1_enable = ~select1_n | ~select1_n_last | reset_open;
+  assign port0_enable = ~select0_n | reset_open;
+  assign port1_enable = ~select1_n | reset_open;
 
   dcc_clock_gate u_port0_clock_gate (
     .clk         (clk),
--- a/rtl/dcc_sram_512x32.sv
+++ b/rtl/dcc_sram_512x32.sv
@@ -109,8 +109,8 @@
     end
   end
 
-  assign port0_enable = ~select0_n | ~select0_n_last | reset_open;
-  assign port1_enable = ~select1_n | ~select1_n_last | reset_open;
+  assign port0_enable = ~select0_n | reset_open;
+  assign port1_enable = ~select1_n | reset_open;
 
   dcc_clock_gate u_port0_clock_gate (
     .clk         (clk),
