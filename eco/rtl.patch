--- a/rtl/maracas_ring.sv
+++ b/rtl/maracas_ring.sv
@@ -27,7 +27,7 @@
   output logic        hold
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h4D41_0100;
+  localparam logic [31:0] IDENTIFIER = 32'h4D41_0101;  // low byte: metal revision
   localparam logic [3:0] ADDRESS_ID = 4'h0;
   localparam logic [3:0] ADDRESS_CONTROL = 4'h1;
   localparam logic [3:0] ADDRESS_STATUS = 4'h2;
@@ -43,6 +43,7 @@
   logic [6:0]  pending;
   logic        snapshot_reset;
   logic        snapshot_busy;
+  logic        snapshot_held;
   logic [4:0]  snapshot_templates;
   logic [1:0]  snapshot_results;
   logic [31:0] snapshot_blocks;
@@ -73,6 +74,7 @@
       pending <= 7'd0;
       snapshot_reset <= 1'b1;
       snapshot_busy <= 1'b0;
+      snapshot_held <= 1'b0;
       snapshot_templates <= 5'd0;
       snapshot_results <= 2'd0;
       snapshot_blocks <= 32'd0;
@@ -83,6 +85,8 @@
       pending <= 7'd0;
       snapshot_errors <= pending | raised;
       snapshot_reset <= reset;
+      // drained: HOLD has reached the core and no block is in flight; never while in reset
+      snapshot_held <= hold && !busy && !reset;
       if (!reset) begin
         snapshot_busy <= busy;
         snapshot_templates <= templates_queued;
@@ -105,6 +109,7 @@
   logic [6:0]  error_sticky;
   logic        status_reset;
   logic        status_busy;
+  logic        status_held;
   logic [4:0]  status_templates;
   logic [1:0]  status_results;
   logic [31:0] status_blocks;
@@ -138,8 +143,9 @@
     case (ring_in_addr)
       ADDRESS_ID:      read_value = IDENTIFIER;
       ADDRESS_CONTROL: read_value = {31'd0, control_hold};
-      ADDRESS_STATUS:  read_value = {14'd0, status_results, 3'd0, status_templates, 5'd0,
-                                     status_busy, core_reset_seen || status_reset, core_reset_seen};
+      ADDRESS_STATUS:  read_value = {14'd0, status_results, 3'd0, status_templates, 4'd0,
+                                     status_held && !core_reset_seen, status_busy,
+                                     core_reset_seen || status_reset, core_reset_seen};
       ADDRESS_ERROR:   read_value = {25'd0, error_sticky};
       ADDRESS_BLOCKS:  read_value = status_blocks;
       ADDRESS_CYCLES:  read_value = {16'd0, status_cycles};
@@ -154,6 +160,7 @@
       error_sticky <= 7'd0;
       status_reset <= 1'b1;
       status_busy <= 1'b0;
+      status_held <= 1'b0;
       status_templates <= 5'd0;
       status_results <= 2'd0;
       status_blocks <= 32'd0;
@@ -163,6 +170,7 @@
         acknowledge <= toggle_seen;
         status_reset <= snapshot_reset;
         status_busy <= snapshot_busy;
+        status_held <= snapshot_held;
         status_templates <= snapshot_templates;
         status_results <= snapshot_results;
         status_blocks <= snapshot_blocks;
