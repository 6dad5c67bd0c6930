diff -ruN a/rtl/moorea_mrs.sv b/rtl/moorea_mrs.sv
--- a/rtl/moorea_mrs.sv
+++ b/rtl/moorea_mrs.sv
@@ -46,6 +46,8 @@
   logic                push_error;
   logic                core_loaded;
   logic                core_accepting;
+  logic                core_busy;
+  logic [31:0]         result_count;
 
   // stack, named after the tile whose south edge they meet
   logic [32*LANES-1:0] fwd_data_01;
@@ -334,6 +336,18 @@
     .stack_empty(stack_empty)
   );
 
+  // core status for the register map
+  mrs_core_status u_core_status (
+    .clk_core       (clk_core),
+    .core_reset     (core_reset),
+    .queue_empty    (queue_empty),
+    .serializer_idle(serializer_idle),
+    .stack_empty    (stack_empty),
+    .out_valid      (out_valid),
+    .busy           (core_busy),
+    .result_count   (result_count)
+  );
+
   // configuration
   mrs_apb_slave u_apb_slave (
     .pclk          (pclk),
@@ -354,7 +368,9 @@
     .push_ack      (push_ack),
     .push_error    (push_error),
     .core_loaded   (core_loaded),
-    .core_accepting(core_accepting)
+    .core_accepting(core_accepting),
+    .core_busy     (core_busy),
+    .result_count  (result_count)
   );
 
   mrs_load_control u_load_control (
diff -ruN a/rtl/mrs_apb_slave.sv b/rtl/mrs_apb_slave.sv
--- a/rtl/mrs_apb_slave.sv
+++ b/rtl/mrs_apb_slave.sv
@@ -19,13 +19,16 @@
   input  logic        push_ack,
   input  logic        push_error,
   input  logic        core_loaded,
-  input  logic        core_accepting
+  input  logic        core_accepting,
+  input  logic        core_busy,
+  input  logic [31:0] result_count
 );
 
   localparam logic [11:0] CTRL_ADDR = 12'h000;
   localparam logic [11:0] STATUS_ADDR = 12'h004;
   localparam logic [11:0] CFG_DATA_ADDR = 12'h008;
   localparam logic [11:0] INFO_ADDR = 12'h00C;
+  localparam logic [11:0] RESULTS_ADDR = 12'h010;
 
   localparam logic [2:0] ERROR_NONE = 3'd0;
   localparam logic [2:0] ERROR_ACCESS = 3'd1;
@@ -33,7 +36,8 @@
   localparam logic [2:0] ERROR_CORE_RESET = 3'd3;
   localparam logic [2:0] ERROR_OVERFLOW = 3'd4;
 
-  localparam logic [31:0] INFO_VALUE = {4'b0, 8'(TILES), 4'(LANES), 16'(CHAIN_WORDS)};
+  localparam int REVISION = 1;
+  localparam logic [31:0] INFO_VALUE = {4'(REVISION), 8'(TILES), 4'(LANES), 16'(CHAIN_WORDS)};
 
   typedef enum logic [1:0] {
     IDLE,
@@ -48,6 +52,9 @@
   logic        error_seen;
   logic        loaded_seen;
   logic        accepting_seen;
+  logic        busy_seen;
+  logic [31:0] result_gray_seen;
+  logic [31:0] results;
   logic [2:0]  error_cause;
   logic [2:0]  access_error;
   logic        push_start;
@@ -81,6 +88,33 @@
     .sync_out({accepting_seen, loaded_seen})
   );
 
+  // BUSY reads 1 until the core's value has crossed, so that no reset shows an idle core
+  mrs_sync #(
+    .RESET_VALUE(1'b1)
+  ) u_busy_sync (
+    .clk     (pclk),
+    .rst     (apb_reset),
+    .async_in(core_busy),
+    .sync_out(busy_seen)
+  );
+
+  // the result count crosses in Gray code, one bit changing at a time
+  mrs_sync #(
+    .WIDTH(32)
+  ) u_result_sync (
+    .clk     (pclk),
+    .rst     (apb_reset),
+    .async_in(result_count),
+    .sync_out(result_gray_seen)
+  );
+
+  always_comb begin
+    results[31] = result_gray_seen[31];
+    for (int i = 30; i >= 0; i--) begin
+      results[i] = results[i+1] ^ result_gray_seen[i];
+    end
+  end
+
   // decode
   // A transfer starts on psel alone, so an access left waiting through a reset is still answered.
   assign start = state == IDLE && apb_psel && !apb_pready;
@@ -98,7 +132,7 @@
         end
       end
       STATUS_ADDR: begin
-        read_data = {25'b0, error_cause, 1'b0, core_in_reset, accepting_seen, loaded_seen};
+        read_data = {25'b0, error_cause, busy_seen, core_in_reset, accepting_seen, loaded_seen};
         if (apb_pwrite) begin
           access_error = ERROR_ACCESS;
         end
@@ -119,6 +153,12 @@
         if (apb_pwrite) begin
           access_error = ERROR_ACCESS;
         end
+      end
+      RESULTS_ADDR: begin
+        read_data = results;
+        if (apb_pwrite) begin
+          access_error = ERROR_ACCESS;
+        end
       end
       default: begin
         access_error = ERROR_ACCESS;
diff -ruN a/rtl/mrs_core_status.sv b/rtl/mrs_core_status.sv
--- a/rtl/mrs_core_status.sv
+++ b/rtl/mrs_core_status.sv
@@ -0,0 +1,51 @@
+module mrs_core_status (
+  input  logic        clk_core,
+  input  logic        core_reset,
+  input  logic        queue_empty,
+  input  logic        serializer_idle,
+  input  logic        stack_empty,
+  input  logic        out_valid,
+  output logic        busy,
+  output logic [31:0] result_count
+);
+
+  logic        result_strobe;
+  logic        parity;
+  logic [31:0] lowest;
+  logic [31:0] flip;
+  logic [31:0] count_next;
+
+  // work held and results delivered, registered so that no logic reaches the pclk synchronizers
+  always_ff @(posedge clk_core) begin
+    if (core_reset) begin
+      busy <= 1'b0;
+      result_strobe <= 1'b0;
+    end else begin
+      busy <= !queue_empty || !serializer_idle || !stack_empty;
+      result_strobe <= out_valid;
+    end
+  end
+
+  // Gray increment: an even count flips bit 0, an odd one the bit above its lowest set bit,
+  // and the last code, with bit 31 alone set, wraps to zero
+  assign parity = ^result_count;
+  assign lowest = result_count & (~result_count + 1'b1);
+  assign flip = !parity ? 32'd1 : lowest[31] ? lowest : lowest << 1;
+  assign count_next = result_count ^ flip;
+
+  always_ff @(posedge clk_core) begin
+    if (core_reset) begin
+      result_count <= '0;
+    end else if (result_strobe) begin
+      result_count <= count_next;
+    end
+  end
+
+  // The pclk side samples each bit on its own, so a step may change only one bit.
+  always_ff @(posedge clk_core) begin
+    if (!core_reset) begin
+      assert (((result_count ^ count_next) & ((result_count ^ count_next) - 1'b1)) == '0);
+    end
+  end
+
+endmodule
