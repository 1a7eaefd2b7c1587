--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -77,6 +77,7 @@
   logic        apply;
   logic        fetch_start;
   logic        apb_settled;
+  logic        config_ack_seen;
   logic        status_land;
   logic        frame_done;
   logic        irq_status_d;
@@ -367,8 +368,13 @@
 
   // Busy spans the whole handshake, so after an APB reset we raise no request
   // until the acknowledge is seen low. A pixel request starts a transfer only
-  // while apb_psel is low, and never meets an apply.
-  assign busy = config_request_q | config_ack_sync;
+  // while apb_psel is low, and never meets an apply. Up to the end of the
+  // settle wait we ignore the acknowledge, which may still be the answer to a
+  // request that the reset cut short. A request raised in the wait therefore
+  // stays high until the wait is over, and no pixel request starts a transfer
+  // before then, since one needs an apply after the reset.
+  assign config_ack_seen = config_ack_sync & apb_settled;
+  assign busy = config_request_q | config_ack_seen;
   assign apply = write & (word == WORD_APPLY);
   assign fetch_start = fetch_sync & snapshot_valid_q & ~busy & ~apb_psel;
 
@@ -377,7 +383,7 @@
       config_request_q <= 1'b0;
     end else if (apply | fetch_start) begin
       config_request_q <= 1'b1;
-    end else if (config_ack_sync) begin
+    end else if (config_ack_seen) begin
       config_request_q <= 1'b0;
     end
   end
