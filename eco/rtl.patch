--- a/rtl/maracas_ring.sv
+++ b/rtl/maracas_ring.sv
@@ -28,7 +28,7 @@
 );
 
   // second byte: base-layer revision; low byte: metal revision
-  localparam logic [31:0] IDENTIFIER = 32'h4D41_0200;
+  localparam logic [31:0] IDENTIFIER = 32'h4D41_0201;
   localparam logic [3:0] ADDRESS_ID = 4'h0;
   localparam logic [3:0] ADDRESS_CONTROL = 4'h1;
   localparam logic [3:0] ADDRESS_STATUS = 4'h2;
@@ -136,6 +136,7 @@
   logic        serve;
   logic        clear_error;
   logic [6:0]  error_sticky;
+  logic        reset_flag;
   logic        status_reset;
   logic        status_busy;
   logic        status_held;
@@ -186,7 +187,7 @@
       ADDRESS_STATUS:  read_value = {14'd0, status_results, 3'd0, status_templates, 4'd0,
                                      status_held && control_hold && !status_stale, status_busy,
                                      status_stale, core_reset_seen};
-      ADDRESS_ERROR:   read_value = {25'd0, error_sticky};
+      ADDRESS_ERROR:   read_value = {24'd0, reset_flag || core_reset_seen, error_sticky};
       ADDRESS_BLOCKS:  read_value = status_blocks;
       ADDRESS_CYCLES:  read_value = {16'd0, status_cycles};
       default:         read_value = 32'd0;
@@ -198,6 +199,7 @@
       acknowledge <= 1'b0;
       control_hold <= 1'b0;
       error_sticky <= 7'd0;
+      reset_flag <= 1'b0;
       status_reset <= 1'b1;
       status_renewing <= 1'b0;
       status_busy <= 1'b0;
@@ -228,6 +230,11 @@
       // a cause raised in the cycle of a clear stays set
       error_sticky <= (error_sticky & ~(clear_error ? ring_in_data[6:0] : 7'd0))
                     | (load ? snapshot_errors : 7'd0);
+      // ERROR bit 7: set by every term of a core reset's report in STATUS bit 1 (status_reset only
+      // through the load of a snapshot taken in the reset, since the ring reset also sets it), so
+      // that a clear served while the reset is still being reported leaves it set
+      reset_flag <= core_reset_seen || reset_report_seen || status_renewing || (load && snapshot_reset)
+                  || (reset_flag && !(clear_error && ring_in_data[7]));
     end
   end
 
