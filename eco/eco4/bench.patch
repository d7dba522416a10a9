--- a/tests/unit/output_arbiter_tb.sv
+++ b/tests/unit/output_arbiter_tb.sv
@@ -569,6 +569,22 @@
     end
   endtask
 
+  // cycle and phase of the edge that takes a message from the staging fifo, or -1 after 64 cycles
+  task automatic wait_taken(input logic [7:0] data, output int taken, output logic [1:0] phase);
+    taken = -1;
+    phase = 2'd0;
+    #0.1;
+    for (int k = 0; k < 64 && taken < 0; k++) begin
+      if (msg_pop && msg_data == data) begin
+        taken = cycle;
+        phase = cell_phase;
+      end else begin
+        @(negedge clk);
+        #0.1;
+      end
+    end
+  endtask
+
   localparam logic [6:0] QA = 7'h11;
   localparam logic [6:0] QB = 7'h05;
   localparam logic [6:0] QC = 7'h40;
@@ -589,6 +605,10 @@
   localparam logic [6:0] QR = 7'h35;
   localparam logic [6:0] QL1 = 7'h31;
   localparam logic [6:0] QL2 = 7'h32;
+  localparam logic [6:0] QQ = 7'h27;
+  localparam logic [6:0] QW = 7'h48;
+  localparam logic [6:0] QX = 7'h66;
+  localparam logic [6:0] QY = 7'h1c;
 
   logic [15:0] value;
   int          start;
@@ -604,6 +624,11 @@
   logic [6:0]  random_queue [6];
   logic [15:0] uncorrectable;
   logic        announced [6];
+  int          taken;
+  int          taken_next;
+  logic [1:0]  taken_phase;
+  logic [6:0]  parked_first;
+  logic [6:0]  parked_second;
 
   initial begin
     check_codecs();
@@ -950,27 +975,39 @@
       errors++;
     end
 
-    // list of one: a non-empty message for the head being removed waits one cycle, then appends it
+    // List of one with quantum 1 and nothing parked. The empty message of the head acts on the p3 edge,
+    // the list is emptied on the next p0 edge, and a non-empty message for the old head in p2 is
+    // taken on that edge and appends it, to be granted at the next p0.
+    write_quantum(QL, 16'd1);
     entry = -1;
     while (entry < 0) begin
       @(negedge clk);
-      if (cell_phase == 2'd3 && log_count > 0 && log_queue[log_count - 1] == QL && !log_last[log_count - 1]) begin
+      if (cell_phase == 2'd3 && log_count > 0 && log_queue[log_count - 1] == QL && dut.head == QL && dut.tail == QL
+          && dut.parked_valid == '0) begin
         entry = log_count;
       end
     end
     fifo[fifo_count] = {1'b0, QL};
     fifo_count = fifo_count + 1;
+    wait_taken({1'b0, QL}, taken, taken_phase);
+    if (taken_phase != 2'd3) begin
+      $display("ERROR emptied head: empty message taken in p%0d, expected p3", taken_phase);
+      errors++;
+    end
     repeat (3) @(negedge clk);
     fifo[fifo_count] = {1'b1, QL};
     fifo_count = fifo_count + 1;
-    #0.1;
-    if (msg_pop) begin
-      $display("ERROR message for the removed head taken in p2");
+    pushed = cycle;
+    wait_taken({1'b1, QL}, taken, taken_phase);
+    if (taken - pushed != 0) begin
+      $display("ERROR emptied head: non-empty message taken in p%0d, %0d cycles after it came in p2, expected 0",
+               taken_phase, taken - pushed);
       errors++;
     end
     wait_grants(1);
-    if (log_queue[entry] != QL || !log_first[entry] || !log_last[entry]) begin
-      $display("ERROR append after removal: grant %h first %b last %b", log_queue[entry], log_first[entry], log_last[entry]);
+    if (log_queue[entry] != QL || !log_first[entry] || !log_last[entry] || log_cycle[entry] - pushed != 4) begin
+      $display("ERROR emptied head appended again: grant %h first %b last %b %0d cycles after the message came, expected 4",
+               log_queue[entry], log_first[entry], log_last[entry], log_cycle[entry] - pushed);
       errors++;
     end
     push(1'b0, QL);
@@ -2100,6 +2137,126 @@
     push(1'b0, QB);
     wait_empty();
 
+    // Three queues of quantum 1 rotate, so after every p2 edge one queue H is head and tail and two
+    // are parked. The empty message of H acts on the p3 edge, and the emptying on the next p0 edge
+    // makes the oldest parked queue P head and tail. A message in p2 for P (round 0) or for the
+    // other parked queue Q (round 1) is taken on that edge. In round 0 P becomes LEAVING, the list is
+    // emptied on the p3 edge and Q is granted at the next p0.
+    write_quantum(QH, 16'd1);
+    write_quantum(QP, 16'd1);
+    write_quantum(QQ, 16'd1);
+    for (int round = 0; round < 2; round++) begin
+      push(1'b1, QH);
+      push(1'b1, QP);
+      push(1'b1, QQ);
+      wait_grants(4);
+      wait_phase(2'd3);
+      while (!(dut.head == dut.tail && dut.parked_valid == 2'b11 && dut.listed[dut.head])) begin
+        wait_phase(2'd3);
+      end
+      lead_queue = dut.head;
+      parked_first = dut.parked_queue[0];
+      parked_second = dut.parked_queue[1];
+      fifo[fifo_count] = {1'b0, lead_queue};
+      fifo_count = fifo_count + 1;
+      wait_taken({1'b0, lead_queue}, taken, taken_phase);
+      if (taken_phase != 2'd3) begin
+        $display("ERROR unparked head, round %0d: empty message of the head taken in p%0d, expected p3", round, taken_phase);
+        errors++;
+      end
+      repeat (3) @(negedge clk);
+      if (dut.head != parked_first || !dut.parked_valid[0] || dut.parked_queue[0] != parked_second) begin
+        $display("ERROR unparked head, round %0d: head %h, parked %b %h, expected head %h and %h parked", round,
+                 dut.head, dut.parked_valid, dut.parked_queue[0], parked_first, parked_second);
+        errors++;
+      end
+      entry = log_count;
+      fifo[fifo_count] = {1'b0, round == 0 ? parked_first : parked_second};
+      fifo_count = fifo_count + 1;
+      pushed = cycle;
+      wait_taken({1'b0, round == 0 ? parked_first : parked_second}, taken, taken_phase);
+      if (taken - pushed != 0) begin
+        $display("ERROR unparked head, round %0d: message for %s taken in p%0d, %0d cycles after it came in p2, expected 0",
+                 round, round == 0 ? "the new head" : "the parked queue", taken_phase, taken - pushed);
+        errors++;
+      end
+      wait_grants(1);
+      if (log_queue[entry] != (round == 0 ? parked_second : parked_first) || log_cycle[entry] - pushed != 4) begin
+        $display("ERROR unparked head, round %0d: next grant %h %0d cycles after the message came, expected %h after 4", round,
+                 log_queue[entry], log_cycle[entry] - pushed, round == 0 ? parked_second : parked_first);
+        errors++;
+      end
+      empty_all();
+      cells(1);
+    end
+
+    // X of quantum 2 and Y and W of quantum 1 rotate. The turn of X ends in p2 of cell s, X is
+    // parked behind W and the head moves to Y, which is LEAVING, so the p3 edge empties the list
+    // and makes W head. The empty message of X is taken on that edge and takes X out of the parking.
+    // The empty message of W then acts at p0 of s + 1, the list is emptied on the p1 edge, and Z,
+    // held there, is appended on the p2 edge and granted at p0 of s + 2.
+    write_quantum(QX, 16'd2);
+    write_quantum(QY, 16'd1);
+    write_quantum(QW, 16'd1);
+    push(1'b1, QX);
+    push(1'b1, QY);
+    push(1'b1, QW);
+    wait_phase(2'd1);
+    while (!(dut.head == QX && dut.tail == QY && dut.parked_valid == 2'b01 && dut.parked_queue[0] == QW && grant_last
+             && (|grant_onehot) && {grant_input, grant_class} == QX)) begin
+      wait_phase(2'd1);
+    end
+    fifo[fifo_count] = {1'b0, QY};
+    fifo_count = fifo_count + 1;
+    wait_phase(2'd3);
+    if (dut.head != QY || !dut.leaving[QY] || dut.parked_valid != 2'b11 || dut.parked_queue[0] != QW || dut.parked_queue[1] != QX) begin
+      $display("ERROR parked queue emptied: set-up not reached, head %h parked %b", dut.head, dut.parked_valid);
+      errors++;
+    end
+    count_before = log_count;
+    fifo[fifo_count] = {1'b0, QX};
+    fifo[fifo_count + 1] = {1'b0, QW};
+    fifo[fifo_count + 2] = {1'b1, QZ};
+    fifo_count = fifo_count + 3;
+    start = cycle;
+    wait_taken({1'b0, QX}, taken, taken_phase);
+    if (taken - start != 0) begin
+      $display("ERROR parked queue emptied: empty message of X taken in p%0d, %0d cycles after p3, expected 0",
+               taken_phase, taken - start);
+      errors++;
+    end
+    @(negedge clk);
+    if (dut.head != QW || dut.parked_valid != '0 || dut.listed[QX]) begin
+      $display("ERROR parked queue emptied: after p3 head %h, parked %b, X LISTED %b", dut.head, dut.parked_valid, dut.listed[QX]);
+      errors++;
+    end
+    wait_taken({1'b0, QW}, taken_next, taken_phase);
+    if (taken_next - start != 1) begin
+      $display("ERROR parked queue emptied: empty message of W taken in p%0d, %0d cycles after p3, expected 1",
+               taken_phase, taken_next - start);
+      errors++;
+    end
+    wait_taken({1'b1, QZ}, taken, taken_phase);
+    if (taken - start != 3) begin
+      $display("ERROR parked queue emptied: message of Z taken in p%0d, %0d cycles after p3, expected 3", taken_phase, taken - start);
+      errors++;
+    end
+    entry = -1;
+    for (int k = 0; k < 64 && entry < 0; k++) begin
+      @(negedge clk);
+      entry = find_accepted(count_before, QZ);
+    end
+    if (entry < 0) begin
+      $display("ERROR parked queue emptied: Z not granted");
+      errors++;
+    end else if (!log_first[entry] || log_cycle[entry] - start != 7) begin
+      $display("ERROR parked queue emptied: first grant of Z %0d cycles after p3, first %b, expected 7", log_cycle[entry] - start,
+               log_first[entry]);
+      errors++;
+    end
+    push(1'b0, QZ);
+    wait_empty();
+
     errors += invariant_errors;
 
     if (errors == 0) begin
