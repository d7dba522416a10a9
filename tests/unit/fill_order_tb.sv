`timescale 1ns/1ps

module fill_order_tb;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [15:0]  req_valid = 16'd0;
  logic [127:0] req_msg = 128'd0;
  logic [15:0]  req_ready;
  logic [255:0] gnt_link;
  logic [79:0]  xbar_setting;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = 12'd0;
  logic [15:0]  reg_wdata = 16'd0;
  logic         reg_ack;
  logic [15:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = 9'd0;
  logic [8:0]   scan_out;

  real   period_ns = 1.176;
  int    quantum = 512;
  real   grant_limit = 85.0;
  string fill_mode = "review";
  int    fill_seed = 1;
  int    round_grants;
  int    target_grants;
  int    settle_cycles;
  int    quantum_writes;

  int errors = 0;
  int cycle = 0;
  int release_cycle = 0;
  int first_message_cycle = -1;
  int last_message_cycle = 0;
  int busy_run = 0;
  logic [15:0] read_value;

  // list of each output as {input, class}
  logic [6:0] fill_list [16][128];

  // grants of each output
  bit watch_on = 1'b0;
  int last_queue [16];
  bit started [16];
  bit done [16];
  int grants [16];
  int turns [16];
  int start_cycle [16];
  int end_cycle [16];
  int outputs_done = 0;

  lerici_sch dut (
    .clk          (clk),
    .reg_clk      (reg_clk),
    .rst_n        (rst_n),
    .reg_rst_n    (reg_rst_n),
    .req_valid    (req_valid),
    .req_msg      (req_msg),
    .req_ready    (req_ready),
    .gnt_link     (gnt_link),
    .xbar_setting (xbar_setting),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always #5 reg_clk = ~reg_clk;

  // The watchdog allows every output a share down to 50%, plus the register writes and the fill.
  // A register access takes about 80 ns, so 400 ns each leaves ample margin.
  initial begin
    real limit_ns;
    wait (target_grants > 0);
    limit_ns = 400.0 * (quantum_writes + 1) + 100000.0 + period_ns * (8.0 * 8.0 * round_grants + settle_cycles + 20000.0);
    #(limit_ns);
    for (int o = 0; o < 16; o++) begin
      $display("output %0d: %0d grants of %0d, turn boundary %s", o, grants[o], target_grants, started[o] ? "seen" : "not seen");
    end
    $display("UNIT FAIL watchdog after %0.0f ns", limit_ns);
    $fatal(1);
  end

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("UNIT FAIL %s at cycle %0d", what, cycle);
      end
    end
  endtask

  // accepted grants per output, sampled mid-cycle
  always @(negedge clk) begin
    logic any_slot;
    logic [15:0] granted;
    cycle++;
    any_slot = 1'b0;
    granted = 16'd0;
    if (rst_n) begin
      for (int i = 0; i < 16; i++) begin
        for (int s = 0; s < 2; s++) begin
          logic [7:0] slot;
          int o;
          int q;
          slot = gnt_link[16*i+8*s +: 8];
          if (slot[7]) begin
            any_slot = 1'b1;
            o = slot[6:3];
            q = i * 8 + slot[2:0];
            check(!granted[o], "two accepted grants for one output");
            granted[o] = 1'b1;
            check(xbar_setting[5*o+4] == 1'b1 && xbar_setting[5*o +: 4] == i[3:0], "crossbar setting differs from grant link");
            if (watch_on && !done[o]) begin
              if (!started[o] && last_queue[o] >= 0 && q != last_queue[o]) begin
                started[o] = 1'b1;
                start_cycle[o] = cycle;
              end
              if (started[o]) begin
                if (q != last_queue[o]) begin
                  turns[o]++;
                end
                grants[o]++;
                if (grants[o] == target_grants) begin
                  done[o] = 1'b1;
                  end_cycle[o] = cycle;
                  outputs_done++;
                end
              end
            end
            last_queue[o] = q;
          end
        end
      end
      busy_run = any_slot ? busy_run + 1 : 0;
      check(busy_run <= 1, "grant link non-zero for more than one cycle");
    end
  end

  task automatic send(input int link, input logic [7:0] message);
    @(negedge clk);
    req_valid[link] = 1'b1;
    req_msg[8*link +: 8] = message;
    while (!req_ready[link]) begin
      @(negedge clk);
    end
    if (first_message_cycle < 0) begin
      first_message_cycle = cycle;
    end
    last_message_cycle = cycle;
    @(negedge clk);
    req_valid[link] = 1'b0;
  endtask

  // holds req_valid high from one message to the next one sent at once
  task automatic send_next(input int link, input logic [7:0] message);
    req_valid[link] = 1'b1;
    req_msg[8*link +: 8] = message;
    while (!req_ready[link]) begin
      @(negedge clk);
    end
    if (first_message_cycle < 0 || cycle < first_message_cycle) begin
      first_message_cycle = cycle;
    end
    if (cycle > last_message_cycle) begin
      last_message_cycle = cycle;
    end
    @(negedge clk);
  endtask

  task automatic register_access(input logic write, input logic [11:0] address, input logic [15:0] data, output logic [15:0] result);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge reg_clk);
    while (!reg_ack) begin
      @(negedge reg_clk);
    end
    result = reg_rdata;
    reg_req = 1'b0;
    @(negedge reg_clk);
    while (reg_ack) begin
      @(negedge reg_clk);
    end
  endtask

  function automatic logic [11:0] quantum_address(input int output_port, input int input_port, input int class_id);
    return 12'(output_port * 128 + input_port * 8 + class_id);
  endfunction

  function automatic int class_quantum(input int class_id);
    if (fill_mode == "by_class") begin
      return class_id + 1;
    end
    return class_id == 0 ? quantum : 1;
  endfunction

  // lists in the order of second review case 3
  function automatic void build_lists();
    for (int o = 0; o < 16; o++) begin
      int base;
      int count;
      int lead [5];
      int lead_count;
      bit used [128];
      base = (o / 4) * 4;
      if (o - base < 2) begin
        lead = '{base * 8, ((base + 2) % 16) * 8 + 1, ((base + 3) % 16) * 8 + 1, ((base + 1) % 16) * 8 + 1, ((base + 1) % 16) * 8};
        lead_count = 5;
      end else begin
        lead = '{base * 8 + 1, ((base + 1) % 16) * 8, ((base + 2) % 16) * 8 + 2, ((base + 3) % 16) * 8 + 2, 0};
        lead_count = 4;
      end
      for (int q = 0; q < 128; q++) begin
        used[q] = 1'b0;
      end
      count = 0;
      for (int k = 0; k < lead_count; k++) begin
        fill_list[o][count] = 7'(lead[k]);
        used[lead[k]] = 1'b1;
        count++;
      end
      for (int q = 0; q < 128; q++) begin
        if (!used[q]) begin
          fill_list[o][count] = 7'(q);
          count++;
        end
      end
    end
  endfunction

  // one input-port block in the fill by class
  // Each block announces output 0's queues first, then output 1's, with the classes of one
  // output in a random order, and waits 1 to 8 cycles before a message with chance 1/2.
  // Its own stream is seeded from the fill seed, so a seed always gives the same fill.
  task automatic port_fill(input int link);
    int order [8];
    process::self().srandom(fill_seed * 16 + link);
    @(negedge clk);
    for (int o = 0; o < 16; o++) begin
      for (int c = 0; c < 8; c++) begin
        order[c] = c;
      end
      for (int c = 7; c > 0; c--) begin
        int pick;
        int swap;
        pick = $urandom_range(c, 0);
        swap = order[c];
        order[c] = order[pick];
        order[pick] = swap;
      end
      for (int c = 0; c < 8; c++) begin
        if ($urandom_range(1, 0) == 1) begin
          req_valid[link] = 1'b0;
          repeat ($urandom_range(8, 1)) @(negedge clk);
        end
        send_next(link, {1'b1, 4'(o), 3'(order[c])});
      end
    end
    req_valid[link] = 1'b0;
  endtask

  initial begin
    real share;
    real minimum_share;
    int worst_output;
    int cell_times;
    int longest_round;

    void'($value$plusargs("quantum=%d", quantum));
    void'($value$plusargs("grant_limit=%f", grant_limit));
    void'($value$plusargs("fill=%s", fill_mode));
    void'($value$plusargs("fill_seed=%d", fill_seed));
    if (fill_mode != "review" && fill_mode != "by_class") begin
      $display("UNIT FAIL unknown fill %s", fill_mode);
      $fatal(1);
    end

    // every output has the same quanta, so each round is 16 inputs times the sum over classes
    longest_round = 0;
    quantum_writes = fill_mode == "review" ? 256 : 0;
    for (int c = 0; c < 8; c++) begin
      longest_round += 16 * class_quantum(c);
      if (fill_mode == "by_class" && class_quantum(c) != 1) begin
        quantum_writes += 256;
      end
    end
    settle_cycles = fill_mode == "by_class" ? 4 * (longest_round + 200) : 400;
    round_grants = longest_round;
    target_grants = 8 * round_grants;
    for (int o = 0; o < 16; o++) begin
      last_queue[o] = -1;
      started[o] = 1'b0;
      done[o] = 1'b0;
      grants[o] = 0;
      turns[o] = 0;
    end
    build_lists();

    // reset both domains
    repeat (4) @(negedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    release_cycle = cycle;

    // quanta, the first write waits for the initialization
    if (fill_mode == "review") begin
      for (int o = 0; o < 16; o++) begin
        for (int i = 0; i < 16; i++) begin
          register_access(1'b1, quantum_address(o, i, 0), 16'(quantum), read_value);
        end
      end
      register_access(1'b0, quantum_address(15, 15, 0), 16'd0, read_value);
      check(read_value == 16'(quantum), "quantum read back differs");
    end else begin
      // quantum 1 is left as the initialization wrote it
      for (int o = 0; o < 16; o++) begin
        for (int i = 0; i < 16; i++) begin
          for (int c = 0; c < 8; c++) begin
            if (class_quantum(c) != 1) begin
              register_access(1'b1, quantum_address(o, i, c), 16'(class_quantum(c)), read_value);
            end
          end
        end
      end
      register_access(1'b0, quantum_address(15, 15, 7), 16'd0, read_value);
      check(read_value == 16'(class_quantum(7)), "quantum read back differs");
    end

    if (fill_mode == "review") begin
      // one position of every list before the next
      for (int k = 0; k < 128; k++) begin
        for (int o = 0; o < 16; o++) begin
          send(fill_list[o][k] / 8, {1'b1, 4'(o), fill_list[o][k][2:0]});
        end
      end
    end else begin
      // every input-port block at once
      for (int i = 0; i < 16; i++) begin
        fork
          automatic int link = i;
          port_fill(link);
        join_none
      end
      wait fork;
    end
    $display("fill: messages from cycle %0d to %0d after the clk reset release", first_message_cycle - release_cycle, last_message_cycle - release_cycle);

    repeat (settle_cycles) @(negedge clk);
    watch_on = 1'b1;
    wait (outputs_done == 16);

    minimum_share = 100.0;
    worst_output = 0;
    for (int o = 0; o < 16; o++) begin
      cell_times = (end_cycle[o] - start_cycle[o]) / 4 + 1;
      share = 100.0 * grants[o] / cell_times;
      check(turns[o] == 8 * 128, $sformatf("output %0d took %0d turns in 8 list rounds", o, turns[o]));
      $display("fill_order output %0d: %0d grants in %0d cell times, %0.2f%%", o, grants[o], cell_times, share);
      if (share < minimum_share) begin
        minimum_share = share;
        worst_output = o;
      end
    end
    $display("FIGURE fill_order_grant_pct_min %0.2f", minimum_share);

    if (minimum_share < grant_limit) begin
      errors++;
      $display("UNIT FAIL output %0d carries a grant in %0.2f%% of cell times, below %0.2f%%", worst_output, minimum_share, grant_limit);
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
      $error("fill order case failed");
    end
    $finish;
  end

endmodule
