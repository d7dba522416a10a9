--- a/rtl/lerici_sch.sv
+++ b/rtl/lerici_sch.sv
@@ -27,6 +27,7 @@
 
   logic        clk_reset_n;
   logic        reg_reset_n;
+  logic        clk_reset_copy_n;
   logic        reset;
   logic        reg_reset;
   logic [1:0]  cell_phase;
@@ -94,6 +95,13 @@
     .reset_n_out (reg_reset_n)
   );
 
+  // the clk reset as the register port's reg_clk side sees it
+  reset_sync u_clk_reset_copy (
+    .clk         (reg_clk),
+    .reset_n_in  (rst_n),
+    .reset_n_out (clk_reset_copy_n)
+  );
+
   assign reset = ~clk_reset_n;
   assign reg_reset = ~reg_reset_n;
 
@@ -261,6 +269,7 @@
   register_port u_register_port (
     .reg_clk        (reg_clk),
     .reg_reset      (reg_reset),
+    .clk_reset_copy_n (clk_reset_copy_n),
     .reg_req        (reg_req),
     .reg_write      (reg_write),
     .reg_addr       (reg_addr),
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -1,6 +1,7 @@
 module register_port (
   input  logic         reg_clk,
   input  logic         reg_reset,
+  input  logic         clk_reset_copy_n,
   input  logic         reg_req,
   input  logic         reg_write,
   input  logic [11:0]  reg_addr,
@@ -36,6 +37,8 @@
   logic        done_sync;
   logic        host_start;
   logic        host_finish;
+  logic        done_fresh_q;
+  logic        finish_q;
 
   // clk side
   typedef enum logic [1:0] {
@@ -78,7 +81,30 @@
 
   // a new access starts only once the clk side has dropped its done level
   assign host_start = reg_req & ~request_level_q & ~ack_q & ~done_sync;
-  assign host_finish = request_level_q & done_sync;
+
+  // A done level raised before a clk reset must never finish an access. The reg_clk copy of
+  // that reset clears the flag, and a low of done_sync sets it again only on an edge at which
+  // the copy was already released, since u_done_sync can still carry the old level then.
+  always_ff @(posedge reg_clk or negedge clk_reset_copy_n) begin
+    if (!clk_reset_copy_n) begin
+      done_fresh_q <= 1'b0;
+    end else if (!done_sync) begin
+      done_fresh_q <= 1'b1;
+    end
+  end
+
+  // The copy's assertion reaches this register alone, and the acknowledge, the fall of the
+  // request level and the read data all follow from it, so a finish on the edge that meets
+  // the fall of rst_n is taken whole or not at all.
+  assign host_finish = request_level_q & done_sync & done_fresh_q & ~finish_q;
+
+  always_ff @(posedge reg_clk) begin
+    if (reg_reset) begin
+      finish_q <= 1'b0;
+    end else begin
+      finish_q <= host_finish;
+    end
+  end
 
   always_ff @(posedge reg_clk) begin
     if (reg_reset) begin
@@ -87,10 +113,10 @@
     end else begin
       if (host_start) begin
         request_level_q <= 1'b1;
-      end else if (host_finish) begin
+      end else if (finish_q) begin
         request_level_q <= 1'b0;
       end
-      if (host_finish) begin
+      if (finish_q) begin
         ack_q <= 1'b1;
       end else if (!reg_req) begin
         ack_q <= 1'b0;
@@ -104,7 +130,7 @@
       host_address_q <= reg_addr;
       host_wdata_q <= reg_wdata;
     end
-    if (host_finish) begin
+    if (finish_q) begin
       host_rdata_q <= read_data_q;
     end
   end
