`timescale 1ns/1ps

module accept_picker_tb;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic [1:0]  cell_phase = 2'd0;
  logic [15:0] grant_valid = 16'd0;
  logic [47:0] grant_class = 48'd0;
  logic [15:0] grant_last = 16'd0;
  logic [15:0] grant_first = 16'd0;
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
    .accept      (accept),
    .slot_low    (slot_low),
    .slot_high   (slot_high)
  );

  always #0.588 clk = ~clk;

  // policy written as a plain sequence of steps
  task automatic expected(output logic [15:0] accept_model, output logic [7:0] low_model, output logic [7:0] high_model);
    int order [4];
    int count;
    logic fresh [4];
    logic [15:0] priority_grant;
    logic [15:0] held_after;
    int last_fresh;
    count = 0;
    accept_model = 16'd0;
    priority_grant = grant_valid & (grant_last | grant_first);
    for (int step = 0; step < 3; step++) begin
      for (int k = 0; k < 16; k++) begin
        int o;
        logic eligible;
        o = (pointer + k) % 16;
        case (step)
          0: eligible = priority_grant[o] & ~held[o];
          1: eligible = grant_valid[o] & held[o];
          default: eligible = grant_valid[o] & ~held[o] & ~priority_grant[o];
        endcase
        if (eligible && count < 2) begin
          order[count] = o;
          fresh[count] = (step != 1);
          accept_model[o] = 1'b1;
          count++;
        end
      end
    end
    held_after = held & grant_valid & ~(accept_model & grant_last);
    last_fresh = -1;
    for (int n = 0; n < count; n++) begin
      if (fresh[n]) begin
        last_fresh = order[n];
        if (!grant_last[order[n]] && $countones(held_after) < 2) begin
          held_after[order[n]] = 1'b1;
        end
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
    held = held_after;
    if (last_fresh >= 0) begin
      pointer = 4'(last_fresh + 1);
    end
    accepted_total += count;
  endtask

  // one cell time: grants in p1, results checked in p2
  task automatic run_cell(input logic [15:0] valid, input logic [15:0] last, input logic [15:0] first, input logic [47:0] classes);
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

    for (int cell_time = 0; cell_time < 4000; cell_time++) begin
      run_cell(16'($urandom) & 16'($urandom) & ((cell_time % 7 == 0) ? 16'hffff : 16'($urandom)),
               16'($urandom) & 16'($urandom),
               16'($urandom) & 16'($urandom) & 16'($urandom),
               {16'($urandom), 32'($urandom)});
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
