`timescale 1ns/1ps

module accept_picker_tb;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic [1:0]  cell_phase = 2'd0;
  logic [15:0] grant_valid = 16'd0;
  logic [47:0] grant_class = 48'd0;
  logic [15:0] grant_last = 16'd0;
  logic [15:0] grant_first = 16'd0;
  logic [15:0] grant_short = 16'd0;
  logic [15:0] accept;
  logic [7:0]  slot_low;
  logic [7:0]  slot_high;

  logic [15:0] held = 16'd0;
  logic [3:0]  pointer = 4'd0;
  int          errors = 0;
  int          accepted_total = 0;
  int          cells_run = 0;
  int          wrapped_with_two_held = 0;

  accept_picker #(
    .INPUT_INDEX (0)
  ) dut (
    .clk         (clk),
    .reset       (reset),
    .cell_phase  (cell_phase),
    .grant_valid (grant_valid),
    .grant_class (grant_class),
    .grant_last  (grant_last),
    .grant_first (grant_first),
    .grant_short (grant_short),
    .accept      (accept),
    .slot_low    (slot_low),
    .slot_high   (slot_high)
  );

  always #0.588 clk = ~clk;

  // policy written as a plain sequence of steps
  task automatic expected(output logic [15:0] accept_model, output logic [7:0] low_model, output logic [7:0] high_model);
    int order [2];
    int count;
    logic fresh [2];
    logic [15:0] priority_grant;
    logic [15:0] held_now;
    logic [15:0] held_after;
    int last_fresh;
    count = 0;
    accept_model = 16'd0;
    priority_grant = grant_valid & (grant_last | grant_first);
    held_now = held & grant_valid;
    for (int tier = 1; tier <= 5; tier++) begin
      for (int k = 0; k < 16; k++) begin
        int o;
        logic eligible;
        o = (pointer + k) % 16;
        case (tier)
          1: eligible = priority_grant[o] & ~held_now[o];
          2: eligible = held_now[o] & grant_short[o];
          3: eligible = grant_valid[o] & ~held_now[o] & ~accept_model[o] & grant_short[o];
          4: eligible = held_now[o] & ~accept_model[o];
          default: eligible = grant_valid[o] & ~held_now[o] & ~accept_model[o];
        endcase
        if (eligible && count < 2) begin
          order[count] = o;
          fresh[count] = (tier % 2 == 1);
          accept_model[o] = 1'b1;
          count++;
        end
      end
    end

    // slots applied in order
    held_after = held_now;
    last_fresh = -1;
    for (int n = 0; n < count; n++) begin
      if (grant_last[order[n]]) begin
        held_after[order[n]] = 1'b0;
      end else if (fresh[n] && $countones(held_after) < 2) begin
        held_after[order[n]] = 1'b1;
      end
      if (fresh[n]) begin
        last_fresh = order[n];
      end
    end

    low_model = 8'd0;
    high_model = 8'd0;
    for (int o = 15; o >= 0; o--) begin
      if (accept_model[o]) begin
        high_model = low_model;
        low_model = {1'b1, 4'(o), grant_class[3*o +: 3]};
      end
    end
    if (grant_valid != 16'd0) begin
      held = held_after;
    end
    if (last_fresh >= 0) begin
      pointer = 4'(last_fresh + 1);
    end
    accepted_total += count;
  endtask

  // one cell time: grants in p1, results checked in p2
  task automatic run_cell(input logic [15:0] valid, input logic [15:0] last, input logic [15:0] first, input logic [47:0] classes,
                          input logic [15:0] short = 16'd0);
    logic [15:0] accept_model;
    logic [7:0]  low_model;
    logic [7:0]  high_model;
    logic [3:0]  pointer_before;
    logic [15:0] held_before;
    @(negedge clk);
    cell_phase = 2'd1;
    grant_valid = valid;
    grant_last = last;
    grant_first = first;
    grant_short = short;
    grant_class = classes;
    pointer_before = pointer;
    held_before = held;
    expected(accept_model, low_model, high_model);
    if ($countones(held_before) == 2 && pointer < pointer_before) begin
      wrapped_with_two_held++;
    end
    @(negedge clk);
    cell_phase = 2'd2;
    grant_valid = 16'($urandom);
    grant_short = 16'($urandom);
    if (accept !== accept_model || slot_low !== low_model || slot_high !== high_model) begin
      errors++;
      if (errors < 10) begin
        $display("UNIT FAIL cell_time %0d accept %h expected %h slots %h %h expected %h %h", cells_run, accept, accept_model, slot_high, slot_low, high_model, low_model);
      end
    end
    cells_run++;
    @(negedge clk);
    cell_phase = 2'd3;
    @(negedge clk);
    cell_phase = 2'd0;
  endtask

  task automatic expect_accept(input logic [15:0] value, input string what);
    if (accept !== value) begin
      errors++;
      $display("UNIT FAIL %s: accept %h expected %h", what, accept, value);
    end
  endtask

  task automatic restart();
    @(negedge clk);
    reset = 1'b1;
    repeat (2) @(negedge clk);
    reset = 1'b0;
    held = 16'd0;
    pointer = 4'd0;
  endtask

  initial begin
    repeat (3) @(negedge clk);
    reset = 1'b0;

    // pointer wrap and two held outputs
    run_cell(16'hc000, 16'h0000, 16'h0000, 48'h0);
    run_cell(16'hc003, 16'h0000, 16'h0000, 48'h0);
    run_cell(16'hc008, 16'h0000, 16'h0008, 48'h1234_5678_9abc);
    run_cell(16'hc030, 16'h8020, 16'h0010, 48'hfedc_ba98_7654);
    run_cell(16'hc000, 16'hc000, 16'h0000, 48'h0);
    run_cell(16'ha004, 16'h0000, 16'h0000, 48'h0);
    run_cell(16'ha001, 16'h0000, 16'h0001, 48'h0);
    run_cell(16'ha000, 16'ha000, 16'h0000, 48'h0);
    run_cell(16'h2004, 16'h0000, 16'h0000, 48'h0);
    run_cell(16'h2005, 16'h0000, 16'h0001, 48'h0);
    run_cell(16'h2014, 16'h0000, 16'h0010, 48'h0);
    run_cell(16'h2005, 16'h0000, 16'h0001, 48'h0);
    run_cell(16'ha004, 16'h0000, 16'h8000, 48'h0);

    // one output kept, so only the first of two priority grants is held
    run_cell(16'h2004, 16'h0004, 16'h0000, 48'h0);
    run_cell(16'h20a0, 16'h0000, 16'h00a0, 48'h0);
    run_cell(16'h0680, 16'h0000, 16'h0000, 48'h0);
    if (wrapped_with_two_held < 2) begin
      errors++;
      $display("UNIT FAIL pointer wrapped %0d times with two outputs held", wrapped_with_two_held);
    end

    // short held output ahead of a short fresh one
    restart();
    run_cell(16'h0020, 16'h0000, 16'h0000, 48'h0, 16'h0020);
    expect_accept(16'h0020, "short fresh grant alone");
    run_cell(16'h1028, 16'h1000, 16'h0000, 48'h0, 16'h1028);
    expect_accept(16'h1020, "last grant and short held output");
    run_cell(16'h0028, 16'h0000, 16'h0000, 48'h0, 16'h0028);
    expect_accept(16'h0028, "short held and short fresh");

    // two short fresh grants pass two long holds, which stay held
    run_cell(16'h04a8, 16'h0000, 16'h0000, 48'h0, 16'h0480);
    expect_accept(16'h0480, "short fresh over long holds");
    run_cell(16'h04a8, 16'h0000, 16'h0000, 48'h0, 16'h0000);
    expect_accept(16'h0028, "long holds after short fresh");
    run_cell(16'h4029, 16'h0000, 16'h0001, 48'h0, 16'h4000);
    expect_accept(16'h4001, "first and short fresh over long holds");
    run_cell(16'h4029, 16'h0000, 16'h0000, 48'h0, 16'h0000);
    expect_accept(16'h0028, "long holds after first and short fresh");

    // last and first grants ahead of every other tier
    run_cell(16'h212a, 16'h2000, 16'h0002, 48'h0, 16'h2128);
    expect_accept(16'h2002, "last and first over short holds");
    run_cell(16'h0128, 16'h0000, 16'h0000, 48'h0, 16'h0128);
    expect_accept(16'h0028, "short holds after last and first");

    // A held output released in the second slot leaves no room for the
    // first slot's fresh grant, which the next cell time shows.
    run_cell(16'h002c, 16'h0008, 16'h0004, 48'h0, 16'h0008);
    expect_accept(16'h000c, "first grant and held last grant");
    run_cell(16'h00e4, 16'h0000, 16'h0000, 48'h0, 16'h0000);
    expect_accept(16'h0060, "first grant was not held");

    // no grant at all keeps the held outputs
    run_cell(16'h0000, 16'h0000, 16'h0000, 48'h0, 16'h0000);
    run_cell(16'h00e0, 16'h0000, 16'h0000, 48'h0, 16'h0000);
    expect_accept(16'h0060, "held outputs after an empty cell time");

    for (int cell_time = 0; cell_time < 20000; cell_time++) begin
      run_cell((cell_time % 29 == 3) ? 16'h0000 : 16'($urandom) & 16'($urandom) & ((cell_time % 7 == 0) ? 16'hffff : 16'($urandom)),
               16'($urandom) & 16'($urandom),
               16'($urandom) & 16'($urandom) & 16'($urandom),
               {16'($urandom), 32'($urandom)},
               (cell_time % 3 == 0) ? 16'($urandom) & 16'($urandom) : 16'($urandom) | 16'($urandom));
    end
    $display("accepted %0d grants in %0d cells", accepted_total, cells_run);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
