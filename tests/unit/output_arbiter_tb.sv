`timescale 1ns / 1ps

module output_arbiter_tb;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic [1:0]  cell_phase;
  logic        msg_valid;
  logic [7:0]  msg_data;
  logic        msg_pop;
  logic [15:0] grant_onehot;
  logic [3:0]  grant_input;
  logic [2:0]  grant_class;
  logic        grant_last;
  logic        grant_first;
  logic        grant_short;
  logic        accepted;
  logic        init_done;
  logic        cfg_request = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_address = 8'd0;
  logic [15:0] cfg_wdata = 16'd0;
  logic        cfg_done;
  logic [15:0] cfg_rdata;

  output_arbiter #(
    .OUTPUT_INDEX (3)
  ) dut (
    .clk          (clk),
    .reset        (reset),
    .cell_phase   (cell_phase),
    .msg_valid    (msg_valid),
    .msg_data     (msg_data),
    .msg_pop      (msg_pop),
    .grant_onehot (grant_onehot),
    .grant_input  (grant_input),
    .grant_class  (grant_class),
    .grant_last   (grant_last),
    .grant_first  (grant_first),
    .grant_short  (grant_short),
    .accepted     (accepted),
    .init_done    (init_done),
    .cfg_request  (cfg_request),
    .cfg_write    (cfg_write),
    .cfg_address  (cfg_address),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (1'b0)
  );

  always #0.588 clk = !clk;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 40000) begin
      $display("UNIT FAIL watchdog");
      $error("output arbiter test timed out");
      $finish;
    end
  end

  // cell phase
  always @(posedge clk) begin
    if (reset) begin
      cell_phase <= 2'd0;
    end else begin
      cell_phase <= cell_phase + 2'd1;
    end
  end

  // staging fifo model
  logic [7:0] fifo [0:63];
  int         fifo_count = 0;

  assign msg_valid = fifo_count > 0;
  assign msg_data = fifo[0];

  always @(posedge clk) begin
    if (msg_pop) begin
      for (int k = 0; k < 63; k++) begin
        fifo[k] <= fifo[k + 1];
      end
      fifo_count <= fifo_count - 1;
    end
  end

  task automatic push(input logic nonempty, input logic [6:0] queue);
    @(negedge clk);
    fifo[fifo_count] = {nonempty, queue};
    fifo_count = fifo_count + 1;
  endtask

  // accept policy: 0 all, 1 every other grant, 2 none
  int   accept_mode = 0;
  logic accept_this = 1'b1;
  logic accept_toggle = 1'b0;

  always @(negedge clk) begin
    if (cell_phase == 2'd1) begin
      accept_toggle = !accept_toggle;
      accept_this = (accept_mode == 0) || (accept_mode == 1 && accept_toggle);
    end
  end

  assign accepted = cell_phase == 2'd2 && (|grant_onehot) && accept_this;

  // grant log, one entry per grant, taken at the end of p2
  logic [6:0] log_queue [0:4095];
  logic       log_last [0:4095];
  logic       log_first [0:4095];
  logic       log_short [0:4095];
  logic       log_accepted [0:4095];
  int         log_cycle [0:4095];
  int         log_count = 0;

  always @(posedge clk) begin
    if (!reset && cell_phase == 2'd2 && (|grant_onehot)) begin
      if (grant_onehot != (16'd1 << grant_input)) begin
        $display("ERROR grant one-hot %h does not match input %0d", grant_onehot, grant_input);
        errors++;
      end
      log_queue[log_count] <= {grant_input, grant_class};
      log_last[log_count] <= grant_last;
      log_first[log_count] <= grant_first;
      log_short[log_count] <= grant_short;
      log_accepted[log_count] <= accepted;
      log_cycle[log_count] <= cycle;
      log_count <= log_count + 1;
    end
  end

  // grants change only on the p0 edge
  logic [15:0] previous_grant = 16'd0;

  always @(posedge clk) begin
    previous_grant <= grant_onehot;
    if (!reset && cell_phase != 2'd1 && previous_grant != grant_onehot) begin
      $display("ERROR grant changed outside the p0 edge");
      errors++;
    end
  end

  task automatic cells(input int n);
    repeat (4 * n) @(posedge clk);
  endtask

  task automatic wait_grants(input int n);
    int target;
    target = log_count + n;
    while (log_count < target) begin
      @(posedge clk);
    end
    @(negedge clk);
  endtask

  task automatic register_access(input logic write, input logic [7:0] address, input logic [15:0] data, output logic [15:0] value);
    @(negedge clk);
    cfg_request = 1'b1;
    cfg_write = write;
    cfg_address = address;
    cfg_wdata = data;
    @(posedge clk);
    while (!cfg_done) begin
      @(posedge clk);
    end
    value = cfg_rdata;
    @(negedge clk);
    cfg_request = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  task automatic write_quantum(input logic [6:0] queue, input logic [15:0] quantum);
    logic [15:0] unused;
    register_access(1'b1, {1'b0, queue}, quantum, unused);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    register_access(1'b0, address, 16'd0, value);
    if (value !== expected) begin
      $display("ERROR %s: read %h, expected %h", what, value, expected);
      errors++;
    end
  endtask

  // accepted grants only, in order, starting at log entry first
  function automatic int accepted_after(input int first, input int nth);
    int seen;
    seen = 0;
    for (int k = first; k < log_count; k++) begin
      if (log_accepted[k]) begin
        if (seen == nth) begin
          return k;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic int find_accepted(input int first, input logic [6:0] queue);
    for (int k = first; k < log_count; k++) begin
      if (log_accepted[k] && log_queue[k] == queue) begin
        return k;
      end
    end
    return -1;
  endfunction

  task automatic expect_sequence(input int first, input logic [6:0] expected [], input string what);
    int entry;
    for (int k = 0; k < expected.size(); k++) begin
      entry = accepted_after(first, k);
      if (entry < 0) begin
        $display("ERROR %s: only %0d accepted grants", what, k);
        errors++;
        return;
      end
      if (log_queue[entry] != expected[k]) begin
        $display("ERROR %s: grant %0d went to %h, expected %h", what, k, log_queue[entry], expected[k]);
        errors++;
      end
    end
  endtask

  // one whole turn from its first grant, with the credit counting down
  task automatic check_short_turn(input int first, input logic [6:0] queue, input int quantum);
    int credit;
    if (first < 0 || first + quantum > log_count) begin
      $display("ERROR turn of %h not seen in full", queue);
      errors++;
      return;
    end
    for (int k = 0; k < quantum; k++) begin
      credit = quantum - k;
      if (log_queue[first + k] != queue || !log_accepted[first + k]) begin
        $display("ERROR turn of %h broken at credit %0d", queue, credit);
        errors++;
        return;
      end
      if (log_short[first + k] != (credit <= 64) || log_last[first + k] != (credit == 1)) begin
        $display("ERROR queue %h at credit %0d: short %b last %b", queue, credit, log_short[first + k], log_last[first + k]);
        errors++;
      end
    end
  endtask

  // codec check, since the diagnostic mask reaches only check bits
  logic [6:0]  codec_link;
  logic [4:0]  codec_link_check;
  logic [11:0] codec_link_word;
  logic [6:0]  codec_link_corrected;
  logic        codec_link_single;
  logic        codec_link_double;
  logic [23:0] codec_credit;
  logic [5:0]  codec_credit_check;
  logic [29:0] codec_credit_word;
  logic [23:0] codec_credit_corrected;
  logic        codec_credit_single;
  logic        codec_credit_double;

  secded_encode #(.DATA_WIDTH(7), .CHECK_WIDTH(4)) u_link_encode (.data(codec_link), .check(codec_link_check));
  secded_decode #(.DATA_WIDTH(7), .CHECK_WIDTH(4)) u_link_decode (
    .data(codec_link_word[6:0]), .check(codec_link_word[11:7]), .corrected(codec_link_corrected),
    .single_error(codec_link_single), .double_error(codec_link_double));
  secded_encode #(.DATA_WIDTH(24), .CHECK_WIDTH(5)) u_credit_encode (.data(codec_credit), .check(codec_credit_check));
  secded_decode #(.DATA_WIDTH(24), .CHECK_WIDTH(5)) u_credit_decode (
    .data(codec_credit_word[23:0]), .check(codec_credit_word[29:24]), .corrected(codec_credit_corrected),
    .single_error(codec_credit_single), .double_error(codec_credit_double));

  task automatic check_codecs();
    for (int trial = 0; trial < 40; trial++) begin
      codec_link = 7'($urandom);
      codec_credit = 24'($urandom);
      #0.01;
      for (int first = -1; first < 30; first++) begin
        for (int second = -1; second < first; second++) begin
          codec_link_word = {codec_link_check, codec_link};
          codec_credit_word = {codec_credit_check, codec_credit};
          if (first >= 0 && first < 12) begin
            codec_link_word[first] = !codec_link_word[first];
          end
          if (second >= 0 && second < 12) begin
            codec_link_word[second] = !codec_link_word[second];
          end
          if (first >= 0) begin
            codec_credit_word[first] = !codec_credit_word[first];
          end
          if (second >= 0) begin
            codec_credit_word[second] = !codec_credit_word[second];
          end
          #0.01;
          if (second < 0 && (codec_credit_corrected != codec_credit || codec_credit_double || codec_credit_single != (first >= 0))) begin
            $display("ERROR credit codec, flip %0d", first);
            errors++;
          end
          if (second >= 0 && (!codec_credit_double || codec_credit_single)) begin
            $display("ERROR credit codec, flips %0d %0d", first, second);
            errors++;
          end
          if (first < 12 && second < 0 && (codec_link_corrected != codec_link || codec_link_double || codec_link_single != (first >= 0))) begin
            $display("ERROR link codec, flip %0d", first);
            errors++;
          end
          if (first < 12 && second >= 0 && (!codec_link_double || codec_link_single)) begin
            $display("ERROR link codec, flips %0d %0d", first, second);
            errors++;
          end
        end
      end
    end
  endtask

  // words of the head and follower registers as the SRAM model holds them
  logic [63:0] head_word;
  logic [63:0] follower_word;
  logic [6:0]  head_word_next;
  logic        head_word_single;
  logic        head_word_double;
  logic [6:0]  follower_word_next;
  logic        follower_word_link_single;
  logic        follower_word_link_double;
  logic [23:0] follower_word_credit;
  logic        follower_word_credit_single;
  logic        follower_word_credit_double;

  assign head_word = dut.u_sram.u_macro.memory[dut.word_address];
  assign follower_word = dut.u_sram.u_macro.memory[dut.follower_address];

  secded_decode #(.DATA_WIDTH(7), .CHECK_WIDTH(4)) u_head_link_decode (
    .data(head_word[6:0]), .check(head_word[11:7]), .corrected(head_word_next),
    .single_error(head_word_single), .double_error(head_word_double));
  secded_decode #(.DATA_WIDTH(7), .CHECK_WIDTH(4)) u_follower_link_decode (
    .data(follower_word[6:0]), .check(follower_word[11:7]), .corrected(follower_word_next),
    .single_error(follower_word_link_single), .double_error(follower_word_link_double));
  secded_decode #(.DATA_WIDTH(24), .CHECK_WIDTH(5)) u_follower_credit_decode (
    .data(follower_word[35:12]), .check(follower_word[41:36]), .corrected(follower_word_credit),
    .single_error(follower_word_credit_single), .double_error(follower_word_credit_double));

  // list and parking walked from the arbiter's registers and SRAM model after every edge
  int invariant_errors = 0;
  int unlisted_cycles = 0;

  task automatic check_invariant();
    int         count [128];
    int         steps;
    int         parked;
    int         listed_total;
    int         listed_in_list;
    logic [6:0] queue;
    string      fault;
    fault = "";
    for (int k = 0; k < 128; k++) begin
      count[k] = 0;
    end
    listed_in_list = 0;
    if (dut.list_valid) begin
      queue = dut.head;
      steps = 0;
      while (steps <= 128) begin
        count[queue]++;
        listed_in_list += int'(dut.listed[queue]);
        steps++;
        if (queue == dut.tail) begin
          break;
        end
        queue = dut.u_sram.u_macro.memory[queue][6:0];
      end
      if (steps > 128) begin
        fault = "list does not reach its tail";
      end
    end
    parked = 0;
    for (int k = 0; k < $bits(dut.parked_valid); k++) begin
      if (dut.parked_valid[k]) begin
        parked++;
        count[dut.parked_queue[k]]++;
        if (!dut.listed[dut.parked_queue[k]]) begin
          fault = $sformatf("parked queue %h not LISTED", dut.parked_queue[k]);
        end
        if (k > 0 && !dut.parked_valid[k - 1]) begin
          fault = "parking has a gap";
        end
      end
    end
    if (parked > 0 && !dut.list_valid) begin
      fault = "queue parked while the list is empty";
    end
    listed_total = 0;
    for (int k = 0; k < 128; k++) begin
      listed_total += int'(dut.listed[k]);
    end
    if (int'(dut.listed_count) != listed_total) begin
      fault = $sformatf("LISTED count %0d, %0d queues LISTED", dut.listed_count, listed_total);
    end

    // a list without LISTED queues is emptied on the next edge, handing the head to the oldest parked queue
    if (dut.list_valid && listed_in_list == 0) begin
      unlisted_cycles++;
      if (unlisted_cycles > 1) begin
        fault = $sformatf("list without LISTED queues kept for %0d cycles, %0d parked", unlisted_cycles, parked);
      end
    end else begin
      unlisted_cycles = 0;
    end

    // head and follower registers hold what the SRAM holds, the credit being charged from p2 to p3
    if (dut.word_valid && !head_word_double && dut.head_next != head_word_next) begin
      fault = $sformatf("head registers of %h link to %h, SRAM to %h", dut.word_address, dut.head_next, head_word_next);
    end
    if (dut.follower_valid) begin
      if (!dut.word_valid || dut.follower_address != dut.head_next) begin
        fault = $sformatf("follower registers hold %h, which is not behind %h", dut.follower_address, dut.word_address);
      end else if (follower_word_link_double || follower_word_credit_double) begin
        fault = $sformatf("follower registers hold %h, whose SRAM word cannot be corrected", dut.follower_address);
      end else if (dut.follower_next != follower_word_next || {dut.follower_quantum, dut.follower_credit} != follower_word_credit) begin
        fault = $sformatf("follower registers of %h hold %h %h %h, SRAM %h %h", dut.follower_address, dut.follower_next,
                          dut.follower_credit, dut.follower_quantum, follower_word_next, follower_word_credit);
      end
    end

    for (int k = 0; k < 128; k++) begin
      if (dut.listed[k] && dut.leaving[k]) begin
        fault = $sformatf("queue %h both LISTED and LEAVING", 7'(k));
      end else if ((dut.listed[k] || dut.leaving[k]) && count[k] != 1) begin
        fault = $sformatf("queue %h seen %0d times in list and parking", 7'(k), count[k]);
      end else if (!dut.listed[k] && !dut.leaving[k] && count[k] != 0) begin
        fault = $sformatf("IDLE queue %h seen %0d times in list and parking", 7'(k), count[k]);
      end
    end
    if (fault != "") begin
      invariant_errors++;
      if (invariant_errors <= 10) begin
        $display("ERROR invariant at cycle %0d: %s", cycle, fault);
      end
    end
  endtask

  always @(negedge clk) begin
    if (!reset && init_done && !dut.rebuild_active) begin
      check_invariant();
    end else begin
      unlisted_cycles = 0;
    end
  end

  // events of the parking, counted so that every case is seen to reach them
  int park_count = 0;
  int rejoin_count = 0;
  int early_rejoin_count = 0;
  int take_count = 0;
  int rejoin_hold_count = 0;
  int pass_count = 0;
  int unpark_count = 0;
  int pass_hold_count = 0;

  always @(posedge clk) begin
    if (!reset) begin
      park_count <= park_count + int'(dut.park_now);
      rejoin_count <= rejoin_count + int'(dut.rejoin_now);
      early_rejoin_count <= early_rejoin_count + int'(dut.early_rejoin);
      take_count <= take_count + int'(dut.parked_take);
      rejoin_hold_count <= rejoin_hold_count + int'(msg_valid && dut.hold_for_rejoin);
      pass_count <= pass_count + int'(dut.pass);
      unpark_count <= unpark_count + int'(dut.unpark_now);
      pass_hold_count <= pass_hold_count + int'(msg_valid && dut.hold_for_pass);
    end
  end

  // input-port model of one-cell queues: the empty message follows the accepted grant
  logic [127:0] drain_after_grant = '0;
  logic [127:0] drain_pending = '0;
  int           drain_due [128];
  int           drain_delay = 5;

  always @(posedge clk) begin
    if (!reset && cell_phase == 2'd2 && accepted && drain_after_grant[{grant_input, grant_class}]) begin
      drain_after_grant[{grant_input, grant_class}] <= 1'b0;
      drain_pending[{grant_input, grant_class}] <= 1'b1;
      drain_due[{grant_input, grant_class}] <= cycle + drain_delay;
    end
  end

  always @(negedge clk) begin
    for (int k = 0; k < 128; k++) begin
      if (drain_pending[k] && cycle >= drain_due[k]) begin
        drain_pending[k] = 1'b0;
        fifo[fifo_count] = {1'b0, 7'(k)};
        fifo_count = fifo_count + 1;
      end
    end
  end

  // grants to a queue among the n log entries from first
  function automatic int grants_to(input int first, input int n, input logic [6:0] queue);
    int seen;
    seen = 0;
    for (int k = first; k < first + n && k < log_count; k++) begin
      if (log_queue[k] == queue) begin
        seen++;
      end
    end
    return seen;
  endfunction

  // cell times without a grant between log entries first and last
  function automatic int idle_between(input int first, input int last);
    int idle;
    idle = 0;
    for (int k = first + 1; k <= last; k++) begin
      idle += (log_cycle[k] - log_cycle[k - 1]) / 4 - 1;
    end
    return idle;
  endfunction

  task automatic wait_empty();
    while (fifo_count > 0 || drain_pending != '0 || dut.list_valid) begin
      @(negedge clk);
    end
  endtask

  task automatic empty_all();
    for (int k = 0; k < 128; k++) begin
      if (dut.listed[k]) begin
        push(1'b0, 7'(k));
      end
    end
    wait_empty();
  endtask

  task automatic wait_phase(input logic [1:0] phase);
    @(negedge clk);
    while (cell_phase != phase) begin
      @(negedge clk);
    end
  endtask

  localparam logic [6:0] QA = 7'h11;
  localparam logic [6:0] QB = 7'h05;
  localparam logic [6:0] QC = 7'h40;
  localparam logic [6:0] QD = 7'h7f;
  localparam logic [6:0] QE = 7'h50;
  localparam logic [6:0] QF = 7'h61;
  localparam logic [6:0] QG = 7'h12;
  localparam logic [6:0] QH = 7'h13;
  localparam logic [6:0] QI = 7'h2a;
  localparam logic [6:0] QJ = 7'h24;
  localparam logic [6:0] QK = 7'h45;
  localparam logic [6:0] QL = 7'h09;
  localparam logic [6:0] QM = 7'h1a;
  localparam logic [6:0] QN = 7'h33;
  localparam logic [6:0] QO = 7'h4c;
  localparam logic [6:0] QP = 7'h6e;

  logic [15:0] value;
  int          start;
  int          entry;
  int          latency;
  int          pushed;
  logic [6:0]  sequence_a [];
  logic [6:0]  random_queue [6];
  logic        announced [6];

  initial begin
    check_codecs();

    // reset and initialization
    repeat (5) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    start = cycle;
    while (!init_done) begin
      @(posedge clk);
      if (msg_pop || (|grant_onehot)) begin
        $display("ERROR activity during initialization");
        errors++;
      end
    end
    if (cycle - start < 128 || cycle - start > 131) begin
      $display("ERROR initialization took %0d cycles", cycle - start);
      errors++;
    end

    // register access
    write_quantum(QA, 16'd3);
    expect_register({1'b0, QA}, 16'd3, "quantum read back");
    write_quantum(QB, 16'd0);
    expect_register({1'b0, QB}, 16'd1, "quantum 0 stored as 1");
    expect_register({1'b0, QH}, 16'd1, "initial quantum");
    expect_register(8'h80, 16'd0, "corrected count after reset");
    expect_register(8'h81, 16'd0, "uncorrectable count after reset");
    register_access(1'b1, 8'h83, 16'h0155, value);
    expect_register(8'h83, 16'h0155, "diagnostic mask");
    register_access(1'b1, 8'h83, 16'h0000, value);
    expect_register(8'h85, 16'd0, "unused status");

    // one queue, turn of three, first and last bits
    @(negedge clk);
    while (cell_phase != 2'd2) begin
      @(negedge clk);
    end
    start = log_count;
    push(1'b1, QA);
    pushed = cycle;
    wait_grants(9);
    latency = log_cycle[start] - pushed;
    if (latency > 7) begin
      $display("ERROR empty list latency %0d cycles", latency);
      errors++;
    end
    for (int k = 0; k < 9; k++) begin
      if (log_queue[start + k] != QA || log_last[start + k] != (k % 3 == 2) || log_first[start + k] != (k == 0)) begin
        $display("ERROR single queue grant %0d: queue %h last %b first %b", k, log_queue[start + k], log_last[start + k], log_first[start + k]);
        errors++;
      end
    end

    // three queues in list order with quanta 3, 1, 2
    write_quantum(QC, 16'd2);
    push(1'b1, QB);
    push(1'b1, QC);
    wait_grants(24);
    start = find_accepted(start + 9, QB);
    sequence_a = '{QB, QC, QC, QA, QA, QA, QB, QC, QC, QA, QA, QA};
    expect_sequence(start, sequence_a, "list order");

    // refused grants repeat and cost nothing
    accept_mode = 1;
    start = log_count;
    wait_grants(24);
    accept_mode = 0;
    for (int k = start; k < start + 23; k++) begin
      if (!log_accepted[k] && (log_queue[k + 1] != log_queue[k] || log_last[k + 1] != log_last[k])) begin
        $display("ERROR refused grant %0d not repeated", k);
        errors++;
      end
    end
    start = find_accepted(start, QB);
    sequence_a = '{QB, QC, QC, QA, QA, QA, QB, QC, QC};
    expect_sequence(start, sequence_a, "order with refusals");

    // removal of a queue that went empty, and protocol errors
    push(1'b0, QB);
    cells(2);
    start = log_count + 2;
    wait_grants(14);
    for (int k = start; k < log_count; k++) begin
      if (log_queue[k] == QB) begin
        $display("ERROR removed queue granted");
        errors++;
      end
    end
    push(1'b0, QB);
    push(1'b1, QA);
    cells(2);
    expect_register(8'h84, 16'd2, "protocol error count");

    // A leaving head alone in the list beside a parked queue: the list is emptied on the next edge and
    // the parked queue becomes head. A message for the old head on that edge waits, then appends it.
    entry = -1;
    while (entry < 0) begin
      @(negedge clk);
      if (cell_phase == 2'd3 && log_count > 0 && log_queue[log_count - 1] == QC && !log_last[log_count - 1]) begin
        entry = log_count;
      end
    end
    if (!dut.parked_valid[0] || dut.parked_queue[0] != QA || dut.head != QC || dut.tail != QC) begin
      $display("ERROR emptying with a parked queue: set-up not reached");
      errors++;
    end
    value = 16'(unpark_count);
    fifo[fifo_count] = {1'b0, QC};
    fifo_count = fifo_count + 1;
    @(negedge clk);
    fifo[fifo_count] = {1'b1, QC};
    fifo_count = fifo_count + 1;
    #0.1;
    if (msg_pop) begin
      $display("ERROR message taken on the edge that empties the list");
      errors++;
    end
    @(negedge clk);
    if (16'(unpark_count) != value + 16'd1 || dut.head != QA || dut.tail != QA || dut.parked_valid != '0) begin
      $display("ERROR emptying with a parked queue: head %h tail %h parked %b", dut.head, dut.tail, dut.parked_valid);
      errors++;
    end
    wait_grants(9);
    if (log_queue[entry] != QA || log_cycle[entry] - log_cycle[entry - 1] != 8) begin
      $display("ERROR emptying with a parked queue: next grant %h after %0d cycles, expected %h after 8",
               log_queue[entry], log_cycle[entry] - log_cycle[entry - 1], QA);
      errors++;
    end
    sequence_a = '{QA, QA, QA, QC, QA, QA, QA, QC, QC};
    expect_sequence(entry, sequence_a, "emptying with a parked queue");
    if (!log_last[entry + 3] || log_first[entry + 3]) begin
      $display("ERROR appended again after the emptying: last %b first %b", log_last[entry + 3], log_first[entry + 3]);
      errors++;
    end

    // stale entries are emptied in one cycle
    for (int k = 0; k < 8; k++) begin
      push(1'b1, 7'h30 + 7'(k));
    end
    push(1'b0, QA);
    push(1'b0, QC);
    cells(3);
    for (int k = 0; k < 8; k++) begin
      push(1'b0, 7'h30 + 7'(k));
    end
    while (fifo_count > 0) begin
      @(negedge clk);
    end
    cells(1);
    start = log_count;
    push(1'b1, QD);
    pushed = cycle;
    wait_grants(1);
    latency = log_cycle[start] - pushed;
    if (log_queue[start] != QD || !log_first[start] || latency > 7) begin
      $display("ERROR after emptying: grant %h first %b latency %0d", log_queue[start], log_first[start], latency);
      errors++;
    end

    // single credit error through the diagnostic mask
    register_access(1'b1, 8'h83, 16'h0001, value);
    write_quantum(QE, 16'd2);
    expect_register(8'h83, 16'h0000, "credit mask cleared");
    push(1'b1, QE);
    start = log_count;
    wait_grants(12);
    sequence_a = '{QE, QE, QD, QE, QE, QD};
    expect_sequence(find_accepted(start, QE), sequence_a, "corrected word");
    expect_register(8'h80, 16'd1, "corrected count");
    expect_register(8'h82, {9'd0, QE}, "last error address, credit");
    expect_register({1'b0, QE}, 16'd2, "corrected quantum");

    // double credit error: quantum and credit fall to 1
    register_access(1'b1, 8'h83, 16'h0003, value);
    write_quantum(QF, 16'd5);
    push(1'b1, QF);
    start = log_count;
    wait_grants(12);
    start = find_accepted(start, QF);
    for (int k = start; k >= 0 && k < log_count; k++) begin
      if (log_queue[k] == QF && (!log_last[k] || (k > start && log_queue[k - 1] == QF))) begin
        $display("ERROR double credit error: queue still has a turn longer than one");
        errors++;
      end
    end
    if (start < 0) begin
      $display("ERROR queue with double credit error never granted");
      errors++;
    end
    expect_register(8'h81, 16'd1, "uncorrectable count, credit");
    expect_register(8'h82, {9'd0, QF}, "last error address, double credit");
    expect_register({1'b0, QF}, 16'd1, "quantum after double error");

    // double link error: grant cancelled, list rebuilt in index order
    register_access(1'b1, 8'h83, 16'h00c0, value);
    start = log_count;
    wait_grants(20);
    expect_register(8'h81, 16'd2, "uncorrectable count, link");
    register_access(1'b0, 8'h82, 16'd0, value);
    if (!value[7] || !(value[6:0] == QD || value[6:0] == QE || value[6:0] == QF)) begin
      $display("ERROR last error address after link error %h", value);
      errors++;
    end
    entry = -1;
    for (int k = start + 1; k < log_count; k++) begin
      if (entry < 0 && log_cycle[k] - log_cycle[k - 1] > 128) begin
        entry = k;
      end
    end
    if (entry < 0) begin
      $display("ERROR no rebuild gap seen");
      errors++;
    end else begin
      if (log_queue[entry] != QE) begin
        $display("ERROR rebuilt list starts with %h", log_queue[entry]);
        errors++;
      end
      sequence_a = '{QF, QD, QE, QE, QF, QD};
      expect_sequence(find_accepted(entry, QF), sequence_a, "rebuilt list");
    end

    // quantum write to the head while it is granted every cell
    push(1'b0, QD);
    push(1'b0, QE);
    push(1'b0, QF);
    cells(12);
    write_quantum(QG, 16'd8);
    push(1'b1, QG);
    wait_grants(3);
    write_quantum(QG, 16'd2);
    start = log_count;
    wait_grants(7);
    for (int k = 0; k < 6; k++) begin
      if (log_queue[start + k] != QG || log_last[start + k] == log_last[start + k + 1]) begin
        $display("ERROR head quantum write: grant %0d queue %h last %b", k, log_queue[start + k], log_last[start + k]);
        errors++;
      end
    end
    expect_register({1'b0, QG}, 16'd2, "head quantum read back");

    // list emptied while a grant is in flight: the accept still charges
    entry = -1;
    while (entry < 0) begin
      @(negedge clk);
      if (cell_phase == 2'd0 && log_count > 0 && log_last[log_count - 1]) begin
        entry = log_count;
      end
    end
    fifo[fifo_count] = {1'b0, QG};
    fifo_count = fifo_count + 1;
    cells(4);
    start = log_count;
    push(1'b1, QG);
    wait_grants(3);
    if (log_queue[entry] != QG || log_last[entry] || !log_accepted[entry]) begin
      $display("ERROR in-flight grant before emptying");
      errors++;
    end
    if (log_queue[start] != QG || !log_first[start] || !log_last[start] || log_last[start + 1]) begin
      $display("ERROR credit after emptying: first %b last %b then last %b", log_first[start], log_last[start], log_last[start + 1]);
      errors++;
    end

    // head parked and append in the same cell: the appended queue goes ahead of the parked ones
    write_quantum(QG, 16'd1);
    write_quantum(QI, 16'd1);
    push(1'b1, QI);
    wait_grants(4);
    entry = -1;
    while (entry < 0) begin
      @(negedge clk);
      if (cell_phase == 2'd2 && (|grant_onehot) && {grant_input, grant_class} == QG) begin
        entry = log_count;
      end
    end
    fifo[fifo_count] = {1'b1, QH};
    fifo_count = fifo_count + 1;
    #0.1;
    if (!msg_pop) begin
      $display("ERROR append not taken in the p2 slot");
      errors++;
    end
    wait_grants(7);
    sequence_a = '{QG, QH, QI, QG, QH, QI, QG};
    expect_sequence(entry, sequence_a, "park and append");

    // append to a list of one in p2 while its head moves
    push(1'b0, QI);
    push(1'b0, QH);
    cells(8);
    entry = -1;
    while (entry < 0) begin
      @(negedge clk);
      if (cell_phase == 2'd2 && (|grant_onehot) && {grant_input, grant_class} == QG && log_count > 0 && log_queue[log_count - 1] == QG) begin
        entry = log_count;
      end
    end
    fifo[fifo_count] = {1'b1, QB};
    fifo_count = fifo_count + 1;
    wait_grants(6);
    sequence_a = '{QG, QB, QG, QB, QG, QB};
    expect_sequence(entry, sequence_a, "two-queue list");
    expect_register(8'h81, 16'd2, "no new uncorrectable errors");
    expect_register(8'h80, 16'd1, "no new corrected errors");

    // short bit over turns of 65 and 64
    write_quantum(QJ, 16'd65);
    write_quantum(QK, 16'd64);
    push(1'b1, QJ);
    push(1'b1, QK);
    start = log_count;
    wait_grants(140);
    check_short_turn(find_accepted(start, QJ), QJ, 65);
    check_short_turn(find_accepted(start, QK), QK, 64);

    // passing a leaving head starts from an empty list
    empty_all();
    cells(1);
    accept_mode = 0;

    // list of one: a leaving head listed again before p2 stays at the head, with no follower to pass to
    write_quantum(QL, 16'd2);
    push(1'b1, QL);
    wait_grants(2);
    entry = -1;
    while (entry < 0) begin
      @(negedge clk);
      if (cell_phase == 2'd3 && log_count > 0 && log_queue[log_count - 1] == QL && !log_last[log_count - 1]) begin
        entry = log_count;
      end
    end
    value = 16'(pass_count);
    fifo[fifo_count] = {1'b0, QL};
    fifo_count = fifo_count + 1;
    @(negedge clk);
    fifo[fifo_count] = {1'b1, QL};
    fifo_count = fifo_count + 1;
    wait_grants(1);
    if (log_queue[entry] != QL || !log_last[entry] || log_cycle[entry] - log_cycle[entry - 1] != 8 || 16'(pass_count) != value) begin
      $display("ERROR relisted head alone: next grant %h last %b gap %0d, %0d passes", log_queue[entry], log_last[entry],
               log_cycle[entry] - log_cycle[entry - 1], pass_count - int'(value));
      errors++;
    end

    // list of one: a non-empty message for the head being removed waits one cycle, then appends it
    entry = -1;
    while (entry < 0) begin
      @(negedge clk);
      if (cell_phase == 2'd3 && log_count > 0 && log_queue[log_count - 1] == QL && !log_last[log_count - 1]) begin
        entry = log_count;
      end
    end
    fifo[fifo_count] = {1'b0, QL};
    fifo_count = fifo_count + 1;
    repeat (3) @(negedge clk);
    fifo[fifo_count] = {1'b1, QL};
    fifo_count = fifo_count + 1;
    #0.1;
    if (msg_pop) begin
      $display("ERROR message for the removed head taken in p2");
      errors++;
    end
    wait_grants(1);
    if (log_queue[entry] != QL || !log_first[entry] || !log_last[entry]) begin
      $display("ERROR append after removal: grant %h first %b last %b", log_queue[entry], log_first[entry], log_last[entry]);
      errors++;
    end
    push(1'b0, QL);
    wait_empty();

    // a leaving follower is not passed to: the head costs one cell, then the follower is passed in turn
    write_quantum(QM, 16'd2);
    write_quantum(QN, 16'd2);
    write_quantum(QO, 16'd2);
    push(1'b1, QM);
    push(1'b1, QN);
    push(1'b1, QO);
    entry = -1;
    while (entry < 0) begin
      @(negedge clk);
      if (cell_phase == 2'd2 && (|grant_onehot) && {grant_input, grant_class} == QM && !grant_last) begin
        entry = log_count;
      end
    end
    value = 16'(pass_count);
    fifo[fifo_count] = {1'b0, QM};
    fifo_count = fifo_count + 1;
    @(negedge clk);
    fifo[fifo_count] = {1'b0, QN};
    fifo_count = fifo_count + 1;
    wait_grants(3);
    sequence_a = '{QM, QO, QO};
    expect_sequence(entry, sequence_a, "leaving follower");
    if (log_cycle[entry + 1] - log_cycle[entry] != 8 || 16'(pass_count) != value + 16'd1) begin
      $display("ERROR leaving follower: %0d cycles from %h to %h, %0d passes, expected 8 and 1",
               log_cycle[entry + 1] - log_cycle[entry], QM, QO, pass_count - int'(value));
      errors++;
    end
    push(1'b0, QO);
    wait_empty();

    // a message for the head passed on the p0 edge waits one cycle, then finds it IDLE and appends it
    write_quantum(QM, 16'd2);
    write_quantum(QN, 16'd2);
    write_quantum(QO, 16'd2);
    push(1'b1, QM);
    push(1'b1, QN);
    entry = -1;
    while (entry < 0) begin
      @(negedge clk);
      if (cell_phase == 2'd3 && log_count > 0 && log_queue[log_count - 1] == QM && !log_last[log_count - 1]) begin
        entry = log_count;
      end
    end
    value = 16'(pass_hold_count);
    fifo[fifo_count] = {1'b0, QM};
    fifo_count = fifo_count + 1;
    @(negedge clk);
    fifo[fifo_count] = {1'b1, QM};
    fifo_count = fifo_count + 1;
    #0.1;
    if (msg_pop) begin
      $display("ERROR message for the passed head taken on the p0 edge");
      errors++;
    end
    repeat (2) @(negedge clk);
    if (16'(pass_hold_count) == value || fifo_count != 0 || !dut.listed[QM] || dut.tail != QM) begin
      $display("ERROR message for the passed head: held %0d, %0d left, LISTED %b, tail %h",
               pass_hold_count - int'(value), fifo_count, dut.listed[QM], dut.tail);
      errors++;
    end
    wait_grants(4);
    sequence_a = '{QN, QN, QM, QN};
    expect_sequence(entry, sequence_a, "passed head appended again");
    if (log_cycle[entry] - log_cycle[entry - 1] != 4 || !log_last[entry + 2] || log_first[entry + 2]) begin
      $display("ERROR passed head appended again: gap %0d, last %b first %b", log_cycle[entry] - log_cycle[entry - 1],
               log_last[entry + 2], log_first[entry + 2]);
      errors++;
    end
    push(1'b0, QM);
    push(1'b0, QN);
    wait_empty();

    // A leaving head with a listed follower is passed at p0, with the follower's word read on the p1 edge.
    // An append onto that follower, which is the tail, meets the read (p1) or the load (p2) of its word.
    write_quantum(QN, 16'd1);
    write_quantum(QO, 16'd1);
    for (int offset = 0; offset < 2; offset++) begin
      write_quantum(QM, 16'd2);
      wait_phase(2'd3);
      start = log_count;
      value = 16'(pass_count);
      push(1'b1, QM);
      push(1'b1, QN);
      repeat (4 + offset) @(negedge clk);
      fifo[fifo_count] = {1'b1, QO};
      fifo_count = fifo_count + 1;
      @(negedge clk);
      fifo[fifo_count] = {1'b0, QM};
      fifo_count = fifo_count + 1;
      wait_grants(4);
      sequence_a = '{QM, QN, QO, QN};
      expect_sequence(start, sequence_a, $sformatf("append onto the follower at p%0d", offset + 1));
      if (idle_between(start, start + 3) != 0 || 16'(pass_count) != value + 16'd1 || !log_last[start + 1]) begin
        $display("ERROR append onto the follower at p%0d: %0d idle cells, %0d passes", offset + 1,
                 idle_between(start, start + 3), pass_count - int'(value));
        errors++;
      end
      push(1'b0, QN);
      push(1'b0, QO);
      wait_empty();
    end

    // a register-port quantum write to the follower reaches its held word
    write_quantum(QM, 16'd8);
    write_quantum(QN, 16'd1);
    wait_phase(2'd3);
    start = log_count;
    push(1'b1, QM);
    push(1'b1, QN);
    wait_grants(1);
    write_quantum(QN, 16'd3);
    push(1'b0, QM);
    while (grants_to(start, log_count - start, QN) < 3) begin
      @(negedge clk);
    end
    entry = find_accepted(start, QN);
    sequence_a = '{QN, QN, QN};
    expect_sequence(entry, sequence_a, "quantum written to the follower");
    if (entry < 1 || log_cycle[entry] - log_cycle[entry - 1] != 4 || log_last[entry] || log_last[entry + 1] || !log_last[entry + 2]) begin
      $display("ERROR quantum written to the follower: gap %0d, last %b %b %b", entry < 1 ? -1 : log_cycle[entry] - log_cycle[entry - 1],
               log_last[entry], log_last[entry + 1], log_last[entry + 2]);
      errors++;
    end
    push(1'b0, QN);
    wait_empty();

    // a register-port read that meets the follower read on the p1 edge waits for the next edge
    write_quantum(QP, 16'd5);
    write_quantum(QM, 16'd2);
    write_quantum(QN, 16'd1);
    wait_phase(2'd3);
    start = log_count;
    push(1'b1, QM);
    push(1'b1, QN);
    repeat (4) @(negedge clk);
    cfg_request = 1'b1;
    cfg_write = 1'b0;
    cfg_address = {1'b0, QP};
    fifo[fifo_count] = {1'b0, QM};
    fifo_count = fifo_count + 1;
    @(posedge clk);
    while (!cfg_done) begin
      @(posedge clk);
    end
    value = cfg_rdata;
    @(negedge clk);
    cfg_request = 1'b0;
    if (value != 16'd5) begin
      $display("ERROR register read beside the follower read: %h, expected 5", value);
      errors++;
    end
    wait_grants(2);
    sequence_a = '{QM, QN};
    expect_sequence(start, sequence_a, "pass after a register read on the p1 edge");
    if (log_cycle[start + 1] - log_cycle[start] != 4) begin
      $display("ERROR pass after a register read on the p1 edge: gap %0d", log_cycle[start + 1] - log_cycle[start]);
      errors++;
    end
    push(1'b0, QN);
    wait_empty();

    // random announcements of six queues with refusals and quantum writes, under the invariant checker
    for (int k = 0; k < 6; k++) begin
      random_queue[k] = 7'h70 + 7'(k);
      announced[k] = 1'b0;
      write_quantum(random_queue[k], 16'(1 + k % 3));
    end
    value = 16'(pass_count + unpark_count);
    for (int step = 0; step < 900; step++) begin
      entry = $urandom_range(0, 5);
      if (fifo_count < 4) begin
        announced[entry] = !announced[entry];
        push(announced[entry], random_queue[entry]);
      end
      accept_mode = $urandom_range(0, 4) == 0 ? 1 : 0;
      if ($urandom_range(0, 60) == 0) begin
        write_quantum(random_queue[$urandom_range(0, 5)], 16'($urandom_range(1, 3)));
      end
      repeat ($urandom_range(0, 6)) @(negedge clk);
    end
    accept_mode = 0;
    for (int k = 0; k < 6; k++) begin
      if (announced[k]) begin
        push(1'b0, random_queue[k]);
      end
    end
    wait_empty();
    if (16'(pass_count + unpark_count) == value) begin
      $display("ERROR random announcements reached no pass and no emptying with a parked queue");
      errors++;
    end

    // parking cases start from an empty list
    empty_all();
    cells(1);
    accept_mode = 0;
    write_quantum(QA, 16'd1);
    write_quantum(QB, 16'd1);
    write_quantum(QC, 16'd1);
    write_quantum(QD, 16'd1);

    // list of two alternates, each turn end handing the head to the parked queue
    start = log_count;
    push(1'b1, QA);
    push(1'b1, QB);
    wait_grants(12);
    sequence_a = '{QA, QB, QA, QB, QA, QB, QA, QB, QA, QB};
    expect_sequence(start, sequence_a, "list of two");
    if (idle_between(start + 1, start + 11) != 0) begin
      $display("ERROR list of two: %0d idle cells", idle_between(start + 1, start + 11));
      errors++;
    end
    if (early_rejoin_count == 0) begin
      $display("ERROR list of two: no early rejoin seen");
      errors++;
    end

    // early rejoin on the p2 edge: a message for the parked queue waits, then makes it LEAVING at the head
    wait_phase(2'd2);
    while (!(dut.parked_valid[0] && grant_last && dut.parked_queue[0] == QB)) begin
      wait_phase(2'd2);
    end
    entry = log_count;
    value = 16'(rejoin_hold_count);
    fifo[fifo_count] = {1'b0, QB};
    fifo_count = fifo_count + 1;
    #0.1;
    if (msg_pop) begin
      $display("ERROR message for the queue of an early rejoin taken on that edge");
      errors++;
    end
    wait_grants(6);
    if (16'(rejoin_hold_count) == value || grants_to(entry + 1, 5, QB) != 0 || idle_between(entry, entry + 5) != 1) begin
      $display("ERROR early rejoin hold: B granted %0d times, %0d idle cells", grants_to(entry + 1, 5, QB), idle_between(entry, entry + 5));
      errors++;
    end

    // list of three with quantum 1 runs in strict rotation
    start = log_count;
    push(1'b1, QB);
    push(1'b1, QC);
    wait_grants(3);
    start = find_accepted(start, QB);
    wait_grants(12);
    sequence_a = '{QB, QC, QA, QB, QC, QA, QB, QC, QA, QB, QC, QA};
    expect_sequence(start, sequence_a, "list of three");
    if (idle_between(start, start + 11) != 0 || rejoin_count == 0) begin
      $display("ERROR list of three: %0d idle cells, %0d rejoins", idle_between(start, start + 11), rejoin_count);
      errors++;
    end

    // a non-empty message for a parked queue is a protocol error and changes nothing
    register_access(1'b0, 8'h84, 16'd0, value);
    wait_phase(2'd1);
    while (!dut.parked_valid[0]) begin
      wait_phase(2'd1);
    end
    entry = log_count;
    fifo[fifo_count] = {1'b1, dut.parked_queue[0]};
    fifo_count = fifo_count + 1;
    wait_grants(6);
    expect_register(8'h84, value + 16'd1, "protocol error for a parked queue");
    if (idle_between(entry, entry + 5) != 0 || grants_to(entry, 6, QA) != 2 || grants_to(entry, 6, QB) != 2 || grants_to(entry, 6, QC) != 2) begin
      $display("ERROR rotation after a protocol error on a parked queue");
      errors++;
    end

    // the head parked on a p2 edge keeps its empty message one cycle, which then takes it out
    wait_phase(2'd2);
    while (!(grant_last && {grant_input, grant_class} == QC)) begin
      wait_phase(2'd2);
    end
    entry = log_count;
    value = 16'(take_count);
    fifo[fifo_count] = {1'b0, QC};
    fifo_count = fifo_count + 1;
    #0.1;
    if (msg_pop) begin
      $display("ERROR message for the head taken on the edge that parks it");
      errors++;
    end
    wait_grants(8);
    if (16'(take_count) == value || grants_to(entry + 1, 7, QC) != 0 || idle_between(entry, entry + 7) != 0) begin
      $display("ERROR parked head emptied: C granted %0d times, %0d idle cells", grants_to(entry + 1, 7, QC), idle_between(entry, entry + 7));
      errors++;
    end

    // taken out of the parking and back again: appended as an IDLE queue, never lost
    start = log_count;
    push(1'b1, QC);
    wait_grants(9);
    sequence_a = '{QC, QA, QB, QC, QA, QB};
    expect_sequence(find_accepted(start, QC), sequence_a, "queue back after leaving the parking");

    // p0 rejoin: a message for the rejoining queue waits one cycle, then makes it LEAVING in the list
    push(1'b1, QD);
    wait_grants(4);
    wait_phase(2'd0);
    while (!dut.parked_valid[$bits(dut.parked_valid) - 1]) begin
      wait_phase(2'd0);
    end
    entry = log_count;
    value = {9'd0, dut.parked_queue[0]};
    fifo[fifo_count] = {1'b0, dut.parked_queue[0]};
    fifo_count = fifo_count + 1;
    #0.1;
    if (msg_pop) begin
      $display("ERROR message for the rejoining queue taken on the rejoin edge");
      errors++;
    end
    repeat (2) @(negedge clk);
    if (fifo_count != 0 || !dut.leaving[value[6:0]]) begin
      $display("ERROR held message for the rejoined queue did not act one cycle later");
      errors++;
    end
    // its follower is LISTED and held when it reaches the head, so it is passed without a lost cell
    wait_grants(6);
    if (grants_to(entry, 6, value[6:0]) != 0 || idle_between(entry, entry + 5) != 0) begin
      $display("ERROR rejoined queue emptied: granted %0d times, %0d idle cells", grants_to(entry, 6, value[6:0]), idle_between(entry, entry + 5));
      errors++;
    end

    // one-cell queues among two backlogged ones: each drains in the parking and costs no cell
    // The backlogged queues take turns of 4 so that every append has left the staging fifo before
    // the first one-cell grant, which keeps the empty messages from queueing behind them.
    empty_all();
    write_quantum(QA, 16'd4);
    write_quantum(QB, 16'd4);
    start = log_count;
    push(1'b1, QA);
    push(1'b1, QB);
    for (int k = 0; k < 8; k++) begin
      drain_after_grant[7'h30 + 7'(k)] = 1'b1;
      push(1'b1, 7'h30 + 7'(k));
    end
    wait_grants(24);
    start = find_accepted(start, QA);
    for (int k = 0; k < 8; k++) begin
      if (grants_to(start, log_count - start, 7'h30 + 7'(k)) != 1) begin
        $display("ERROR one-cell queue %h granted %0d times", 7'h30 + 7'(k), grants_to(start, log_count - start, 7'h30 + 7'(k)));
        errors++;
      end
    end
    if (idle_between(start, log_count - 1) != 0) begin
      $display("ERROR one-cell queues cost %0d idle cells", idle_between(start, log_count - 1));
      errors++;
    end

    // beside one backlogged queue the last one-cell queue comes back by the early rejoin, one cycle
    // before its empty message, and costs one cell at the head
    push(1'b0, QB);
    write_quantum(QA, 16'd1);
    write_quantum(QB, 16'd1);
    wait_grants(4);
    for (int k = 0; k < 4; k++) begin
      drain_after_grant[7'h38 + 7'(k)] = 1'b1;
      push(1'b1, 7'h38 + 7'(k));
    end
    start = log_count;
    wait_grants(16);
    for (int k = 0; k < 4; k++) begin
      if (grants_to(start, log_count - start, 7'h38 + 7'(k)) != 1) begin
        $display("ERROR one-cell queue %h granted %0d times", 7'h38 + 7'(k), grants_to(start, log_count - start, 7'h38 + 7'(k)));
        errors++;
      end
    end
    if (idle_between(start, log_count - 1) != 1) begin
      $display("ERROR one-cell queues beside one backlogged queue cost %0d idle cells, expected 1", idle_between(start, log_count - 1));
      errors++;
    end

    // the same with the empty message by p1 of the next cell: no cell lost
    drain_delay = 3;
    for (int k = 0; k < 4; k++) begin
      drain_after_grant[7'h38 + 7'(k)] = 1'b1;
      push(1'b1, 7'h38 + 7'(k));
    end
    start = log_count;
    wait_grants(16);
    if (idle_between(start, log_count - 1) != 0) begin
      $display("ERROR early empty messages still cost %0d idle cells", idle_between(start, log_count - 1));
      errors++;
    end
    drain_delay = 5;

    // every queue empties while one is parked: the parking is left empty and the next append is first
    push(1'b1, QB);
    push(1'b1, QC);
    wait_grants(6);
    while (!dut.parked_valid[0]) begin
      @(negedge clk);
    end
    push(1'b0, QA);
    push(1'b0, QB);
    push(1'b0, QC);
    wait_empty();
    if (dut.parked_valid != '0) begin
      $display("ERROR parking not empty with the list");
      errors++;
    end
    cells(1);
    start = log_count;
    push(1'b1, QD);
    pushed = cycle;
    wait_grants(1);
    latency = log_cycle[start] - pushed;
    if (log_queue[start] != QD || !log_first[start] || latency > 7) begin
      $display("ERROR after the parking emptied: grant %h first %b latency %0d", log_queue[start], log_first[start], latency);
      errors++;
    end

    // rebuild with queues parked: scanned back in index order
    push(1'b1, QA);
    push(1'b1, QB);
    push(1'b1, QC);
    wait_grants(8);
    register_access(1'b1, 8'h83, 16'h00c0, value);
    start = log_count;
    wait_grants(20);
    expect_register(8'h81, 16'd3, "uncorrectable count, link error with parked queues");
    entry = -1;
    for (int k = start + 1; k < log_count; k++) begin
      if (entry < 0 && log_cycle[k] - log_cycle[k - 1] > 128) begin
        entry = k;
      end
    end
    if (entry < 0) begin
      $display("ERROR no rebuild gap seen with parked queues");
      errors++;
    end else begin
      sequence_a = '{QB, QA, QC, QD, QB, QA, QC, QD};
      expect_sequence(entry, sequence_a, "rebuilt list with parked queues");
    end

    if (park_count == 0 || rejoin_count == 0 || early_rejoin_count == 0 || take_count == 0 || rejoin_hold_count == 0
        || pass_count == 0 || unpark_count == 0 || pass_hold_count == 0) begin
      $display("ERROR parking events not all seen: park %0d rejoin %0d early %0d take %0d hold %0d pass %0d unpark %0d pass hold %0d",
               park_count, rejoin_count, early_rejoin_count, take_count, rejoin_hold_count, pass_count, unpark_count, pass_hold_count);
      errors++;
    end

    // rebuild whose faulty queue has the lowest index
    // B's link takes the double error and B heads the rebuilt list. Its word must be read again, since
    // the head registers still hold the link and credit of A, the head before the faulty read.
    empty_all();
    cells(1);
    accept_mode = 0;
    write_quantum(QB, 16'd1);
    write_quantum(QA, 16'd3);
    push(1'b1, QB);
    wait_grants(2);
    register_access(1'b1, 8'h83, 16'h00c0, value);
    push(1'b1, QA);
    start = log_count;
    wait_grants(14);
    expect_register(8'h82, {8'd0, 1'b1, QB}, "last error address, link of the lowest queue");
    entry = -1;
    for (int k = start + 1; k < log_count; k++) begin
      if (entry < 0 && log_cycle[k] - log_cycle[k - 1] > 128) begin
        entry = k;
      end
    end
    if (entry < 0) begin
      $display("ERROR no rebuild gap seen for the lowest queue");
      errors++;
    end else begin
      if (log_queue[entry] != QB || !log_last[entry] || log_last[entry + 1]) begin
        $display("ERROR rebuilt head %h with last %b, then last %b, expected %h with a turn of 1", log_queue[entry],
                 log_last[entry], log_last[entry + 1], QB);
        errors++;
      end
      sequence_a = '{QB, QA, QA, QA, QB, QA, QA, QA};
      expect_sequence(entry, sequence_a, "rebuilt list headed by the faulty queue");
    end
    push(1'b0, QA);
    push(1'b0, QB);
    wait_empty();

    errors += invariant_errors;

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
      $error("output arbiter test failed");
    end
    $finish;
  end

endmodule
