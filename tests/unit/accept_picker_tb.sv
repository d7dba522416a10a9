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

  initial begin
    logic [15:0] accept_model;
    logic [7:0]  low_model;
    logic [7:0]  high_model;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    for (int cell_time = 0; cell_time < 4000; cell_time++) begin
      @(negedge clk);
      cell_phase = 2'd1;
      grant_valid = 16'($urandom) & 16'($urandom) & ((cell_time % 7 == 0) ? 16'hffff : 16'($urandom));
      grant_last = 16'($urandom) & 16'($urandom);
      grant_first = 16'($urandom) & 16'($urandom) & 16'($urandom);
      grant_class = {16'($urandom), 32'($urandom)};
      expected(accept_model, low_model, high_model);
      @(negedge clk);
      cell_phase = 2'd2;
      grant_valid = 16'($urandom);
      if (accept !== accept_model || slot_low !== low_model || slot_high !== high_model) begin
        errors++;
        if (errors < 10) begin
          $display("UNIT FAIL cell_time %0d accept %h expected %h slots %h %h expected %h %h", cell_time, accept, accept_model, slot_high, slot_low, high_model, low_model);
        end
      end
      @(negedge clk);
      cell_phase = 2'd3;
      @(negedge clk);
      cell_phase = 2'd0;
    end
    $display("accepted %0d grants in 4000 cells", accepted_total);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
