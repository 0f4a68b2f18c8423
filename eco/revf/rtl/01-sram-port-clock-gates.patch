--- a/rtl/dcc.sv
+++ b/rtl/dcc.sv
@@ -786,6 +786,7 @@
   dcc_sram_512x32 #(.CLIENTS0(1), .CLIENTS1(1)) u_capture_ram (
     .clk         (core_clk),
     .rst_n       (core_reset_n),
+    .test_enable (scan_mode),
     .port0_en    (capture_en),
     .port0_we    (capture_we),
     .port0_mask  (capture_mask),
@@ -800,6 +801,7 @@
   dcc_sram_256x32 #(.CLIENTS0(1), .CLIENTS1(1)) u_template_ram (
     .clk         (core_clk),
     .rst_n       (core_reset_n),
+    .test_enable (scan_mode),
     .port0_en    (template_we),
     .port0_we    (template_we),
     .port0_mask  ({4{template_we}}),
@@ -816,6 +818,7 @@
   dcc_sram_256x32 #(.CLIENTS0(3), .CLIENTS1(3)) u_fft0_ram (
     .clk         (core_clk),
     .rst_n       (core_reset_n),
+    .test_enable (scan_mode),
     .port0_en    ({rotator_fft0_en, fft_fft0_en, capture_fft0_en}),
     .port0_we    ({rotator_fft0_we, fft_fft0_we, capture_fft0_we}),
     .port0_mask  ({rotator_fft0_mask, fft_fft0_mask, capture_fft0_mask}),
@@ -830,6 +833,7 @@
   dcc_sram_256x32 #(.CLIENTS0(3), .CLIENTS1(3)) u_fft1_ram (
     .clk         (core_clk),
     .rst_n       (core_reset_n),
+    .test_enable (scan_mode),
     .port0_en    ({rotator_fft1_en, fft_fft1_en, capture_fft1_en}),
     .port0_we    ({rotator_fft1_we, fft_fft1_we, capture_fft1_we}),
     .port0_mask  ({rotator_fft1_mask, fft_fft1_mask, capture_fft1_mask}),
@@ -846,6 +850,7 @@
   dcc_sram_256x32 #(.CLIENTS0(2), .CLIENTS1(2)) u_avg_re_ram (
     .clk         (core_clk),
     .rst_n       (core_reset_n),
+    .test_enable (scan_mode),
     .port0_en    ({spectrum_avg_en, average_avg_we}),
     .port0_we    ({1'b0, average_avg_we}),
     .port0_mask  ({4'd0, {4{average_avg_we}}}),
@@ -860,6 +865,7 @@
   dcc_sram_256x32 #(.CLIENTS0(2), .CLIENTS1(2)) u_avg_im_ram (
     .clk         (core_clk),
     .rst_n       (core_reset_n),
+    .test_enable (scan_mode),
     .port0_en    ({spectrum_avg_en, average_avg_we}),
     .port0_we    ({1'b0, average_avg_we}),
     .port0_mask  ({4'd0, {4{average_avg_we}}}),
@@ -876,6 +882,7 @@
   dcc_sram_256x32 #(.CLIENTS0(2), .CLIENTS1(1)) u_table_ram (
     .clk         (core_clk),
     .rst_n       (core_reset_n),
+    .test_enable (scan_mode),
     .port0_en    ({rotator_table_en, registers_table_en}),
     .port0_we    ({rotator_table_we, registers_table_we}),
     .port0_mask  ({rotator_table_mask, registers_table_mask}),
--- a/rtl/dcc_sram_256x32.sv
+++ b/rtl/dcc_sram_256x32.sv
@@ -8,6 +8,7 @@
 ) (
   input  logic                     clk,
   input  logic                     rst_n,
+  input  logic                     test_enable,
 
   input  logic [CLIENTS0-1:0]      port0_en,
   input  logic [CLIENTS0-1:0]      port0_we,
@@ -80,6 +81,51 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Port clock gates
+  // --------------------------------------------------------------------------
+
+  // Each port's clock runs for the edge that takes a low select and for the
+  // edge after it, which takes the deselect and, after a read, the data. The
+  // core reset sets reset_open, so that both ports take their reset selects,
+  // and the first edge after reset clears it.
+  logic select0_n_last;
+  logic select1_n_last;
+  logic reset_open;
+  logic port0_enable;
+  logic port1_enable;
+  logic port0_clk;
+  logic port1_clk;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      select0_n_last <= 1'b1;
+      select1_n_last <= 1'b1;
+      reset_open     <= 1'b1;
+    end else begin
+      select0_n_last <= select0_n;
+      select1_n_last <= select1_n;
+      reset_open     <= 1'b0;
+    end
+  end
+
+  assign port0_enable = ~select0_n | ~select0_n_last | reset_open;
+  assign port1_enable = ~select1_n | ~select1_n_last | reset_open;
+
+  dcc_clock_gate u_port0_clock_gate (
+    .clk         (clk),
+    .enable      (port0_enable),
+    .test_enable (test_enable),
+    .gated_clk   (port0_clk)
+  );
+
+  dcc_clock_gate u_port1_clock_gate (
+    .clk         (clk),
+    .enable      (port1_enable),
+    .test_enable (test_enable),
+    .gated_clk   (port1_clk)
+  );
+
   // Only the selects are reset. The macro ignores its other pins while the
   // select of the port is off.
   always_ff @(posedge clk) begin
@@ -98,14 +144,14 @@
   logic [31:0] dout1;
 
   sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
-    .clk0   (clk),
+    .clk0   (port0_clk),
     .csb0   (select0_n),
     .web0   (write0_n),
     .wmask0 (mask0),
     .addr0  (addr0),
     .din0   (wdata0),
     .dout0  (dout0),
-    .clk1   (clk),
+    .clk1   (port1_clk),
     .csb1   (select1_n),
     .addr1  (addr1),
     .dout1  (dout1)
@@ -135,11 +181,15 @@
   end
 
   // The macro drives its outputs after the falling edge, so they are taken
-  // at the next rising edge and held until the next read on the port.
-  always_ff @(posedge clk) begin
+  // at the next rising edge and held until the next read on the port. That
+  // edge follows the one that took the read, so the port's clock passes it.
+  always_ff @(posedge port0_clk) begin
     if (read0_ready) begin
       port0_rdata <= dout0;
     end
+  end
+
+  always_ff @(posedge port1_clk) begin
     if (read1_ready) begin
       port1_rdata <= dout1;
     end
@@ -161,6 +211,18 @@
   read_beside_write : assert property (@(posedge clk) disable iff (!rst_n)
     !(request0_en && request0_we && request1_en && request0_addr == request1_addr))
     else $error("%m: port 1 reads the address that port 0 writes");
+
+  // At each falling edge, select0_n_last holds the select that the macro took
+  // at the last rising edge, and its past value the one taken an edge
+  // earlier. The gated clock, sampled before it falls, shows whether that
+  // rising edge reached the macro's clock pin.
+  port0_clock_runs : assert property (@(negedge clk) disable iff (!rst_n)
+    (!select0_n_last || !$past(select0_n_last)) |-> port0_clk)
+    else $error("%m: port 0 clock stopped at an edge that the macro needs");
+
+  port1_clock_runs : assert property (@(negedge clk) disable iff (!rst_n)
+    (!select1_n_last || !$past(select1_n_last)) |-> port1_clk)
+    else $error("%m: port 1 clock stopped at an edge that the macro needs");
   /* verilator lint_on SYNCASYNCNET */
 
 endmodule
--- a/rtl/dcc_sram_512x32.sv
+++ b/rtl/dcc_sram_512x32.sv
@@ -8,6 +8,7 @@
 ) (
   input  logic                     clk,
   input  logic                     rst_n,
+  input  logic                     test_enable,
 
   input  logic [CLIENTS0-1:0]      port0_en,
   input  logic [CLIENTS0-1:0]      port0_we,
@@ -80,6 +81,51 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Port clock gates
+  // --------------------------------------------------------------------------
+
+  // Each port's clock runs for the edge that takes a low select and for the
+  // edge after it, which takes the deselect and, after a read, the data. The
+  // core reset sets reset_open, so that both ports take their reset selects,
+  // and the first edge after reset clears it.
+  logic select0_n_last;
+  logic select1_n_last;
+  logic reset_open;
+  logic port0_enable;
+  logic port1_enable;
+  logic port0_clk;
+  logic port1_clk;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      select0_n_last <= 1'b1;
+      select1_n_last <= 1'b1;
+      reset_open     <= 1'b1;
+    end else begin
+      select0_n_last <= select0_n;
+      select1_n_last <= select1_n;
+      reset_open     <= 1'b0;
+    end
+  end
+
+  assign port0_enable = ~select0_n | ~select0_n_last | reset_open;
+  assign port1_enable = ~select1_n | ~select1_n_last | reset_open;
+
+  dcc_clock_gate u_port0_clock_gate (
+    .clk         (clk),
+    .enable      (port0_enable),
+    .test_enable (test_enable),
+    .gated_clk   (port0_clk)
+  );
+
+  dcc_clock_gate u_port1_clock_gate (
+    .clk         (clk),
+    .enable      (port1_enable),
+    .test_enable (test_enable),
+    .gated_clk   (port1_clk)
+  );
+
   // Only the selects are reset. The macro ignores its other pins while the
   // select of the port is off.
   always_ff @(posedge clk) begin
@@ -98,14 +144,14 @@
   logic [31:0] dout1;
 
   sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
-    .clk0   (clk),
+    .clk0   (port0_clk),
     .csb0   (select0_n),
     .web0   (write0_n),
     .wmask0 (mask0),
     .addr0  (addr0),
     .din0   (wdata0),
     .dout0  (dout0),
-    .clk1   (clk),
+    .clk1   (port1_clk),
     .csb1   (select1_n),
     .addr1  (addr1),
     .dout1  (dout1)
@@ -135,11 +181,15 @@
   end
 
   // The macro drives its outputs after the falling edge, so they are taken
-  // at the next rising edge and held until the next read on the port.
-  always_ff @(posedge clk) begin
+  // at the next rising edge and held until the next read on the port. That
+  // edge follows the one that took the read, so the port's clock passes it.
+  always_ff @(posedge port0_clk) begin
     if (read0_ready) begin
       port0_rdata <= dout0;
     end
+  end
+
+  always_ff @(posedge port1_clk) begin
     if (read1_ready) begin
       port1_rdata <= dout1;
     end
@@ -161,6 +211,18 @@
   read_beside_write : assert property (@(posedge clk) disable iff (!rst_n)
     !(request0_en && request0_we && request1_en && request0_addr == request1_addr))
     else $error("%m: port 1 reads the address that port 0 writes");
+
+  // At each falling edge, select0_n_last holds the select that the macro took
+  // at the last rising edge, and its past value the one taken an edge
+  // earlier. The gated clock, sampled before it falls, shows whether that
+  // rising edge reached the macro's clock pin.
+  port0_clock_runs : assert property (@(negedge clk) disable iff (!rst_n)
+    (!select0_n_last || !$past(select0_n_last)) |-> port0_clk)
+    else $error("%m: port 0 clock stopped at an edge that the macro needs");
+
+  port1_clock_runs : assert property (@(negedge clk) disable iff (!rst_n)
+    (!select1_n_last || !$past(select1_n_last)) |-> port1_clk)
+    else $error("%m: port 1 clock stopped at an edge that the macro needs");
   /* verilator lint_on SYNCASYNCNET */
 
 endmodule
