--- a/tb/lerici_sch_tb.sv
+++ b/tb/lerici_sch_tb.sv
@@ -406,6 +406,7 @@
       latency_shared_max = max2(latency_shared_max, latency);
       latency_shared_count++;
     end
+    record_disabled_latency(output_port, latency);
   endfunction
 
   // accepted grant of one slot
@@ -1546,6 +1547,7 @@
       fail($sformatf("only %0d messages met the latency condition", latency_count));
     $display("FIGURE empty_list_latency_cycles %0d", latency_max);
     $display("FIGURE empty_list_latency_shared_input_cycles %0d", latency_shared_max);
+    latency_disabled();
   endtask
 
   // random traffic
@@ -2048,7 +2050,7 @@
     register_write(12'h801, 16'h8fff);
     expect_register(12'h810, 0, "write to a read-only counter");
     expect_register(12'h85f, 0, "write to a read-only counter");
-    expect_register(12'h802, 0, "unused address");
+    expect_register(12'h803, 0, "unused address");
     expect_register(12'h80f, 0, "unused address");
     expect_register(12'h860, 0, "unused address");
     expect_register(12'h8ff, 0, "unused address");
@@ -2122,6 +2124,7 @@
     trim_cells(2);
     drain(2000);
     expect_counters_clear("register test");
+    pass_disable_register();
   endtask
 
   // clk-domain reset in mid-traffic
@@ -2913,6 +2916,7 @@
     end
 
     expect_counters_clear("small lists");
+    small_lists_disabled();
   endtask
 
   // accept pickers against their tiers
@@ -3127,6 +3131,456 @@
     expect_counters_clear("picker");
   endtask
 
+  // pass disable register, bit o for output o
+  // A written bit acts from some clk edge inside the access, so a bit that changes counts as
+  // unknown until the access has ended.
+  logic [15:0] pass_disable_bits = '0;
+  int pass_disable_since [PORTS] = '{default: 0};
+  int disabled_latency_max = 0;
+  int disabled_latency_count = 0;
+
+  function automatic bit disabled_since(int output_port, int since);
+    return pass_disable_bits[output_port] && pass_disable_since[output_port] <= since;
+  endfunction
+
+  task automatic write_pass_disable(input logic [15:0] bits);
+    for (int o = 0; o < PORTS; o++)
+      if (bits[o] != pass_disable_bits[o])
+        pass_disable_since[o] = FOREVER;
+    register_write(12'h802, bits);
+    for (int o = 0; o < PORTS; o++)
+      if (bits[o] != pass_disable_bits[o]) begin
+        pass_disable_bits[o] = bits[o];
+        pass_disable_since[o] = cycle;
+      end
+  endtask
+
+  function automatic void record_disabled_latency(int output_port, int latency);
+    if (latency_shared[output_port] == 0 && disabled_since(output_port, latency_start[output_port])) begin
+      disabled_latency_max = max2(disabled_latency_max, latency);
+      disabled_latency_count++;
+    end
+  endfunction
+
+  // The cells from trace index start on: q is never granted, only the cell at idle_at is idle (none
+  // for -1), and the grants of the others repeat with the given period.
+  function automatic void check_turns(string what, int q, int start, int count, int idle_at, int period);
+    int granted [TRACE_DEPTH];
+    int size;
+    string problem;
+    if (start < 0 || start + count > trace_count) begin
+      fail($sformatf("%s: %0d cells traced, %0d needed", what, trace_count, start + count));
+      return;
+    end
+    size = 0;
+    problem = "";
+    for (int n = start; n < start + count && problem == ""; n++) begin
+      if (trace_queue[n] < 0 && n - start != idle_at)
+        problem = $sformatf("idle cell at cycle %0d", trace_edge[n]);
+      else if (trace_queue[n] >= 0 && n - start == idle_at)
+        problem = $sformatf("%s granted at cycle %0d, expected an idle cell", queue_name(trace_queue[n]), trace_edge[n]);
+      else if (trace_queue[n] >= 0 && trace_queue[n] == q)
+        problem = $sformatf("%s granted again at cycle %0d", queue_name(q), trace_edge[n]);
+      else if (trace_queue[n] >= 0) begin
+        if (size >= period && trace_queue[n] != granted[size - period])
+          problem = $sformatf("%s granted at cycle %0d, expected %s", queue_name(trace_queue[n]), trace_edge[n],
+                              queue_name(granted[size - period]));
+        for (int k = 1; k < period && k <= size && problem == ""; k++)
+          if (granted[size - k] == trace_queue[n])
+            problem = $sformatf("%s granted again at cycle %0d within %0d cells", queue_name(trace_queue[n]), trace_edge[n], period);
+        granted[size] = trace_queue[n];
+        size++;
+      end
+    end
+    if (problem != "")
+      fail($sformatf("%s: %s (input.class@cycle:%s)", what, problem, trace_text(start - 1, count + 1)));
+  endfunction
+
+  // grant share of outputs whose bit is set, each with a backlogged queue
+  bit share_on = 1'b0;
+  int share_cells [PORTS];
+  int share_grants [PORTS];
+  int clear_cells [PORTS];
+  int clear_grants [PORTS];
+
+  always @(negedge clk)
+    if (share_on && phase_known && (cycle - 1) % CELL_CYCLES == grant_phase)
+      for (int o = 0; o < PORTS; o++)
+        if (disabled_since(o, cycle - 1 - 2 * CELL_CYCLES)) begin
+          share_cells[o]++;
+          share_grants[o] += int'(xbar_setting[5 * o + 4]);
+        end else if (!pass_disable_bits[o] && pass_disable_since[o] <= cycle - 1 - 2 * CELL_CYCLES) begin
+          clear_cells[o]++;
+          clear_grants[o] += int'(xbar_setting[5 * o + 4]);
+        end
+
+  task automatic small_lists_disabled();
+    int a;
+    int b;
+    int o;
+    int other;
+    int put;
+    int first;
+    int outputs [4];
+    logic [15:0] mask;
+    real pct;
+    real share_min;
+    real clear_min;
+
+    // stale entries ahead of a backlogged queue, as above, with the pass disabled on output 0
+    write_pass_disable(16'h0001);
+    a = queue_index(0, 15, 7);
+    @(negedge clk);
+    for (int i = 0; i < PORTS; i++)
+      for (int c = 0; c < CLASSES; c++)
+        if (queue_index(0, i, c) != a)
+          add_cells(0, i, c, 1);
+    add_cells(0, 15, 7, 8);
+    idle_output = 0;
+    idle_cells = 0;
+    wait_grants(a, 2, 4000);
+    idle_output = -1;
+    watch_queue = -1;
+    drain(2000);
+    $display("small_lists, pass disabled: second grant of %s %0d cells after its first, %0d of them idle",
+             queue_name(a), (watch_last - watch_first) / CELL_CYCLES, idle_cells);
+    $display("FIGURE stale_entry_idle_cells_disabled %0d", idle_cells);
+    if (idle_cells == 0)
+      fail("stale entries with the pass disabled cost no idle cell, so the case did not leave stale entries");
+
+    // Three queues of quantum 1, one drained with a late empty message. With the bit set a list
+    // whose only LISTED queues are parked is not emptied, so from the rejoin on the LEAVING entry
+    // costs one idle cell at the head. Clearing the bit brings back the emptying.
+    o = 12;
+    a = queue_index(o, 9, 4);
+    @(negedge clk);
+    add_cells(o, 2, 0, 100000);
+    run_cycles(20);
+    @(negedge clk);
+    add_cells(o, 6, 1, 100000);
+    run_cycles(60);
+
+    // Four queues of quantum 1 on output 11, run beside the three: with the bit set a LEAVING head
+    // is not passed and costs one idle cell.
+    other = 11;
+    b = queue_index(other, 6, 0);
+    @(negedge clk);
+    add_cells(other, 9, 2, 100000);
+    @(negedge clk);
+    add_cells(other, 12, 5, 100000);
+    @(negedge clk);
+    add_cells(other, 1, 3, 100000);
+    run_cycles(80);
+
+    for (int round = 0; round < 3; round++) begin
+      mask = round == 1 ? 16'h1801 : 16'h0000;
+      write_pass_disable(mask);
+      run_cycles(20);
+      for (int delay = 4; delay <= 9; delay++) begin
+        trace_start(o);
+        drain_late(a, delay, put);
+        trace_wait(trace_count + 8);
+        first = trace_find(a, 0);
+        if (first < 0 || trace_edge[first] != put)
+          fail($sformatf("output %0d, bit %0b, message %0d cycles after the last grant: grant of %s at cycle %0d not traced",
+                         o, mask[o], delay, queue_name(a), put));
+        else
+          check_turns($sformatf("output %0d, three queues, bit %0b, empty message handled %0d cycles after the last grant", o, mask[o], delay),
+                      a, first + 1, 6, (mask[o] ? delay >= 6 : delay == 9) ? 2 : -1, 2);
+        run_cycles(40);
+      end
+      for (int delay = 4; delay <= 13; delay++) begin
+        trace_start(other);
+        drain_late(b, delay, put);
+        trace_wait(trace_count + 12);
+        first = trace_find(b, 0);
+        if (first < 0 || trace_edge[first] != put)
+          fail($sformatf("output %0d, bit %0b, message %0d cycles after the last grant: grant of %s at cycle %0d not traced",
+                         other, mask[other], delay, queue_name(b), put));
+        else
+          check_turns($sformatf("output %0d, leaving head, bit %0b, empty message handled %0d cycles after the last grant", other, mask[other], delay),
+                      b, first + 1, 12, mask[other] && delay >= 6 ? 3 : -1, 3);
+        run_cycles(40);
+      end
+    end
+    for (int i = 0; i < PORTS; i++)
+      for (int c = 0; c < CLASSES; c++) begin
+        trim_queue(queue_index(o, i, c));
+        trim_queue(queue_index(other, i, c));
+      end
+    drain(600);
+
+    // Lists that drain and refill on four outputs, each beside one backlogged queue, while their bits
+    // are switched in both directions. The one-cell queues of an output come from three inputs that
+    // serve at most one other output, so no grant is refused and every cell not lost to a stale entry
+    // is granted. The share is taken only where the bit has been stable for two cells or more.
+    outputs = '{1, 5, 10, 14};
+    for (int k = 0; k < 4; k++) begin
+      write_quantum(queue_index(outputs[k], outputs[k], 6), 1);
+      add_cells(outputs[k], outputs[k], 6, 100000);
+    end
+    for (int o = 0; o < PORTS; o++) begin
+      share_cells[o] = 0;
+      share_grants[o] = 0;
+      clear_cells[o] = 0;
+      clear_grants[o] = 0;
+    end
+    run_cycles(200);
+    share_on = 1'b1;
+    for (int step = 0; step < 12; step++) begin
+      mask = '0;
+      for (int k = 0; k < 4; k++)
+        mask[outputs[k]] = (step + k) % 3 != 0;
+      fork
+        write_pass_disable(mask);
+        repeat (500 / CELL_CYCLES) begin
+          @(negedge clk);
+          for (int k = 0; k < 4; k++)
+            if ($urandom_range(99, 0) < 40) begin
+              int i;
+              int class_id;
+              i = (outputs[k] + $urandom_range(3, 1)) % PORTS;
+              class_id = $urandom_range(5, 0);
+              if (cells[queue_index(outputs[k], i, class_id)] == 0)
+                add_cells(outputs[k], i, class_id, 1);
+            end
+          repeat (CELL_CYCLES - 1) @(negedge clk);
+        end
+      join
+    end
+    share_on = 1'b0;
+    write_pass_disable(16'h0000);
+    for (int k = 0; k < 4; k++)
+      trim_queue(queue_index(outputs[k], outputs[k], 6));
+    drain(4000);
+    share_min = 100.0;
+    clear_min = 100.0;
+    for (int k = 0; k < 4; k++) begin
+      o = outputs[k];
+      if (share_cells[o] == 0 || clear_cells[o] == 0) begin
+        fail($sformatf("output %0d: %0d cells with the bit set, %0d clear", o, share_cells[o], clear_cells[o]));
+        continue;
+      end
+      pct = 100.0 * share_grants[o] / share_cells[o];
+      if (pct < share_min)
+        share_min = pct;
+      pct = 100.0 * clear_grants[o] / clear_cells[o];
+      if (pct < clear_min)
+        clear_min = pct;
+      $display("small_lists, pass disabled: output %0d granted %0d of %0d cells with the bit set, %0d of %0d with it clear",
+               o, share_grants[o], share_cells[o], clear_grants[o], clear_cells[o]);
+    end
+    $display("FIGURE output_grant_pct_disabled_min %0.2f", share_min);
+    $display("small_lists: lowest grant share %0.2f%% with the bit clear", clear_min);
+    expect_counters_clear("small lists, pass disabled");
+  endtask
+
+  // first grants with the pass disabled
+  task automatic latency_disabled();
+    int o;
+    int h;
+    int g1;
+    int g2;
+    int target;
+    int granted_g1;
+    int granted_g2;
+    int put;
+    int transfer;
+    int latency;
+    int checked;
+    logic [15:0] mask;
+
+    disabled_latency_max = 0;
+    disabled_latency_count = 0;
+    write_pass_disable(16'hffff);
+
+    // stale LEAVING entries ahead of a new message, as above
+    for (int round = 0; round < 3; round++) begin
+      bit busy;
+      o = 7 + round;
+      @(negedge clk);
+      for (int i = 0; i < 10; i++)
+        add_cells(o, i, round, 1);
+      while (total_cells > 0)
+        @(posedge clk);
+      do begin
+        @(negedge clk);
+        busy = 1'b0;
+        for (int i = 0; i < 10; i++)
+          if (pending_count[i] > 0 || req_valid[i])
+            busy = 1'b1;
+      end while (busy || cycle + 2 < pend_until[o] + round);
+      checked = disabled_latency_count;
+      add_cells(o, 12, 7, 2);
+      run_cycles(200);
+      if (disabled_latency_count != checked + 1)
+        fail($sformatf("message behind stale entries of output %0d with the pass disabled was not measured", o));
+    end
+
+    // List H (head, credit left), G1 and G2 (LEAVING). The empty message of H is handled after its
+    // last grant and a message for C one edge later. A list with nothing parked is still emptied, so
+    // C is granted as from an empty list.
+    o = 3;
+    h = queue_index(o, 4, 2);
+    g1 = queue_index(o, 6, 1);
+    g2 = queue_index(o, 9, 5);
+    target = queue_index(o, 11, 3);
+    for (int round = 0; round < 2; round++) begin
+      write_pass_disable(round == 0 ? 16'hffff : 16'h0000);
+      write_quantum(h, 8);
+      granted_g1 = grant_count[g1];
+      granted_g2 = grant_count[g2];
+      @(negedge clk);
+      add_cells(o, 4, 2, 100);
+      wait_grants(h, 1, 100);
+      add_cells(o, 6, 1, 1);
+      add_cells(o, 9, 5, 1);
+      while (!last_nonempty[g1] || !last_nonempty[g2])
+        @(negedge clk);
+      run_cycles(4);
+      @(negedge clk);
+      for (int n = 0; n < 2; n++) begin
+        int g;
+        g = n == 0 ? g1 : g2;
+        total_cells -= cells[g];
+        cells[g] = 0;
+        push_message((g / 8) % 16, {1'b0, 1'b0, 4'(o), 3'(g % 8)});
+      end
+      while (last_nonempty[g1] || last_nonempty[g2])
+        @(negedge clk);
+      total_cells -= cells[h] - 1;
+      cells[h] = 1;
+      while (cells[h] > 0)
+        @(negedge clk);
+      put = last_accept[h];
+      link_hold[11] = put + 3;
+      add_cells(o, 11, 3, 1);
+      transfer = put + 3;
+      watch_queue = target;
+      watch_grants = 0;
+      while (cycle < put + 40 && watch_grants == 0)
+        @(negedge clk);
+      link_hold[11] = 0;
+      latency = watch_first - transfer;
+      $display("latency, bit %0d: H credit %0d at its last grant, H empty at cycle %0d, C at %0d, C granted after %0d cycles",
+               round == 0, credit[h], last_time[h], last_time[target], watch_grants == 0 ? -1 : latency);
+      if (grant_count[g1] != granted_g1 || grant_count[g2] != granted_g2 || !credit_known[h] || credit[h] == quantum[h])
+        fail($sformatf("list H, G1, G2 on output %0d: set-up not reached (G1 %0d grants, G2 %0d, credit of H %0d)",
+                       o, grant_count[g1] - granted_g1, grant_count[g2] - granted_g2, credit[h]));
+      if (last_time[h] != put + 2 || last_time[target] != put + 3)
+        fail($sformatf("list H, G1, G2 on output %0d: messages transferred at cycles %0d and %0d, expected %0d and %0d",
+                       o, last_time[h], last_time[target], put + 2, put + 3));
+      if (watch_grants == 0 || latency > latency_bound)
+        fail($sformatf("list H, G1, G2 on output %0d, bit %0d: C granted after %0d cycles (limit %0d)",
+                       o, round == 0, watch_grants == 0 ? -1 : latency, latency_bound));
+      if (round == 0)
+        disabled_latency_max = max2(disabled_latency_max, latency);
+      watch_queue = -1;
+      drain(600);
+    end
+
+    // sparse random traffic, the bits of several outputs switched in both directions
+    write_pass_disable(16'hffff);
+    traffic_rate = 4;
+    traffic_burst = 3;
+    traffic_cap = 6;
+    traffic_on = 1'b1;
+    for (int step = 0; step < 8; step++) begin
+      mask = 16'hffff;
+      for (int k = 0; k < 4; k++)
+        mask[(5 * step + 3 * k) % PORTS] = 1'b0;
+      write_pass_disable(mask);
+      run_cycles(1200);
+    end
+    drain(4000);
+    write_pass_disable(16'h0000);
+    $display("latency, pass disabled: %0d qualifying messages checked", disabled_latency_count);
+    if (disabled_latency_count < 20)
+      fail($sformatf("only %0d messages met the latency condition with the pass disabled", disabled_latency_count));
+    $display("FIGURE empty_list_latency_disabled_cycles %0d", disabled_latency_max);
+  endtask
+
+  // pass disable register
+  task automatic pass_disable_register();
+    int data;
+    logic [15:0] value;
+
+    expect_register(12'h802, 0, "pass disable after reset");
+    for (int n = 0; n < 20; n++) begin
+      case (n)
+        0: value = 16'hf00f;
+        1: value = 16'h0ff0;
+        2: value = 16'hffff;
+        3: value = 16'h0000;
+        default: value = 16'(1 << (n - 4));
+      endcase
+      write_pass_disable(value);
+      expect_register(12'h802, value, "pass disable read-back");
+    end
+
+    // neighbours on the register page
+    write_pass_disable(16'hffff);
+    register_write(12'h800, 16'hfff3);
+    register_write(12'h803, 16'hffff);
+    expect_register(12'h802, 16'hffff, "pass disable beside writes to 800 and 803");
+    write_pass_disable(16'hf00d);
+    expect_register(12'h800, 3, "sensor control beside the pass disable");
+    register_write(12'h800, 0);
+    expect_register(12'h803, 0, "unused address beside the pass disable");
+
+    // kept through a register-port reset, also one that cuts a write short
+    for (int round = 0; round < 2; round++) begin
+      fork
+        if (round == 1)
+          write_pass_disable(16'h0ff0);
+        begin
+          if (round == 1)
+            #23.0;
+          @(posedge reg_clk);
+          #3.1;
+          reg_rst_n = 1'b0;
+        end
+      join
+      repeat (4) @(posedge reg_clk);
+      #2.7;
+      reg_rst_n = 1'b1;
+      register_read(12'h802, data);
+      if (round == 0 && data != 16'hf00d)
+        fail($sformatf("pass disable %h after a reg_rst_n reset, expected f00d", data));
+      if (round == 1 && data != 16'hf00d && data != 16'h0ff0)
+        fail($sformatf("pass disable %h after a write cut short by reg_rst_n, neither f00d nor 0ff0", data));
+      pass_disable_bits = data;
+    end
+
+    // cleared by a clk reset, read and written in the first register cycle after one
+    write_pass_disable(16'h8421);
+    clk_reset_assert(0.3);
+    repeat (5) @(posedge clk);
+    clk_reset_release(0.6);
+    pass_disable_bits = '0;
+    expect_register(12'h802, 0, "pass disable read in the first cycle after a clk reset");
+    clk_reset_assert(0.45);
+    repeat (4) @(posedge clk);
+    clk_reset_release(0.7);
+    write_pass_disable(16'h1248);
+    expect_register(12'h802, 16'h1248, "pass disable written in the first cycle after a clk reset");
+
+    // a write in flight when rst_n falls is made after the initialization
+    fork
+      write_pass_disable(16'h3c3c);
+      begin
+        #12.0;
+        clk_reset_assert(0.37);
+        repeat (7) @(posedge clk);
+        clk_reset_release(0.53);
+      end
+    join
+    wait_link_up();
+    expect_register(12'h802, 16'h3c3c, "pass disable written across a clk reset");
+    write_pass_disable(16'h0000);
+    expect_register(12'h802, 0, "pass disable cleared");
+  endtask
+
   // watchdog
   initial begin
     string name;
--- a/tests/unit/output_arbiter_tb.sv
+++ b/tests/unit/output_arbiter_tb.sv
@@ -22,6 +22,7 @@
   logic [15:0] cfg_wdata = 16'd0;
   logic        cfg_done;
   logic [15:0] cfg_rdata;
+  logic        pass_disable = 1'b0;
 
   output_arbiter #(
     .OUTPUT_INDEX (3)
@@ -46,6 +47,7 @@
     .cfg_wdata    (cfg_wdata),
     .cfg_done     (cfg_done),
     .cfg_rdata    (cfg_rdata),
+    .pass_disable (pass_disable),
     .scan_en      (1'b0)
   );
 
@@ -344,6 +346,13 @@
   // list and parking walked from the arbiter's registers and SRAM model after every edge
   int invariant_errors = 0;
   int unlisted_cycles = 0;
+  int parked_before = 0;
+  logic disabled_at_edge = 1'b0;
+
+  // pass disable as the last edge saw it
+  always @(posedge clk) begin
+    disabled_at_edge <= pass_disable;
+  end
 
   task automatic check_invariant();
     int         count [128];
@@ -398,15 +407,22 @@
       fault = $sformatf("LISTED count %0d, %0d queues LISTED", dut.listed_count, listed_total);
     end
 
-    // a list without LISTED queues is emptied on the next edge, handing the head to the oldest parked queue
+    // A list without LISTED queues is emptied on the next edge, handing the head to the oldest parked
+    // queue. With the pass disabled it is kept while a queue is parked.
     if (dut.list_valid && listed_in_list == 0) begin
-      unlisted_cycles++;
+      unlisted_cycles = disabled_at_edge && parked_before > 0 ? 1 : unlisted_cycles + 1;
       if (unlisted_cycles > 1) begin
         fault = $sformatf("list without LISTED queues kept for %0d cycles, %0d parked", unlisted_cycles, parked);
       end
     end else begin
       unlisted_cycles = 0;
     end
+    parked_before = parked;
+
+    // with the pass disabled the follower registers are dropped on every edge
+    if (disabled_at_edge && dut.follower_valid) begin
+      fault = $sformatf("follower registers of %h valid with the pass disabled", dut.follower_address);
+    end
 
     // head and follower registers hold what the SRAM holds, the credit being charged from p2 to p3
     if (dut.word_valid && !head_word_double && dut.head_next != head_word_next) begin
@@ -457,6 +473,20 @@
   int pass_count = 0;
   int unpark_count = 0;
   int pass_hold_count = 0;
+  int remove_alone_count = 0;
+  int disabled_read_count = 0;
+
+  always @(posedge clk) begin
+    if (!reset) begin
+      remove_alone_count <= remove_alone_count + int'(dut.remove_alone);
+      disabled_read_count <= disabled_read_count + int'(pass_disable && dut.follower_read);
+      if (pass_disable && (dut.pass || dut.head_transfer || dut.follower_checked)) begin
+        $display("ERROR pass disabled at cycle %0d: pass %b, head transfer %b, follower checked %b", cycle, dut.pass,
+                 dut.head_transfer, dut.follower_checked);
+        errors++;
+      end
+    end
+  end
 
   always @(posedge clk) begin
     if (!reset) begin
@@ -555,6 +585,7 @@
   localparam logic [6:0] QN = 7'h33;
   localparam logic [6:0] QO = 7'h4c;
   localparam logic [6:0] QP = 7'h6e;
+  localparam logic [6:0] QZ = 7'h57;
 
   logic [15:0] value;
   int          start;
@@ -562,6 +593,11 @@
   int          latency;
   int          pushed;
   logic [6:0]  sequence_a [];
+  int          count_before;
+  logic        schedule_bits [7][6];
+  logic        schedule_pass [7];
+  logic [6:0]  lead_queue;
+  int          rejoins;
   logic [6:0]  random_queue [6];
   logic        announced [6];
 
@@ -1371,6 +1407,483 @@
       expect_sequence(entry, sequence_a, "rebuilt list with parked queues");
     end
 
+    // pass disable cases start from an empty list
+    empty_all();
+    cells(1);
+    accept_mode = 0;
+    write_quantum(QM, 8);
+    write_quantum(QN, 2);
+    write_quantum(QO, 2);
+
+    // Bit schedules around a leaving head with a LISTED follower. The head M is granted in cell t,
+    // its empty message is handled on the p3 edge of t, and the bit is driven from p1 of t to p1
+    // of t + 1. The follower N is granted one cell after M when M is passed, two when it is not.
+    schedule_bits = '{
+      '{1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0},
+      '{1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0},
+      '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1},
+      '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1},
+      '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0},
+      '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0},
+      '{1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1}};
+    schedule_pass = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
+    for (int round = 0; round < 7; round++) begin
+      pass_disable = schedule_bits[round][0];
+      push(1'b1, QM);
+      push(1'b1, QN);
+      push(1'b1, QO);
+      start = log_count;
+      wait_phase(2'd1);
+      while (!((|grant_onehot) && {grant_input, grant_class} == QM && !grant_last && log_count > start && dut.head == QM
+               && (pass_disable || (dut.follower_valid && dut.follower_address == QN)))) begin
+        wait_phase(2'd1);
+      end
+      count_before = pass_count;
+      for (int k = 1; k < 6; k++) begin
+        pass_disable = schedule_bits[round][k];
+        if (k == 3) begin
+          entry = log_count;
+          fifo[fifo_count] = {1'b0, QM};
+          fifo_count = fifo_count + 1;
+        end
+        if (k < 5) begin
+          @(negedge clk);
+        end
+      end
+      wait_grants(1);
+      pass_disable = 1'b0;
+      if (log_queue[entry] != QN || log_cycle[entry] - log_cycle[entry - 1] != (schedule_pass[round] ? 4 : 8)
+          || pass_count - count_before != int'(schedule_pass[round])) begin
+        $display("ERROR bit schedule %0d: %h granted %0d cycles after the leaving head, %0d passes", round,
+                 log_queue[entry], log_cycle[entry] - log_cycle[entry - 1], pass_count - count_before);
+        errors++;
+      end
+      push(1'b0, QN);
+      push(1'b0, QO);
+      wait_empty();
+    end
+
+    // set from p0 while the follower word read on the p3 edge is in flight: not loaded, no pass
+    for (int round = 0; round < 2; round++) begin
+      push(1'b1, QM);
+      wait_grants(1);
+      wait_phase(2'd1);
+      while (!((|grant_onehot) && {grant_input, grant_class} == QM && !grant_last)) begin
+        wait_phase(2'd1);
+      end
+      fifo[fifo_count] = {1'b1, QN};
+      fifo_count = fifo_count + 1;
+      wait_phase(2'd3);
+      entry = log_count;
+      count_before = pass_count;
+      fifo[fifo_count] = {1'b0, QM};
+      fifo_count = fifo_count + 1;
+      #0.1;
+      if (dut.follower_valid || !dut.follower_read || dut.tail != QN) begin
+        $display("ERROR follower read on the p3 edge: set-up not reached");
+        errors++;
+      end
+      @(negedge clk);
+      pass_disable = round == 1;
+      @(negedge clk);
+      if (round == 1 && dut.follower_valid) begin
+        $display("ERROR follower word read on the p3 edge loaded with the pass disabled");
+        errors++;
+      end
+      wait_grants(1);
+      pass_disable = 1'b0;
+      if (log_queue[entry] != QN || log_cycle[entry] - log_cycle[entry - 1] != (round == 0 ? 4 : 8)
+          || pass_count - count_before != int'(round == 0)) begin
+        $display("ERROR follower read on the p3 edge, bit %0d: %h granted %0d cycles after the leaving head, %0d passes",
+                 round, log_queue[entry], log_cycle[entry] - log_cycle[entry - 1], pass_count - count_before);
+        errors++;
+      end
+      push(1'b0, QN);
+      wait_empty();
+    end
+
+    // set from p3 after the turn of the head ends in p2: the new head is read, not transferred
+    write_quantum(QM, 2);
+    for (int round = 0; round < 2; round++) begin
+      push(1'b1, QM);
+      push(1'b1, QN);
+      wait_phase(2'd3);
+      while (!(log_count > 0 && log_queue[log_count - 1] == QM && log_last[log_count - 1] && dut.head == QN)) begin
+        wait_phase(2'd3);
+      end
+      entry = log_count;
+      pass_disable = round == 1;
+      #0.1;
+      if (dut.head_transfer == (round == 1) || (round == 1 && !(dut.read_enable && dut.read_address == QN))) begin
+        $display("ERROR turn end with the bit %0d: head transfer %b, read %b of %h", round, dut.head_transfer,
+                 dut.read_enable, dut.read_address);
+        errors++;
+      end
+      @(negedge clk);
+      if (round == 1 && dut.follower_valid) begin
+        $display("ERROR turn end with the pass disabled: follower registers valid");
+        errors++;
+      end
+      wait_grants(1);
+      pass_disable = 1'b0;
+      if (log_queue[entry] != QN || log_cycle[entry] - log_cycle[entry - 1] != 4) begin
+        $display("ERROR turn end with the bit %0d: %h granted %0d cycles after the head", round, log_queue[entry],
+                 log_cycle[entry] - log_cycle[entry - 1]);
+        errors++;
+      end
+      push(1'b0, QM);
+      push(1'b0, QN);
+      wait_empty();
+    end
+    write_quantum(QM, 8);
+
+    // set in p2 while the follower read of the p1 edge is in flight: the word is not loaded, and with
+    // the bit clear again from p3 the p3 edge reads it once more, so the head is still passed
+    push(1'b1, QM);
+    push(1'b1, QN);
+    wait_phase(2'd3);
+    while (!(log_count > 0 && log_queue[log_count - 1] == QM && dut.head == QM && dut.follower_valid && dut.follower_address == QN)) begin
+      wait_phase(2'd3);
+    end
+    wait_phase(2'd0);
+    pass_disable = 1'b1;
+    wait_phase(2'd1);
+    pass_disable = 1'b0;
+    @(negedge clk);
+    if (!dut.read_follower || log_queue[log_count - 1] != QM) begin
+      $display("ERROR pass disabled in p2: no follower read in flight");
+      errors++;
+    end
+    pass_disable = 1'b1;
+    count_before = disabled_read_count;
+    @(negedge clk);
+    if (dut.follower_valid) begin
+      $display("ERROR pass disabled in p2: follower word loaded");
+      errors++;
+    end
+    pass_disable = 1'b0;
+    entry = log_count;
+    value = 16'(pass_count);
+    fifo[fifo_count] = {1'b0, QM};
+    fifo_count = fifo_count + 1;
+    #0.1;
+    if (!dut.follower_read) begin
+      $display("ERROR pass disabled in p2: no follower read on the p3 edge");
+      errors++;
+    end
+    wait_grants(1);
+    if (log_queue[entry] != QN || log_cycle[entry] - log_cycle[entry - 1] != 4 || 16'(pass_count) != value + 16'd1) begin
+      $display("ERROR pass disabled in p2: %h granted %0d cycles after the leaving head, %0d passes",
+               log_queue[entry], log_cycle[entry] - log_cycle[entry - 1], pass_count - int'(value));
+      errors++;
+    end
+    push(1'b0, QN);
+    wait_empty();
+
+    // set for whole turns: follower reads go on, no pass and no transfer from the follower
+    pass_disable = 1'b1;
+    count_before = disabled_read_count;
+    push(1'b1, QM);
+    push(1'b1, QN);
+    push(1'b1, QO);
+    entry = -1;
+    while (entry < 0) begin
+      @(negedge clk);
+      if (cell_phase == 2'd3 && log_count > 0 && log_queue[log_count - 1] == QM && !log_last[log_count - 1]) begin
+        entry = log_count;
+      end
+    end
+    value = 16'(pass_count);
+    fifo[fifo_count] = {1'b0, QM};
+    fifo_count = fifo_count + 1;
+    wait_grants(3);
+    sequence_a = '{QN, QN, QO};
+    expect_sequence(entry, sequence_a, "leaving head with the pass disabled");
+    if (log_cycle[entry] - log_cycle[entry - 1] != 8 || 16'(pass_count) != value || disabled_read_count == count_before) begin
+      $display("ERROR leaving head with the pass disabled: gap %0d, %0d passes, %0d follower reads",
+               log_cycle[entry] - log_cycle[entry - 1], pass_count - int'(value), disabled_read_count - count_before);
+      errors++;
+    end
+    push(1'b0, QN);
+    push(1'b0, QO);
+    wait_empty();
+    pass_disable = 1'b0;
+
+    // A leaving head alone beside a parked queue. Set in the cycle that would empty the list, the bit
+    // keeps it, and the head is removed in p2 by the early rejoin. Cleared in p1, the list is emptied
+    // on the edge that ends p1.
+    write_quantum(QA, 3);
+    write_quantum(QC, 2);
+    for (int round = 0; round < 2; round++) begin
+      push(1'b1, QA);
+      push(1'b1, QC);
+      entry = -1;
+      while (entry < 0) begin
+        @(negedge clk);
+        if (cell_phase == 2'd3 && log_count > 0 && log_queue[log_count - 1] == QC && !log_last[log_count - 1]
+            && dut.parked_valid[0] && dut.parked_queue[0] == QA && dut.head == QC && dut.tail == QC) begin
+          entry = log_count;
+        end
+      end
+      count_before = unpark_count;
+      rejoins = remove_alone_count;
+      fifo[fifo_count] = {1'b0, QC};
+      fifo_count = fifo_count + 1;
+      @(negedge clk);
+      pass_disable = 1'b1;
+      @(negedge clk);
+      if (round == 1) begin
+        pass_disable = 1'b0;
+      end
+      if (unpark_count != count_before || dut.head != QC || !dut.parked_valid[0]) begin
+        $display("ERROR parked list with the pass disabled: emptied, head %h", dut.head);
+        errors++;
+      end
+      @(negedge clk);
+      if (round == 1 && (unpark_count != count_before + 1 || dut.head != QA || dut.tail != QA || dut.parked_valid != '0)) begin
+        $display("ERROR parked list after the bit cleared: %0d emptyings, head %h tail %h parked %b", unpark_count - count_before,
+                 dut.head, dut.tail, dut.parked_valid);
+        errors++;
+      end
+      wait_grants(1);
+      pass_disable = 1'b0;
+      if (round == 0 && (unpark_count != count_before || remove_alone_count != rejoins + 1)) begin
+        $display("ERROR parked list with the pass disabled: %0d emptyings, %0d lone removals", unpark_count - count_before,
+                 remove_alone_count - rejoins);
+        errors++;
+      end
+      if (log_queue[entry] != QA || log_cycle[entry] - log_cycle[entry - 1] != 8) begin
+        $display("ERROR parked list, bit cleared %0d: next grant %h after %0d cycles, expected %h after 8", round,
+                 log_queue[entry], log_cycle[entry] - log_cycle[entry - 1], QA);
+        errors++;
+      end
+      push(1'b0, QA);
+      wait_empty();
+    end
+
+    // List H, G1 and G2 with G1 and G2 LEAVING, the empty message of H after its last grant and a
+    // message for C one edge later. With nothing parked the list is still emptied, so C is granted in 7.
+    for (int round = 0; round < 2; round++) begin
+      write_quantum(QH, 8);
+      pass_disable = round == 0;
+      push(1'b1, QH);
+      push(1'b1, QI);
+      push(1'b1, QJ);
+      push(1'b0, QI);
+      push(1'b0, QJ);
+      entry = -1;
+      while (entry < 0) begin
+        @(negedge clk);
+        if (cell_phase == 2'd3 && log_count > 0 && log_queue[log_count - 1] == QH && !log_last[log_count - 1]
+            && fifo_count == 0 && dut.head == QH && dut.leaving[QI] && dut.leaving[QJ]) begin
+          entry = log_count;
+        end
+      end
+      fifo[fifo_count] = {1'b0, QH};
+      fifo_count = fifo_count + 1;
+      @(negedge clk);
+      fifo[fifo_count] = {1'b1, QK};
+      fifo_count = fifo_count + 1;
+      pushed = cycle;
+      wait_grants(1);
+      latency = log_cycle[entry] - pushed;
+      if (log_queue[entry] != QK || !log_first[entry] || latency > 7) begin
+        $display("ERROR list of leaving entries, bit %0d: grant %h first %b latency %0d", round == 0, log_queue[entry],
+                 log_first[entry], latency);
+        errors++;
+      end
+      push(1'b0, QK);
+      wait_empty();
+    end
+    pass_disable = 1'b0;
+
+    // List [A, B]: A of quantum 1 is granted in cell t and parked in p2, and the empty message of B
+    // is handled in p2, so from p3 the list holds only the LEAVING B. Rounds: bit clear, set from
+    // before t, set from p3 of t, cleared from p0, p1 or p2 of t + 1, and set with a non-empty
+    // message for B in p0 or p1 of t + 1.
+    write_quantum(QA, 1);
+    write_quantum(QB, 4);
+    for (int round = 0; round < 8; round++) begin
+      pass_disable = round == 1 || round >= 3;
+      push(1'b1, QA);
+      push(1'b1, QB);
+      wait_phase(2'd2);
+      while (!((|grant_onehot) && {grant_input, grant_class} == QA && dut.head == QA && dut.tail == QB)) begin
+        wait_phase(2'd2);
+      end
+      fifo[fifo_count] = {1'b0, QB};
+      fifo_count = fifo_count + 1;
+      count_before = unpark_count;
+      rejoins = remove_alone_count;
+      for (int k = 0; k < 4; k++) begin
+        @(negedge clk);
+        if (round == 2 && k == 0) begin
+          pass_disable = 1'b1;
+        end
+        if (round == 2 + k && k >= 1) begin
+          pass_disable = 1'b0;
+        end
+        if (round == 6 + k - 1 && k >= 1) begin
+          fifo[fifo_count] = {1'b1, QB};
+          fifo_count = fifo_count + 1;
+        end
+      end
+      entry = log_count;
+      wait_grants(1);
+      pass_disable = 1'b0;
+      if (log_queue[entry] != (round >= 6 ? QB : QA) || log_cycle[entry] - log_cycle[entry - 1] != (round == 0 ? 4 : 8)
+          || unpark_count - count_before != int'(round == 0 || (round >= 3 && round <= 5))
+          || (round != 5 && remove_alone_count - rejoins != int'(round == 1 || round == 2))
+          || (round >= 6 && !(dut.parked_valid[0] && dut.parked_queue[0] == QA))) begin
+        $display("ERROR LEAVING list beside a parked queue, round %0d: %h granted after %0d cycles, %0d emptyings, %0d lone removals",
+                 round, log_queue[entry], log_cycle[entry] - log_cycle[entry - 1], unpark_count - count_before,
+                 remove_alone_count - rejoins);
+        errors++;
+      end
+      push(1'b0, QA);
+      if (round >= 6) begin
+        push(1'b0, QB);
+      end
+      wait_empty();
+    end
+
+    // The same with P parked ahead of A, so the parking is full at p0 of t + 1. With the bit set P
+    // rejoins behind B, B is removed in p2 and P is granted in t + 2, while A stays parked.
+    write_quantum(QD, 1);
+    for (int round = 0; round < 2; round++) begin
+      pass_disable = round == 1;
+      push(1'b1, QD);
+      push(1'b1, QA);
+      push(1'b1, QB);
+      wait_phase(2'd2);
+      while (!((|grant_onehot) && {grant_input, grant_class} == QA && dut.parked_valid[0] && dut.parked_queue[0] == QD
+               && dut.tail == QB)) begin
+        wait_phase(2'd2);
+      end
+      fifo[fifo_count] = {1'b0, QB};
+      fifo_count = fifo_count + 1;
+      @(negedge clk);
+      entry = log_count;
+      repeat (4) @(negedge clk);
+      if (round == 1 && !(dut.head == QD && dut.parked_valid == 2'b01 && dut.parked_queue[0] == QA)) begin
+        $display("ERROR LEAVING list beside a full parking: head %h, parked %b %h after p2 of t + 1", dut.head,
+                 dut.parked_valid, dut.parked_queue[0]);
+        errors++;
+      end
+      wait_grants(1);
+      pass_disable = 1'b0;
+      if (log_queue[entry] != QD || log_cycle[entry] - log_cycle[entry - 1] != (round == 0 ? 4 : 8)) begin
+        $display("ERROR LEAVING list beside a full parking, bit %0d: %h granted after %0d cycles", round,
+                 log_queue[entry], log_cycle[entry] - log_cycle[entry - 1]);
+        errors++;
+      end
+      push(1'b0, QD);
+      push(1'b0, QA);
+      wait_empty();
+    end
+
+    // List [A, B, C] with A and B LEAVING and C backlogged. A is read on the p3 edge of t - 1 and
+    // removed in p2 of t, and the p1 edge of t reads the word of B. The bit set in p2 or p3 of t loses
+    // the transfer of B, so B is not passed and C waits one more cell. Set in p1 of t it changes nothing.
+    write_quantum(QA, 1);
+    write_quantum(QB, 1);
+    write_quantum(QC, 4);
+    for (int round = 0; round < 4; round++) begin
+      wait_phase(2'd1);
+      fifo[fifo_count] = {1'b1, QA};
+      fifo_count = fifo_count + 1;
+      @(negedge clk);
+      fifo[fifo_count] = {1'b1, QB};
+      fifo_count = fifo_count + 1;
+      @(negedge clk);
+      fifo[fifo_count] = {1'b0, QA};
+      fifo_count = fifo_count + 1;
+      @(negedge clk);
+      start = cycle;
+      @(negedge clk);
+      fifo[fifo_count] = {1'b1, QC};
+      fifo_count = fifo_count + 1;
+      pass_disable = round == 3;
+      @(negedge clk);
+      fifo[fifo_count] = {1'b0, QB};
+      fifo_count = fifo_count + 1;
+      pass_disable = round == 1;
+      @(negedge clk);
+      pass_disable = round == 2;
+      @(negedge clk);
+      pass_disable = 1'b0;
+      entry = log_count;
+      wait_grants(1);
+      if (round == 0) begin
+        latency = log_cycle[entry] - start;
+      end
+      if (log_queue[entry] != QC || log_cycle[entry] - start != latency + (round == 1 || round == 2 ? 4 : 0)) begin
+        $display("ERROR removal of A, bit in p%0d: %h granted %0d cycles after p0 of t", (round + 1) % 4,
+                 log_queue[entry], log_cycle[entry] - start);
+        errors++;
+      end
+      push(1'b0, QC);
+      wait_empty();
+    end
+
+    // List [Z, H, F] with the bit set. The turn of Z ends in p2 of t, H is LEAVING and the bit is clear
+    // from p3 of t. H is read anew on that edge, so F is not held at p0 of t + 1 and H is not passed.
+    for (int round = 0; round < 2; round++) begin
+      lead_queue = QZ + 7'(round);
+      write_quantum(lead_queue, 2);
+      pass_disable = round == 1;
+      push(1'b1, lead_queue);
+      push(1'b1, QH);
+      push(1'b1, QF);
+      wait_phase(2'd2);
+      while (!((|grant_onehot) && {grant_input, grant_class} == lead_queue && grant_last && dut.tail == QF)) begin
+        wait_phase(2'd2);
+      end
+      fifo[fifo_count] = {1'b0, QH};
+      fifo_count = fifo_count + 1;
+      count_before = pass_count;
+      @(negedge clk);
+      pass_disable = 1'b0;
+      entry = log_count;
+      wait_grants(1);
+      if (log_queue[entry] != QF || log_cycle[entry] - log_cycle[entry - 1] != (round == 0 ? 4 : 8)
+          || pass_count - count_before != int'(round == 0)) begin
+        $display("ERROR head read anew, bit %0d: %h granted %0d cycles after the turn of %h, %0d passes", round,
+                 log_queue[entry], log_cycle[entry] - log_cycle[entry - 1], lead_queue, pass_count - count_before);
+        errors++;
+      end
+      push(1'b0, lead_queue);
+      push(1'b0, QF);
+      wait_empty();
+    end
+
+    // random announcements with the bit switched on random edges, under the invariant checker
+    value = 16'(remove_alone_count);
+    for (int step = 0; step < 900; step++) begin
+      entry = $urandom_range(0, 5);
+      if (fifo_count < 4) begin
+        announced[entry] = !announced[entry];
+        push(announced[entry], random_queue[entry]);
+      end
+      if ($urandom_range(0, 3) == 0) begin
+        pass_disable = !pass_disable;
+      end
+      accept_mode = $urandom_range(0, 4) == 0 ? 1 : 0;
+      repeat ($urandom_range(0, 6)) @(negedge clk);
+    end
+    pass_disable = 1'b0;
+    accept_mode = 0;
+    for (int k = 0; k < 6; k++) begin
+      if (announced[k]) begin
+        push(1'b0, random_queue[k]);
+      end
+    end
+    wait_empty();
+    if (16'(remove_alone_count) == value) begin
+      $display("ERROR random announcements with the pass disabled reached no lone removal");
+      errors++;
+    end
+
     if (park_count == 0 || rejoin_count == 0 || early_rejoin_count == 0 || take_count == 0 || rejoin_hold_count == 0
         || pass_count == 0 || unpark_count == 0 || pass_hold_count == 0) begin
       $display("ERROR parking events not all seen: park %0d rejoin %0d early %0d take %0d hold %0d pass %0d unpark %0d pass hold %0d",
