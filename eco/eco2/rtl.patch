--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -54,6 +54,8 @@
   logic [15:0]   read_data_q;
   logic [15:0]   cfg_request_q;
   logic          sensor_write_q;
+  logic          cut_off_q;
+  logic          cut_off;
   logic [15:0]   pass_disable_q;
 
   logic          quantum_access;
@@ -154,14 +156,21 @@
   end
 
   // access sequence on clk
+  // A request level seen low before the access completes means that a reg_clk reset cut the
+  // access off. It still completes, but raises no done level, because the host side may already
+  // hold the level of its next access and would take the done level as that access's end.
+  assign cut_off = cut_off_q | ~request_sync;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       state_q <= IDLE;
       done_level_q <= 1'b0;
       cfg_request_q <= 16'd0;
       sensor_write_q <= 1'b0;
+      cut_off_q <= 1'b0;
     end else begin
       sensor_write_q <= 1'b0;
+      cut_off_q <= 1'b0;
       case (state_q)
         IDLE: begin
           if (request_sync && init_done && !done_level_q) begin
@@ -169,20 +178,30 @@
           end
         end
         DECODE: begin
+          cut_off_q <= cut_off;
           if (arbiter_access) begin
             cfg_request_q <= output_select;
             state_q <= WAIT_ARBITER;
           end else begin
             sensor_write_q <= write_q & (address_q == 12'h800);
-            done_level_q <= 1'b1;
-            state_q <= DONE;
+            if (cut_off) begin
+              state_q <= IDLE;
+            end else begin
+              done_level_q <= 1'b1;
+              state_q <= DONE;
+            end
           end
         end
         WAIT_ARBITER: begin
+          cut_off_q <= cut_off;
           if (|(cfg_done & cfg_request_q)) begin
             cfg_request_q <= 16'd0;
-            done_level_q <= 1'b1;
-            state_q <= DONE;
+            if (cut_off) begin
+              state_q <= IDLE;
+            end else begin
+              done_level_q <= 1'b1;
+              state_q <= DONE;
+            end
           end
         end
         default: begin
