`timescale 1ns/1ps

module top_smoke_tb;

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

  int errors = 0;
  int cycle = 0;
  int busy_run = 0;
  int short_grants = 0;
  int long_grants = 0;
  logic [15:0] read_value;

  // grants seen, indexed by {input, output, class}
  logic [10:0] seen_index;
  logic        seen [2048];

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

  always #0.588 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  initial begin
    #20000;
    $display("UNIT FAIL watchdog");
    $fatal(1);
  end

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $display("UNIT FAIL %s at cycle %0d", what, cycle);
    end
  endtask

  // grant link against crossbar setting, sampled mid-cycle
  always @(negedge clk) begin
    logic any_slot;
    cycle++;
    any_slot = 1'b0;
    if (rst_n) begin
      for (int i = 0; i < 16; i++) begin
        for (int s = 0; s < 2; s++) begin
          logic [7:0] slot;
          slot = gnt_link[16*i+8*s +: 8];
          if (slot[7]) begin
            any_slot = 1'b1;
            check(xbar_setting[5*slot[6:3]+4] == 1'b1, "crossbar valid missing for a granted output");
            check(xbar_setting[5*slot[6:3] +: 4] == i[3:0], "crossbar input differs from grant link");
            seen_index = {i[3:0], slot[6:3], slot[2:0]};
            seen[seen_index] = 1'b1;
            if (i == 2 && slot[6:3] == 4'd6) begin
              short_grants++;
            end
            if (i == 2 && (slot[6:3] == 4'd1 || slot[6:3] == 4'd4)) begin
              long_grants++;
            end
          end
        end
        check(gnt_link[16*i +: 8] == 8'd0 || gnt_link[16*i+7], "low slot carries data without valid");
      end
      busy_run = any_slot ? busy_run + 1 : 0;
      check(busy_run <= 1, "grant link non-zero for more than one cycle");
    end else begin
      check(req_ready == 16'd0, "req_ready high in reset");
      check(gnt_link == 256'd0, "grant link active in reset");
    end
  end

  task automatic send(input int link, input logic [7:0] message);
    @(negedge clk);
    req_valid[link] = 1'b1;
    req_msg[8*link +: 8] = message;
    while (!req_ready[link]) begin
      @(negedge clk);
    end
    @(negedge clk);
    req_valid[link] = 1'b0;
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

  function automatic logic [10:0] grant_key(input int input_port, input int output_port, input int class_id);
    return 11'(input_port * 128 + output_port * 8 + class_id);
  endfunction

  initial begin
    for (int k = 0; k < 2048; k++) begin
      seen[k] = 1'b0;
    end

    // reset both domains
    repeat (4) @(negedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // an access issued at once waits for the initialization
    register_access(1'b0, quantum_address(5, 3, 2), 16'd0, read_value);
    check(read_value == 16'd1, "quantum after initialization is not 1");
    check(req_ready == 16'hffff, "req_ready low after initialization");

    // three queues, two of them on output 5
    fork
      send(3, {1'b1, 4'd5, 3'd2});
      send(7, {1'b1, 4'd5, 3'd1});
      send(0, {1'b1, 4'd9, 3'd0});
    join
    repeat (80) @(negedge clk);
    check(seen[grant_key(3, 5, 2)], "no grant for input 3 output 5 class 2");
    check(seen[grant_key(7, 5, 1)], "no grant for input 7 output 5 class 1");
    check(seen[grant_key(0, 9, 0)], "no grant for input 0 output 9 class 0");

    // empty messages stop the grants
    fork
      send(3, {1'b0, 4'd5, 3'd2});
      send(7, {1'b0, 4'd5, 3'd1});
      send(0, {1'b0, 4'd9, 3'd0});
    join
    repeat (20) @(negedge clk);
    for (int k = 0; k < 2048; k++) begin
      seen[k] = 1'b0;
    end
    repeat (40) @(negedge clk);
    check(seen[grant_key(3, 5, 2)] == 1'b0, "grant after the empty message");

    // quantum write and read back
    register_access(1'b1, quantum_address(5, 3, 2), 16'd12, read_value);
    register_access(1'b0, quantum_address(5, 3, 2), 16'd0, read_value);
    check(read_value == 16'd12, "quantum read back differs");

    // sensor conversion through the register port
    register_access(1'b1, 12'h800, 16'h0005, read_value);
    register_access(1'b0, 12'h800, 16'd0, read_value);
    check(read_value == 16'h0005, "sensor control read back differs");
    repeat (4) @(negedge reg_clk);
    register_access(1'b0, 12'h801, 16'd0, read_value);
    check(read_value == 16'h85a3, "sensor status differs");
    register_access(1'b0, 12'h900, 16'd0, read_value);
    check(read_value == 16'd0, "unused address does not read 0");

    // A turn of 10 cells on input 2 arrives while the input holds two turns of
    // 200. Its grants are short, so it is served at once beside one of them.
    register_access(1'b1, quantum_address(1, 2, 0), 16'd200, read_value);
    register_access(1'b1, quantum_address(4, 2, 0), 16'd200, read_value);
    register_access(1'b1, quantum_address(6, 2, 0), 16'd10, read_value);
    send(2, {1'b1, 4'd1, 3'd0});
    send(2, {1'b1, 4'd4, 3'd0});
    repeat (40) @(negedge clk);
    short_grants = 0;
    long_grants = 0;
    send(2, {1'b1, 4'd6, 3'd0});
    repeat (60) @(negedge clk);
    check(short_grants >= 10, "short turn held off by long held turns");
    check(long_grants >= 10, "long held turns stopped beside a short turn");
    send(2, {1'b0, 4'd1, 3'd0});
    send(2, {1'b0, 4'd4, 3'd0});
    send(2, {1'b0, 4'd6, 3'd0});

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
      $error("smoke test failed");
    end
    $finish;
  end

endmodule
