diff -ruN a/rtl/mrs_apb_slave.sv b/rtl/mrs_apb_slave.sv
--- a/rtl/mrs_apb_slave.sv
+++ b/rtl/mrs_apb_slave.sv
@@ -42,7 +42,8 @@
   typedef enum logic [1:0] {
     IDLE,
     PUSH_ARM,
-    PUSH_WAIT
+    PUSH_WAIT,
+    PUSH_VERDICT
   } state_t;
 
   state_t      state;
@@ -62,7 +63,9 @@
 
   // core status and push acknowledge
   // Reads "acknowledge high" in reset, so a request starts only after a real low. The error flag is
-  // set a core cycle before the acknowledge rises and holds until it falls.
+  // set a core cycle before the acknowledge rises and holds while the request is high. Its path may take
+  // that whole core cycle, so its first stage can resolve a pclk edge after the acknowledge's, and the
+  // push reads it one pclk cycle after the acknowledge is seen.
   mrs_sync #(
     .RESET_VALUE(1'b1)
   ) u_ack_sync (
@@ -200,7 +203,11 @@
           state <= PUSH_WAIT;
           push_request <= 1'b1;
         end
-      end else if (core_in_reset || ack_seen) begin
+      end else if (state == PUSH_WAIT && !core_in_reset) begin
+        if (ack_seen) begin
+          state <= PUSH_VERDICT;
+        end
+      end else begin
         state <= IDLE;
         push_request <= 1'b0;
         apb_pready <= 1'b1;
