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
    if (cycle > 20000) begin
      $display("UNIT FAIL watchdog");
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

  logic [15:0] value;
  int          start;
  int          entry;
  int          latency;
  int          pushed;
  logic [6:0]  sequence_a [];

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

    // a leaving head that is listed again before p2 stays at the head
    entry = -1;
    while (entry < 0) begin
      @(negedge clk);
      if (cell_phase == 2'd3 && log_count > 0 && log_queue[log_count - 1] == QC && !log_last[log_count - 1]) begin
        entry = log_count;
      end
    end
    fifo[fifo_count] = {1'b0, QC};
    fifo_count = fifo_count + 1;
    @(negedge clk);
    fifo[fifo_count] = {1'b1, QC};
    fifo_count = fifo_count + 1;
    wait_grants(1);
    if (log_queue[entry] != QC || !log_last[entry]) begin
      $display("ERROR relisted head: next grant %h last %b", log_queue[entry], log_last[entry]);
      errors++;
    end
    if (log_cycle[entry] - log_cycle[entry - 1] != 8) begin
      $display("ERROR relisted head: expected one empty cell, gap %0d", log_cycle[entry] - log_cycle[entry - 1]);
      errors++;
    end
    start = log_count;
    wait_grants(10);
    if (find_accepted(start, QC) < 0) begin
      $display("ERROR relisted queue lost");
      errors++;
    end

    // a non-empty message for the head being removed waits one cycle, then appends
    entry = -1;
    while (entry < 0) begin
      @(negedge clk);
      if (cell_phase == 2'd3 && log_count > 0 && log_queue[log_count - 1] == QC && !log_last[log_count - 1]) begin
        entry = log_count;
      end
    end
    fifo[fifo_count] = {1'b0, QC};
    fifo_count = fifo_count + 1;
    repeat (3) @(negedge clk);
    fifo[fifo_count] = {1'b1, QC};
    fifo_count = fifo_count + 1;
    #0.1;
    if (msg_pop) begin
      $display("ERROR message for the removed head taken in p2");
      errors++;
    end
    start = log_count;
    wait_grants(10);
    sequence_a = '{QA, QA, QA, QC, QA, QA, QA, QC, QC};
    expect_sequence(start, sequence_a, "append after removal");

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

    // head moved and append in the same cell: the appended queue goes first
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
    sequence_a = '{QG, QI, QH, QG, QI, QH, QG};
    expect_sequence(entry, sequence_a, "move and append");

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

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
      $error("output arbiter test failed");
    end
    $finish;
  end

endmodule
