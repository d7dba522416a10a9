--- a/tb/lerici_sch_tb.sv
+++ b/tb/lerici_sch_tb.sv
@@ -14,6 +14,8 @@
   localparam int NEVER = -32'h3fff_ffff;
 
   real clk_period = 1.176;
+  real clk_nominal = 1.176;
+  real reg_clk_period = 10.0;
   string test_name = "random";
   int seed = 1;
 
@@ -60,6 +62,7 @@
   // clocks
   initial begin
     void'($value$plusargs("period_ns=%f", clk_period));
+    clk_nominal = clk_period;
     forever begin
       #(clk_period / 2.0);
       clk = ~clk;
@@ -70,7 +73,7 @@
   initial begin
     #3.713;
     forever begin
-      #5.0;
+      #(reg_clk_period / 2.0);
       reg_clk = ~reg_clk;
     end
   end
@@ -927,8 +930,88 @@
   bit ready_late_reported = 1'b0;
   bit monitor_on = 1'b0;
 
+  realtime clk_rise [16];
+  realtime reg_rise = 0;
+
+  always @(posedge reg_clk)
+    reg_rise = $realtime;
+
+  // clock bound of the register port
+  // At least three clk edges must fall between successive reg_clk edges. Only the run that shows
+  // what breaks without the bound leaves it, and that run is expected to fail.
+  bit clock_bound_waived = 1'b0;
+  int clk_edges_between = 0;
+  int clk_edges_fewest = FOREVER;
+  realtime previous_reg_edge = 0;
+
+  always @(posedge clk)
+    clk_edges_between++;
+
+  always @(posedge reg_clk) begin
+    if (previous_reg_edge > 0.0) begin
+      if (clk_edges_between < clk_edges_fewest)
+        clk_edges_fewest = clk_edges_between;
+      if (clk_edges_between < 3 && !clock_bound_waived)
+        fail($sformatf("%0d clk edges between the reg_clk edges at %0.3f and %0.3f ns, at least 3 required",
+                       clk_edges_between, previous_reg_edge, $realtime));
+    end
+    clk_edges_between = 0;
+    previous_reg_edge = $realtime;
+  end
+
+  // reg_ack window of a clk reset
+  // A done level raised before rst_n falls stays until the first clk edge of the reset, and every
+  // reg_clk edge before that one can still take it into the synchronizer. reg_ack can then rise up to
+  // two reg_clk edges after the last such edge, and never later until the initialization has ended.
+  // A reg_clk reset at rst_n or after it clears the access, which then gets no reg_ack at all.
+  int ack_window_edges = 2;
+  bit reset_window = 1'b0;
+  bit reset_clk_seen = 1'b0;
+  bit reset_reg_cleared = 1'b0;
+  realtime reset_clk_edge = 0;
+  int reset_edges = 0;
+  int reset_early_edges = 0;
+  int reg_release_edges = 0;
+  int window_acks = 0;
+  int window_latest = 0;
+
+  initial
+    void'($value$plusargs("ack_window_edges=%d", ack_window_edges));
+
+  always @(negedge rst_n)
+    if (!reset_window) begin
+      reset_window = 1'b1;
+      reset_clk_seen = 1'b0;
+      reset_reg_cleared = !reg_rst_n || reg_release_edges < 2;
+      reset_edges = 0;
+      reset_early_edges = 0;
+    end
+
+  always @(negedge reg_rst_n)
+    reset_reg_cleared = 1'b1;
+
+  always @(posedge clk)
+    if (reset_window && !reset_clk_seen) begin
+      reset_clk_seen = 1'b1;
+      reset_clk_edge = $realtime;
+    end
+
+  // a reg_clk edge at the same time as that clk edge may still take the level
+  always @(posedge reg_clk) begin
+    if (reset_window) begin
+      reset_edges++;
+      if (!reset_clk_seen || $realtime == reset_clk_edge)
+        reset_early_edges++;
+    end
+    if (reg_rst_n)
+      reg_release_edges++;
+    else
+      reg_release_edges = 0;
+  end
+
   always @(posedge clk) begin
     cycle++;
+    clk_rise[cycle % 16] = $realtime;
     if (!monitor_on) begin
     end else if (!rst_n) begin
       check_gated("while rst_n is asserted");
@@ -937,6 +1020,7 @@
         if (cycle - release_cycle < INIT_CYCLES)
           fail($sformatf("req_ready rose %0d cycles after reset release, before initialization could end", cycle - release_cycle));
         link_up = 1'b1;
+        reset_window = 1'b0;
       end else begin
         check_gated("before initialization ended");
         if (cycle - release_cycle > 3 * INIT_CYCLES && !ready_late_reported) begin
@@ -988,8 +1072,19 @@
     reg_req <= 1'b0;
 
   always @(posedge reg_ack)
-    if (monitor_on && (!link_up || !rst_n))
-      fail("reg_ack rose while the clk domain is in reset or initializing");
+    if (monitor_on && (!link_up || !rst_n)) begin
+      if (!reset_window || reset_reg_cleared)
+        fail($sformatf("reg_ack rose while the clk domain is in reset or initializing, on reg_clk edge %0d after rst_n fell, with the access cleared by a reg_clk reset",
+                       reset_edges));
+      else if (reset_edges > reset_early_edges + ack_window_edges)
+        fail($sformatf("reg_ack rose while the clk domain is in reset or initializing, on reg_clk edge %0d after rst_n fell, %0d allowed",
+                       reset_edges, reset_early_edges + ack_window_edges));
+      else begin
+        window_acks++;
+        if (reset_edges > window_latest)
+          window_latest = reset_edges;
+      end
+    end
 
   task automatic register_access(input bit write, input int address, input int data, output int read_data);
     int waited;
@@ -2283,6 +2378,7 @@
     trim_cells(20);
     drain(20000);
     expect_counters_clear("reg reset");
+    reset_cases();
   endtask
 
   // reg_clk reset while an access waits for a list rebuild
@@ -3887,10 +3983,17 @@
     int first_ack;
     int second_ack;
     int fewest;
+    int spacing;
+    int least_cycles;
     real periods;
     real fewest_periods;
     realtime first_time;
 
+    // Two writes land at least five reg_clk periods apart. The acknowledges rise on reg_clk edges, so
+    // at least as many clk edges as whole clk periods fit in that time lie between them.
+    spacing = 5;
+    void'($value$plusargs("write_spacing_periods=%d", spacing));
+    least_cycles = int'($floor(spacing * reg_clk_period / clk_period));
     fewest = FOREVER;
     fewest_periods = 1.0e9;
     for (int round = 0; round < 8; round++) begin
@@ -3909,19 +4012,19 @@
       reg_req <= 1'b1;
       @(posedge reg_ack);
       second_ack = ack_rise_cycle;
-      periods = (ack_rise_time - first_time) / 10.0;
+      periods = (ack_rise_time - first_time) / reg_clk_period;
       reg_req <= 1'b0;
       @(negedge reg_ack);
-      if (second_ack - first_ack <= 40 || periods < 5.0)
-        fail($sformatf("write spacing, round %0d: back-to-back writes of 802 acknowledged %0d clk cycles (%0.1f reg_clk periods) apart",
-                       round, second_ack - first_ack, periods));
+      if (second_ack - first_ack < least_cycles || periods < spacing)
+        fail($sformatf("write spacing, round %0d: back-to-back writes of 802 acknowledged %0d clk cycles (%0.1f reg_clk periods) apart, %0d and %0d required",
+                       round, second_ack - first_ack, periods, least_cycles, spacing));
       if (second_ack - first_ack < fewest)
         fewest = second_ack - first_ack;
       if (periods < fewest_periods)
         fewest_periods = periods;
     end
-    $display("write spacing: back-to-back writes of 802 at least %0d clk cycles and %0.1f reg_clk periods apart",
-             fewest, fewest_periods);
+    $display("write spacing: back-to-back writes of 802 at least %0d clk cycles and %0.1f reg_clk periods apart, %0d and %0d required",
+             fewest, fewest_periods, least_cycles, spacing);
     pass_disable_bits[0] = 1'b0;
     pass_disable_since[0] = cycle;
     expect_register(12'h802, 0, "pass disable after back-to-back writes");
@@ -4001,6 +4104,526 @@
       write_pass_disable(16'h0000);
   endtask
 
+  // register access cut off while it waits for a list rebuild
+  // The rebuild starts two edges after the last grant loaded before it and runs 129 cycles. A quantum
+  // read waiting for it leaves its arbiter slot on the third edge after that, two edges before the
+  // output's next grant is loaded.
+  localparam int REBUILD_READ_END = 134;
+  localparam int REBUILD_GAP = 136;
+
+  int lost_writes = 0;
+  logic [2:0] sensor_bits = '0;
+
+  // H is granted alone with quantum 1, so no link is written until Q is appended behind it under the
+  // mask. H's word is read again at its next turn, whose grant is cancelled for the rebuild.
+  task automatic rebuild_prepare(input int o, input int h);
+    stall_until[o] = FOREVER;
+    disturb_until[o] = FOREVER;
+    @(negedge clk);
+    add_cells(o, (h / 8) % 16, h % 8, 100000);
+    wait_grants(h, 2, 400);
+    watch_queue = -1;
+    register_write(12'h840 + o, 16'h0180);
+  endtask
+
+  task automatic rebuild_start(input int o, input int q, output int read_end);
+    int waited;
+    @(negedge clk);
+    add_cells(o, (q / 8) % 16, q % 8, 100000);
+    waited = 0;
+    while (cycle - last_grant_edge[o] < 2 * CELL_CYCLES && waited < 200) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (cycle - last_grant_edge[o] < 2 * CELL_CYCLES)
+      fail($sformatf("output %0d: no list rebuild after a double error in the head's link", o));
+    read_end = last_grant_edge[o] + REBUILD_READ_END;
+  endtask
+
+  task automatic rebuild_finish(input int o, input int h, input int q);
+    trim_queue(h);
+    trim_queue(q);
+    drain(3000);
+    stall_until[o] = cycle;
+    disturb_until[o] = cycle;
+  endtask
+
+  // reg_rst_n pulse through two reg_clk edges while the access is out
+  task automatic cut_off_access(input int address, output bit held);
+    int data;
+    fork
+      register_read(address, data);
+      begin
+        repeat (3) @(posedge reg_clk);
+        #2.0;
+        held = reg_ack !== 1'b1;
+        reg_rst_n = 1'b0;
+      end
+    join
+    repeat (2) @(posedge reg_clk);
+    #1.0;
+    if (reg_ack !== 1'b0)
+      fail("reg_ack high while reg_rst_n is asserted");
+    reg_rst_n = 1'b1;
+  endtask
+
+  function automatic void note_value(int address, int value);
+    if (address == 12'h800)
+      sensor_bits = value[2:0];
+    else if (address == 12'h802)
+      pass_disable_bits = value[15:0];
+    else if (address < 12'h800) begin
+      quantum[address] = (value & 12'hfff) == 0 ? 1 : (value & 12'hfff);
+      credit[address] = quantum[address];
+    end
+  endfunction
+
+  function automatic int other_value(int address, int a, int b);
+    for (int v = 1; v < 4; v++)
+      if (v != a && v != b && (v > 1 || address >= 12'h800))
+        return v;
+    return 4;
+  endfunction
+
+  function automatic int register_value(int address);
+    if (address == 12'h800)
+      return sensor_bits;
+    if (address == 12'h801)
+      return 0;
+    if (address == 12'h802)
+      return pass_disable_bits;
+    return quantum[address];
+  endfunction
+
+  // write in the first reg_clk cycle after the reset, then read back
+  task automatic write_after_reset(input int address, input int value, input string what);
+    int data;
+    register_write(address, value);
+    register_read(address, data);
+    if (data != value) begin
+      lost_writes++;
+      fail($sformatf("%s: %h written to %h in the first cycle after reg_rst_n, read back %h", what, value, address, data));
+    end
+    note_value(address, data);
+  endtask
+
+  // lost write after a quantum or status read that waits for the rebuild
+  task automatic rebuild_lost_write(input int o, input int h, input int q, input int address, input int target, input int value);
+    int read_end;
+    bit held;
+    string what;
+    what = $sformatf("output %0d rebuilding, read of %h cut off", o, address);
+    rebuild_prepare(o, h);
+    rebuild_start(o, q, read_end);
+    cut_off_access(address, held);
+    if (!held || cycle >= read_end - 10)
+      fail($sformatf("%s: the read was not waiting for the rebuild when reg_rst_n fell", what));
+    write_after_reset(target, value, what);
+    rebuild_finish(o, h, q);
+  endtask
+
+  // clk placed against the reg_clk edge of a reset
+  // From the next negedge, clk runs so that edge first is the first clk edge after a reg_clk edge,
+  // offset late, at the given period from four edges before it. That reg_clk edge is returned.
+  task automatic place_clk(input int first, input real period, input real offset, output realtime reset_edge);
+    realtime next_rise;
+    realtime earliest;
+    @(negedge clk);
+    #0.01;
+    if (first - 5 - cycle < 8) begin
+      fail($sformatf("clk edge %0d too close to place at cycle %0d", first, cycle));
+      reset_edge = reg_rise + 2 * reg_clk_period;
+      return;
+    end
+    next_rise = $realtime - 0.01 + clk_period / 2.0;
+    earliest = next_rise + (first - 5 - cycle) * clk_nominal;
+    reset_edge = reg_rise + reg_clk_period * $ceil((earliest + 4 * period - offset - reg_rise) / reg_clk_period);
+    clk_period = (reset_edge - 4 * period + offset - next_rise) / (first - 5 - cycle);
+  endtask
+
+  // The slow edges run up to edge last. With pulse_edge set, the cycle after that edge must hold the
+  // next reg_clk edge.
+  task automatic slow_clk(input int first, input int last, input real period, input realtime reset_edge,
+                          input int pulse_edge, input string what);
+    while (cycle < first - 5)
+      @(negedge clk);
+    #0.01;
+    clk_period = period;
+    while (cycle < last)
+      @(negedge clk);
+    #0.01;
+    clk_period = clk_nominal;
+    if (!(clk_rise[(first - 1) % 16] < reset_edge && clk_rise[first % 16] > reset_edge))
+      fail($sformatf("%s: clk edges at %0.3f and %0.3f, the reset edge at %0.3f", what,
+                     clk_rise[(first - 1) % 16], clk_rise[first % 16], reset_edge));
+    if (pulse_edge > 0 && !(clk_rise[pulse_edge % 16] < reset_edge + reg_clk_period
+                            && clk_rise[(pulse_edge + 1) % 16] > reset_edge + reg_clk_period))
+      fail($sformatf("%s: the cycle after edge %0d does not hold the next reg_clk edge", what, pulse_edge));
+  endtask
+
+  // short reg_rst_n pulse before the reset edge, then a quantum read in the first cycle after it
+  // The read takes longer than one reg_clk period at the slow rate, so a done level taken for it
+  // returns the cut-off access's data.
+  task automatic read_after_pulse(input realtime reset_edge, input int q, input string what);
+    int data;
+    #(reset_edge - 7.0 - $realtime);
+    reg_rst_n = 1'b0;
+    #4.0;
+    reg_rst_n = 1'b1;
+    register_read(q, data);
+    if (data != quantum[q])
+      fail($sformatf("%s: read of %h in the first cycle after reg_rst_n returned %h, expected %h", what, q, data, quantum[q]));
+  endtask
+
+  // The slot of the cut-off read ends shape clk edges after the reg_clk edge that clears the request
+  // level, so shape 3 ends it in the cycle in which the low level first reaches the clk side.
+  task automatic rebuild_aligned(input int o, input int h, input int q, input int other, input int shape,
+                                 input real period, input real offset, input bit edge_after_slot);
+    int read_end;
+    int first;
+    int granted;
+    realtime reset_edge;
+    string what;
+    what = $sformatf("output %0d rebuilding, read of %h cut off, slot end %0d clk edges after the reset", o, h, shape);
+    if ($floor(reg_clk_period / period) < 3)
+      what = {what, $sformatf(", clk at %0.1f ns outside the clock bound", period)};
+    rebuild_prepare(o, h);
+    rebuild_start(o, q, read_end);
+    @(posedge reg_clk);
+    reg_write <= 1'b0;
+    reg_addr <= h[11:0];
+    reg_req <= 1'b1;
+    first = read_end - shape + 1;
+    trace_start(o);
+    place_clk(first, period, offset, reset_edge);
+    fork
+      slow_clk(first, read_end + 10, period, reset_edge, edge_after_slot ? read_end : 0, what);
+      read_after_pulse(reset_edge, other, what);
+    join
+    trace_output = -1;
+    granted = -1;
+    for (int n = 0; n < trace_count && granted < 0; n++)
+      if (trace_queue[n] >= 0)
+        granted = trace_edge[n];
+    if (granted != read_end - REBUILD_READ_END + REBUILD_GAP)
+      fail($sformatf("%s: first grant after the rebuild at cycle %0d, expected %0d", what,
+                     granted, read_end - REBUILD_READ_END + REBUILD_GAP));
+    rebuild_finish(o, h, q);
+  endtask
+
+  // A read that waits for the initialization is decoded in the cycle in which a reg_rst_n reset
+  // clears its request level. The port opens on the 131st clk edge after rst_n is released.
+  localparam int INIT_OPEN = 131;
+
+  task automatic decode_cut_off(input int q);
+    int open_edge;
+    realtime reset_edge;
+    string what;
+    what = "read of 802 waiting for the initialization, cut off as it is decoded";
+    @(posedge reg_clk);
+    reg_write <= 1'b0;
+    reg_addr <= 12'h802;
+    reg_req <= 1'b1;
+    #1.0;
+    clk_reset_assert(0.3);
+    sensor_bits = '0;
+    pass_disable_bits = '0;
+    repeat (5) @(posedge clk);
+    clk_reset_release(0.5);
+    open_edge = release_cycle + INIT_OPEN;
+    place_clk(open_edge, 3.0, 2.0, reset_edge);
+    fork
+      slow_clk(open_edge, open_edge + 12, 3.0, reset_edge, open_edge + 2, what);
+      read_after_pulse(reset_edge, q, what);
+      begin
+        while (!link_up)
+          @(negedge clk);
+        if (cycle != open_edge + 1)
+          fail($sformatf("%s: req_ready rose after edge %0d, expected %0d", what, cycle - 1, open_edge));
+      end
+    join
+  endtask
+
+  // A second reset cuts off the access presented after the first, before it is decoded or while it
+  // waits for a second rebuild. Each reset is a short pulse between two reg_clk edges, which holds the
+  // port for the two edges after it.
+  task automatic rebuild_cut_twice(input bit decoded);
+    int read_end [2];
+    int o [2];
+    int h [2];
+    int q [2];
+    int slot;
+    realtime acked_before;
+    string what;
+    what = decoded ? "second read waiting for its own rebuild" : "second read not yet decoded";
+    for (int n = 0; n < 2; n++) begin
+      o[n] = 7 + 4 * n;
+      h[n] = queue_index(o[n], 2 + n, 5);
+      q[n] = queue_index(o[n], 12 - n, 0);
+      if (n == 0 || decoded)
+        rebuild_prepare(o[n], h[n]);
+    end
+    rebuild_start(o[0], q[0], read_end[0]);
+    fork
+      begin
+        @(posedge reg_clk);
+        reg_write <= 1'b0;
+        reg_addr <= h[0][11:0];
+        reg_req <= 1'b1;
+        repeat (2) @(posedge reg_clk);
+        #2.0;
+        if (reg_ack !== 1'b0)
+          fail($sformatf("%s: the first read was acknowledged during the rebuild", what));
+        reg_rst_n = 1'b0;
+        #3.0;
+        reg_rst_n = 1'b1;
+      end
+      if (decoded) begin
+        run_cycles(50);
+        rebuild_start(o[1], q[1], read_end[1]);
+      end
+    join
+    slot = decoded ? read_end[1] : read_end[0];
+    acked_before = ack_rise_time;
+    @(posedge reg_clk);
+    reg_write <= 1'b0;
+    reg_addr <= decoded ? h[1][11:0] : h[0][11:0];
+    reg_req <= 1'b1;
+    if (decoded) begin
+      while (cycle < read_end[0] + 2)
+        @(negedge clk);
+    end else begin
+      repeat (2) @(posedge reg_clk);
+    end
+    @(posedge reg_clk);
+    #2.0;
+    if (ack_rise_time != acked_before || cycle + 40 > slot)
+      fail($sformatf("%s: the second read was %s when reg_rst_n fell again", what,
+                     ack_rise_time != acked_before ? "acknowledged" : "too close to the end of its slot"));
+    reg_rst_n = 1'b0;
+    #3.0;
+    reg_rst_n = 1'b1;
+    write_after_reset(12'h802, decoded ? 16'h9009 : 16'h4142, what);
+    write_pass_disable(16'h0000);
+    for (int n = 0; n < 2; n++) begin
+      trim_queue(h[n]);
+      trim_queue(q[n]);
+    end
+    drain(3000);
+    for (int n = 0; n < 2; n++) begin
+      stall_until[o[n]] = cycle;
+      disturb_until[o[n]] = cycle;
+    end
+  endtask
+
+  function automatic int reset_value(int address);
+    return address < 12'h800 ? 1 : 0;
+  endfunction
+
+  // each handshake state under each reset
+  // Steps: 0 reg_req not yet sampled, 1 and 2 one and two reg_clk edges after it, 3 reg_ack high,
+  // 4 reg_req dropped with reg_ack high, 5 reg_ack fallen. Kinds: 0 reg_rst_n, 1 rst_n, 2 both.
+  // A late step 2 asserts the reset in the last clk cycle before the second edge instead, so that
+  // this edge takes a done level raised before the reset.
+  int step_window_acks [2] = '{0, 0};
+  int step_init_acks [2] = '{0, 0};
+
+  task automatic reset_in_access(input int kind, input bit write, input int address, input int step, input bit late);
+    int old_value;
+    int value;
+    int data;
+    int expected;
+    int waited;
+    int acks_before;
+    bit acked;
+    real fraction;
+    realtime next_edge;
+    string what;
+    what = $sformatf("%s of %h, %s at handshake step %0d%s", write ? "write" : "read", address,
+                     kind == 0 ? "reg_rst_n" : kind == 1 ? "rst_n" : "rst_n and reg_rst_n", step, late ? " late" : "");
+
+    // a read across rst_n tells its two outcomes apart only from a value other than the reset value
+    if (kind == 1 && !write && address != 12'h801 && register_value(address) == reset_value(address)) begin
+      value = address < 12'h800 ? 12'h2c3 : address == 12'h800 ? 2 : 16'h0a50;
+      register_write(address, value);
+      note_value(address, value);
+    end
+    old_value = register_value(address);
+    if (address == 12'h800)
+      value = old_value == 2 ? 1 : 2;
+    else if (address == 12'h802)
+      value = old_value ^ 16'h5a96;
+    else
+      value = 2 + (old_value + 37 * step + 101 * kind) % 4000;
+    data = 0;
+    fraction = 0.3;
+    @(posedge reg_clk);
+    reg_write <= write;
+    reg_addr <= address[11:0];
+    reg_wdata <= value[15:0];
+    reg_req <= 1'b1;
+    if (late) begin
+      @(posedge reg_clk);
+      next_edge = $realtime + reg_clk_period;
+      @(posedge clk);
+      while ($realtime + 2 * clk_period < next_edge)
+        @(posedge clk);
+      fraction = (next_edge - $realtime - clk_period) / (2.0 * clk_period);
+    end else if (step == 1 || step == 2) begin
+      repeat (step) @(posedge reg_clk);
+    end
+    if (step >= 3) begin
+      wait (reg_ack === 1'b1);
+      data = reg_rdata;
+      if (step >= 4) begin
+        #1.0;
+        reg_req <= 1'b0;
+      end
+      if (step == 5)
+        wait (reg_ack === 1'b0);
+    end
+    #(late ? clk_period / 2.0 : 1.0);
+    acked = step >= 3;
+    if (acked && write)
+      note_value(address, value);
+    if (acked && !write && data != old_value)
+      fail($sformatf("%s: read returned %h before the reset, expected %h", what, data, old_value));
+
+    if (kind != 0) begin
+      clk_reset_assert(fraction);
+      sensor_bits = '0;
+      pass_disable_bits = '0;
+    end
+    if (kind != 1)
+      reg_rst_n = 1'b0;
+
+    if (kind == 1) begin
+      acks_before = window_acks;
+      fork
+        begin
+          waited = 0;
+          while (!acked && reg_ack !== 1'b1 && waited < 2000) begin
+            @(posedge reg_clk);
+            waited++;
+          end
+          if (!acked) begin
+            if (reg_ack !== 1'b1)
+              fail($sformatf("%s: no reg_ack after the initialization", what));
+            data = reg_rdata;
+          end
+          reg_req <= 1'b0;
+          waited = 0;
+          while (reg_ack !== 1'b0 && waited < 2000) begin
+            @(posedge reg_clk);
+            waited++;
+          end
+          if (reg_ack !== 1'b0)
+            fail($sformatf("%s: reg_ack stuck high", what));
+        end
+        begin
+          repeat (5) @(posedge clk);
+          clk_reset_release(0.5);
+          wait_link_up();
+        end
+      join
+
+      // An access acknowledged during the reset had raised its done level before it. It is not
+      // performed again, and the reset clears what it wrote. Any other access is performed after
+      // the initialization.
+      if (window_acks != acks_before) begin
+        if (step < 2)
+          fail($sformatf("%s: reg_ack rose during the reset, before the access could be done", what));
+        acked = 1'b1;
+      end
+      if (step == 2 && window_acks != acks_before)
+        step_window_acks[late]++;
+      else if (step == 2)
+        step_init_acks[late]++;
+      if (write) begin
+        expected = acked ? reset_value(address) : value;
+        if (address == 12'h801)
+          expected = 0;
+        note_value(address, expected);
+        expect_register(address, expected, what);
+      end else if (data != (acked ? old_value : reset_value(address))) begin
+        fail($sformatf("%s: read returned %h, expected %h for a reg_ack %s the initialization", what, data,
+                       acked ? old_value : reset_value(address), acked ? "before the end of" : "after"));
+      end
+    end else begin
+      @(posedge reg_clk);
+      #0.5;
+      if (reg_ack !== 1'b0)
+        fail($sformatf("%s: reg_ack high after the first reg_clk edge of the reset", what));
+      @(posedge reg_clk);
+      if (kind == 2) begin
+        repeat (3) @(posedge clk);
+        clk_reset_release(0.5);
+      end
+      #0.7;
+      reg_rst_n = 1'b1;
+
+      // the access of the first cycle after the reset
+      if (kind == 2)
+        expect_register(address, reset_value(address), what);
+      else if (!write)
+        expect_register(address, old_value, what);
+      else if (address == 12'h801)
+        expect_register(address, 0, what);
+      else
+        write_after_reset(address, other_value(address, old_value, value), what);
+      if (kind == 2 && !link_up)
+        fail($sformatf("%s: register access completed before the initialization ended", what));
+    end
+  endtask
+
+  // The cut-off read's slot ends in the last clk cycle before the low request level arrives. At 4 ns
+  // as few as two clk edges fall between reg_clk edges, outside the stated clock bound, and the read's
+  // done level is still high when the next read is presented, which then returns the cut-off read's
+  // data. The run is expected to fail and is not one of the sign-off runs.
+  task automatic test_reset_reg_ratio();
+    clock_bound_waived = 1'b1;
+    write_quantum(queue_index(14, 1, 6), 12'h3c5);
+    rebuild_aligned(5, queue_index(5, 2, 3), queue_index(5, 9, 1), queue_index(14, 1, 6), 2, 4.0, 3.0, 1'b1);
+    $display("reset_reg_ratio: at least %0d clk edges between reg_clk edges, outside the clock bound of 3", clk_edges_fewest);
+  endtask
+
+  task automatic reset_cases();
+    int locals [3];
+    locals = '{12'h800, 12'h802, 12'h801};
+
+    // rebuild cut off by reg_rst_n
+    rebuild_lost_write(5, queue_index(5, 2, 3), queue_index(5, 9, 1), queue_index(5, 2, 3), 12'h800, 3);
+    rebuild_lost_write(5, queue_index(5, 2, 3), queue_index(5, 9, 1), 12'h820 + 5, queue_index(13, 0, 7), 12'h2a5);
+    // At 3 ns at least three clk edges fall between successive reg_clk edges, the stated clock bound.
+    // The periods that move clk into place and the cycles where the rate changes are all shorter than
+    // 3 ns, so the bound holds throughout, and the clock monitor checks it. A done level raised by a
+    // slot that ends before the low level arrives has then fallen by the next reg_clk edge.
+    write_quantum(queue_index(14, 1, 6), 12'h3c5);
+    for (int shape = 2; shape <= 4; shape++)
+      rebuild_aligned(5, queue_index(5, 2, 3), queue_index(5, 9, 1), queue_index(14, 1, 6), shape, 3.0, 2.0, shape == 3);
+    rebuild_cut_twice(1'b0);
+    rebuild_cut_twice(1'b1);
+    decode_cut_off(queue_index(14, 1, 6));
+
+    // handshake states
+    for (int kind = 0; kind < 3; kind++)
+      for (int step = 0; step < 6; step++)
+        for (int late = 0; late < (step == 2 ? 2 : 1); late++)
+          for (int n = 0; n < 4; n++)
+            reset_in_access(kind, n[0], n[1] ? locals[(step + kind + late) % 3] : queue_index(12, 4, 6), step, late);
+    $display("reg_ack during a clk reset: %0d accesses, the latest on reg_clk edge %0d after rst_n fell",
+             window_acks, window_latest);
+    $display("step 2 under rst_n: %0d accesses acknowledged during the reset and %0d after the initialization, late %0d and %0d",
+             step_window_acks[0], step_init_acks[0], step_window_acks[1], step_init_acks[1]);
+    if (window_latest < ack_window_edges + 1)
+      fail($sformatf("no reg_ack on reg_clk edge %0d after rst_n fell, the last of its window", ack_window_edges + 1));
+    write_pass_disable(16'h0000);
+    register_write(12'h800, 0);
+    sensor_bits = '0;
+    $display("clock bound: at least %0d clk edges between reg_clk edges", clk_edges_fewest);
+    $display("FIGURE reg_reset_lost_writes %0d", lost_writes);
+  endtask
+
   // watchdog
   initial begin
     string name;
@@ -4037,6 +4660,7 @@
       "reset_clk": test_reset_clk();
       "reset_reg": test_reset_reg();
       "reset_reg_rebuild": test_reset_reg_rebuild();
+      "reset_reg_ratio": test_reset_reg_ratio();
       "protocol": test_protocol();
       "small_lists": test_small_lists();
       "picker": test_picker();
--- a/tests/unit/output_arbiter_tb.sv
+++ b/tests/unit/output_arbiter_tb.sv
@@ -1822,8 +1822,8 @@
         latency = log_cycle[entry] - start;
       end
       if (log_queue[entry] != QC || log_cycle[entry] - start != latency + (round == 1 || round == 2 ? 4 : 0)) begin
-        $display("ERROR removal of A, bit in p%0d: %h granted %0d cycles after p0 of t", (round + 1) % 4,
-                 log_queue[entry], log_cycle[entry] - start);
+        $display("ERROR removal of A, %s: %h granted %0d cycles after p0 of t",
+                 round == 0 ? "bit clear" : $sformatf("bit in p%0d", round % 3 + 1), log_queue[entry], log_cycle[entry] - start);
         errors++;
       end
       push(1'b0, QC);
