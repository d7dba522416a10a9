--- a/rtl/output_arbiter.sv
+++ b/rtl/output_arbiter.sv
@@ -204,6 +204,7 @@
   logic hold_for_removal;
   logic hold_for_rejoin;
   logic hold_for_pass;
+  logic hold_for_emptying;
   logic msg_apply;
   logic append_now;
 
@@ -220,7 +221,10 @@
   // a head that may be passed on this p0 edge keeps its message waiting one cycle as well
   assign hold_for_pass = msg_queue == head && pass_candidate;
 
-  assign msg_pop = msg_valid && init_done && !rebuild_active && !emptying && !hold_for_removal && !hold_for_rejoin && !hold_for_pass && (!needs_append || append_slot);
+  // an emptying keeps a non-empty message waiting, and one for the parked queue that becomes head
+  assign hold_for_emptying = emptying && (msg_nonempty || (unpark_now && msg_queue == parked_queue[0]));
+
+  assign msg_pop = msg_valid && init_done && !rebuild_active && !hold_for_emptying && !hold_for_removal && !hold_for_rejoin && !hold_for_pass && (!needs_append || append_slot);
   assign msg_apply = msg_pop && !msg_protocol_error;
   assign append_now = msg_pop && needs_append;
 
@@ -736,7 +740,7 @@
       if (phase0) begin
         granted_cell <= grant_valid;
         grant_live <= grant_valid;
-        removal_pending <= removal_check;
+        removal_pending <= removal_check && !emptying;
         write_back <= loop_active && !link_fault;
       end else begin
         if (phase2) begin
