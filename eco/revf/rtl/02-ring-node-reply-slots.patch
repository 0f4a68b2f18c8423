--- a/rtl/dcc_ring_node.sv
+++ b/rtl/dcc_ring_node.sv
@@ -23,7 +23,7 @@
 );
 
   localparam int          DEPTH            = 16;
-  localparam int          SLOTS            = 3;
+  localparam int          SLOTS            = 5;
   localparam logic [31:0] IDENTIFICATION   = 32'h0DCC_0100;
   localparam logic [7:0]  ADDRESS_ID       = 8'h00;
   localparam logic [7:0]  ADDRESS_STATUS   = 8'h01;
@@ -143,14 +143,14 @@
   logic        drop_waiting;
   logic        read_accepted;
   logic        local_read;
-  logic [1:0]  slot_next;
+  logic [2:0]  slot_next;
 
   logic        waiting;
   logic        waiting_write;
   logic [7:0]  waiting_address;
   logic [31:0] waiting_data;
-  logic [1:0]  waiting_slot;
-  logic [1:0]  held_slot;
+  logic [2:0]  waiting_slot;
+  logic [2:0]  held_slot;
   logic        closing;
   logic [1:0]  closing_count;
 
@@ -170,7 +170,7 @@
     if (!rst_n) begin
       slot_next <= '0;
     end else if (read_accepted) begin
-      slot_next <= slot_next == 2'(SLOTS - 1) ? 2'd0 : slot_next + 2'd1;
+      slot_next <= slot_next == 3'(SLOTS - 1) ? 3'd0 : slot_next + 3'd1;
     end
   end
 
@@ -288,7 +288,9 @@
   // --------------------------------------------------------------------------
 
   // Every accepted read owns a slot from its decode until its data bytes
-  // have been replaced, so three slots cover reads one idle cycle apart.
+  // are replaced 15 cycles later. Reads are decoded at least three cycles
+  // apart (two-byte reads one idle cycle apart), so five slots in turn keep
+  // each answer until its replacement.
   logic [SLOTS-1:0][31:0] reply;
   logic [31:0]            local_value;
 
@@ -324,9 +326,9 @@
   // A read is answered only when its packet is whole. The tag then follows
   // data0 from stage 5 to stage 15.
   logic                  read_open;
-  logic [1:0]            read_open_slot;
+  logic [2:0]            read_open_slot;
   logic [DEPTH-1:5]      tag_valid;
-  logic [DEPTH-1:5][1:0] tag_slot;
+  logic [DEPTH-1:5][2:0] tag_slot;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -352,7 +354,7 @@
 
   // A read whose transfer is still open at its deadline takes the data that
   // is acknowledged in that cycle, or else 0.
-  logic [1:0]  replace_slot;
+  logic [2:0]  replace_slot;
   logic        replace_open;
   logic        replace_waiting;
   logic [31:0] slot_reply;
@@ -374,9 +376,11 @@
 
   always_comb begin
     case (replace_slot)
-      2'd0:    slot_reply = reply[0];
-      2'd1:    slot_reply = reply[1];
-      default: slot_reply = reply[2];
+      3'd0:    slot_reply = reply[0];
+      3'd1:    slot_reply = reply[1];
+      3'd2:    slot_reply = reply[2];
+      3'd3:    slot_reply = reply[3];
+      default: slot_reply = reply[4];
     endcase
   end
 
