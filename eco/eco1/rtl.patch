--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -21,7 +21,9 @@
   output logic         sensor_write,
   output logic [2:0]   sensor_wdata,
   input  logic [2:0]   sensor_control,
-  input  logic [15:0]  sensor_status
+  input  logic [15:0]  sensor_status,
+
+  output logic [15:0]  pass_disable
 );
 
   // reg_clk side
@@ -52,6 +54,7 @@
   logic [15:0]   read_data_q;
   logic [15:0]   cfg_request_q;
   logic          sensor_write_q;
+  logic [15:0]   pass_disable_q;
 
   logic          quantum_access;
   logic          status_page;
@@ -134,6 +137,8 @@
       local_read = {13'd0, sensor_control};
     end else if (address_q == 12'h801) begin
       local_read = sensor_status;
+    end else if (address_q == 12'h802) begin
+      local_read = pass_disable_q;
     end else begin
       local_read = 16'd0;
     end
@@ -204,11 +209,21 @@
     end
   end
 
+  // pass disable, one bit per output
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      pass_disable_q <= 16'd0;
+    end else if (state_q == DECODE && write_q && address_q == 12'h802) begin
+      pass_disable_q <= wdata_q;
+    end
+  end
+
   assign cfg_request = cfg_request_q;
   assign cfg_write = write_q;
   assign cfg_address = quantum_access ? {1'b0, address_q[6:0]} : {5'd16, status_group[2:0] - 3'd1};
   assign cfg_wdata = wdata_q;
   assign sensor_write = sensor_write_q;
   assign sensor_wdata = wdata_q[2:0];
+  assign pass_disable = pass_disable_q;
 
 endmodule
--- a/rtl/lerici_sch.sv
+++ b/rtl/lerici_sch.sv
@@ -66,6 +66,7 @@
   logic [15:0]  cfg_wdata;
   logic [15:0]  cfg_done;
   logic [255:0] cfg_rdata;
+  logic [15:0]  pass_disable;
 
   logic         sensor_write;
   logic [2:0]   sensor_wdata;
@@ -181,6 +182,7 @@
       .cfg_wdata    (cfg_wdata),
       .cfg_done     (cfg_done[o]),
       .cfg_rdata    (cfg_rdata[16*o +: 16]),
+      .pass_disable (pass_disable[o]),
       .scan_en      (scan_en)
     );
 
@@ -277,7 +279,8 @@
     .sensor_write   (sensor_write),
     .sensor_wdata   (sensor_wdata),
     .sensor_control (sensor_control_bits),
-    .sensor_status  (sensor_status)
+    .sensor_status  (sensor_status),
+    .pass_disable   (pass_disable)
   );
 
   sensor_control u_sensor_control (
--- a/rtl/output_arbiter.sv
+++ b/rtl/output_arbiter.sv
@@ -21,6 +21,7 @@
   input  logic [15:0] cfg_wdata,
   output logic        cfg_done,
   output logic [15:0] cfg_rdata,
+  input  logic        pass_disable,
   input  logic        scan_en
 );
 
@@ -69,6 +70,8 @@
   // loop control
   logic        read_issued;
   logic        read_follower;
+  logic        follower_ready;
+  logic        follower_arrived;
   logic        follower_read_late;
   logic        pass_candidate;
   logic        pass;
@@ -155,6 +158,11 @@
 
   assign oldest_valid = parked_valid[0];
 
+  // While the pass is disabled the follower registers are dropped and a follower read is not
+  // loaded, so no pass is made and no head is taken from them.
+  assign follower_ready = follower_valid && !pass_disable;
+  assign follower_arrived = read_follower && !pass_disable;
+
   always_comb begin
     for (int k = 0; k < PARK_DEPTH; k++) begin
       parked_match[k] = parked_valid[k] && parked_queue[k] == msg_queue;
@@ -171,7 +179,7 @@
   end
 
   // parked queues are LISTED outside the list, so equal counts mean no LISTED queue in it
-  assign emptying = list_valid && !rebuild_active && listed_count == 8'(parked_count);
+  assign emptying = list_valid && !rebuild_active && listed_count == 8'(parked_count) && !(pass_disable && oldest_valid);
   assign unpark_now = emptying && oldest_valid;
 
   // register access decode
@@ -268,21 +276,21 @@
   assign head_kept = word_valid && word_address == head;
   assign word_present = read_issued || head_kept;
   assign link_fault = read_issued && link_double;
-  assign follower_held = follower_valid && follower_address == head_next;
+  assign follower_held = follower_ready && follower_address == head_next;
   assign follower_clean = !link_double && !credit_double;
 
   // A leaving head grants from the follower word. Both selects come from flops, so the decoded
   // SRAM data still meet a single mux before the grant registers.
   assign use_follower = head_leaving;
-  assign sram_select = use_follower ? read_follower : read_issued;
+  assign sram_select = use_follower ? follower_arrived : read_issued;
   assign register_credit = use_follower ? follower_credit : head_credit;
   assign credit_one = sram_select ? (credit_double || credit_corrected[11:0] == 12'd1) : register_credit == 12'd1;
   assign credit_short = sram_select ? (credit_double || credit_corrected[11:0] <= 12'd64) : register_credit <= 12'd64;
 
   assign loop_active = phase0 && list_valid && !rebuild_active && word_present;
-  assign pass_candidate = phase0 && list_valid && !rebuild_active && head_kept && head_leaving && head != tail && follower_listed && (read_follower || follower_held)
+  assign pass_candidate = phase0 && list_valid && !rebuild_active && head_kept && head_leaving && head != tail && follower_listed && (follower_arrived || follower_held)
                           && !(rejoin_now && tail == head_next && diagnostic_mask[10:6] != 5'd0);
-  assign pass = pass_candidate && (!read_follower || follower_clean);
+  assign pass = pass_candidate && (!follower_arrived || follower_clean);
   assign head_grant = loop_active && head_listed && !link_fault;
   assign grant_valid = head_grant || pass;
   assign removal_check = loop_active && head_leaving && !link_fault && !pass;
@@ -417,13 +425,13 @@
   assign loop_turn = phase3 && list_valid && !rebuild_active && (!emptying || unpark_now);
   assign target_head = unpark_now ? parked_queue[0] : head;
   assign target_kept = word_valid && word_address == target_head;
-  assign head_transfer = loop_turn && !target_kept && follower_valid && follower_address == target_head;
+  assign head_transfer = loop_turn && !target_kept && follower_ready && follower_address == target_head;
   assign target_next = target_kept ? head_next : follower_next;
 
   // the follower is read on the p3 edge when the head word is held, and otherwise on the p1 edge
   assign loop_read = loop_turn && !target_kept && !head_transfer;
   assign follower_read_early = loop_turn && (target_kept || head_transfer) && !unpark_now && head != tail
-                               && !(follower_valid && follower_address == target_next);
+                               && !(follower_ready && follower_address == target_next);
   assign follower_read_late = phase1 && list_valid && !rebuild_active && !emptying && head_kept && head != tail && !follower_held;
   assign follower_read = follower_read_early || follower_read_late;
   assign follower_fill = phase3 ? target_next : head_next;
@@ -576,8 +584,8 @@
   logic       head_from_follower;
   logic       link_hit;
 
-  assign head_from_sram = word_load || (pass && read_follower);
-  assign head_from_follower = head_transfer || (pass && !read_follower);
+  assign head_from_sram = word_load || (pass && follower_arrived);
+  assign head_from_follower = head_transfer || (pass && !follower_arrived);
 
   // the address compares come from flops, and the late pass and load only pick among them
   logic link_to_word;
@@ -669,8 +677,10 @@
       follower_valid <= 1'b0;
     end else if (!init_done || rebuild_start || emptying || pass || head_transfer || follower_read || follower_poison) begin
       follower_valid <= 1'b0;
-    end else if (read_follower) begin
+    end else if (follower_arrived) begin
       follower_valid <= follower_clean && !follower_spoiled;
+    end else begin
+      follower_valid <= follower_ready;
     end
   end
 
@@ -681,7 +691,7 @@
     end else if (follower_read) begin
       follower_fresh <= follower_link_hit;
       follower_spoiled <= follower_poison;
-    end else if (read_follower) begin
+    end else if (follower_arrived) begin
       follower_fresh <= 1'b0;
       follower_spoiled <= 1'b0;
     end
@@ -696,7 +706,7 @@
   always_ff @(posedge clk) begin
     if (follower_link_hit) begin
       follower_next <= link_value;
-    end else if (read_follower && !follower_fresh) begin
+    end else if (follower_arrived && !follower_fresh) begin
       follower_next <= link_corrected;
     end
   end
@@ -705,7 +715,7 @@
     if (follower_credit_hit) begin
       follower_credit <= credit_value[11:0];
       follower_quantum <= credit_value[23:12];
-    end else if (read_follower) begin
+    end else if (follower_arrived) begin
       follower_credit <= credit_corrected[11:0];
       follower_quantum <= credit_corrected[23:12];
     end
@@ -795,7 +805,7 @@
   logic follower_checked;
 
   assign head_checked = loop_active && read_issued;
-  assign follower_checked = read_follower && follower_clean;
+  assign follower_checked = follower_arrived && follower_clean;
 
   always_ff @(posedge clk) begin
     if (reset) begin
