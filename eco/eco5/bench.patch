--- a/tests/unit/accept_picker_tb.sv
+++ b/tests/unit/accept_picker_tb.sv
@@ -2,6 +2,8 @@
 
 module accept_picker_tb;
 
+  localparam int PICKERS = 2;
+
   logic        clk = 1'b0;
   logic        reset = 1'b1;
   logic [1:0]  cell_phase = 2'd0;
@@ -10,142 +12,311 @@
   logic [15:0] grant_last = 16'd0;
   logic [15:0] grant_first = 16'd0;
   logic [15:0] grant_short = 16'd0;
-  logic [15:0] accept;
-  logic [7:0]  slot_low;
-  logic [7:0]  slot_high;
-
-  logic [15:0] held = 16'd0;
-  logic [3:0]  pointer = 4'd0;
+  logic [15:0] grant_behind = 16'd0;
+  logic [15:0] grant_starved = 16'd0;
+  logic [15:0] accept [PICKERS];
+  logic [7:0]  slot_low [PICKERS];
+  logic [7:0]  slot_high [PICKERS];
+
+  // model state of each picker
+  logic [15:0] held [PICKERS];
+  logic [15:0] newer [PICKERS];
+  logic [15:0] displaced [PICKERS];
+  logic [15:0] lfsr [PICKERS];
+  logic [15:0] accept_model [PICKERS];
   int          errors = 0;
   int          accepted_total = 0;
   int          cells_run = 0;
-  int          wrapped_with_two_held = 0;
+
+  // events counted over both pickers
+  int tier_accepts [9];
+  int no_grant_cells = 0;
+  int both_held_granting = 0;
+  int takeovers = 0;
+  int takeover_of_new_hold = 0;
+  int takeover_by_released = 0;
+  int takeover_by_full = 0;
+  int takeover_by_refused = 0;
+  int takeover_choice = 0;
+  int takeover_blocked = 0;
+  int starved_beside_one_hold = 0;
+  int displaced_held_again = 0;
+  int behind_limited = 0;
+  int holds_dropped = 0;
+  int holds_kept_empty = 0;
+  int holds_refused = 0;
+  int holds_released = 0;
+  int holds_made = 0;
+  int holds_full = 0;
+  int release_after_full = 0;
 
   accept_picker #(
     .INPUT_INDEX (0)
   ) dut (
-    .clk         (clk),
-    .reset       (reset),
-    .cell_phase  (cell_phase),
-    .grant_valid (grant_valid),
-    .grant_class (grant_class),
-    .grant_last  (grant_last),
-    .grant_first (grant_first),
-    .grant_short (grant_short),
-    .accept      (accept),
-    .slot_low    (slot_low),
-    .slot_high   (slot_high)
+    .clk           (clk),
+    .reset         (reset),
+    .cell_phase    (cell_phase),
+    .grant_valid   (grant_valid),
+    .grant_class   (grant_class),
+    .grant_last    (grant_last),
+    .grant_first   (grant_first),
+    .grant_short   (grant_short),
+    .grant_behind  (grant_behind),
+    .grant_starved (grant_starved),
+    .accept        (accept[0]),
+    .slot_low      (slot_low[0]),
+    .slot_high     (slot_high[0])
+  );
+
+  // INPUT_INDEX 15 puts the reset value 16 above the pointer bits
+  accept_picker #(
+    .INPUT_INDEX (15)
+  ) dut_second (
+    .clk           (clk),
+    .reset         (reset),
+    .cell_phase    (cell_phase),
+    .grant_valid   (grant_valid),
+    .grant_class   (grant_class),
+    .grant_last    (grant_last),
+    .grant_first   (grant_first),
+    .grant_short   (grant_short),
+    .grant_behind  (grant_behind),
+    .grant_starved (grant_starved),
+    .accept        (accept[1]),
+    .slot_low      (slot_low[1]),
+    .slot_high     (slot_high[1])
   );
 
   always #0.588 clk = ~clk;
 
+  function automatic int input_index(input int picker);
+    return picker == 0 ? 0 : 15;
+  endfunction
+
+  function automatic logic [15:0] lfsr_step(input logic [15:0] value);
+    return {value[0] ^ value[2] ^ value[3] ^ value[5], value[15:1]};
+  endfunction
+
   // policy written as a plain sequence of steps
-  task automatic expected(output logic [15:0] accept_model, output logic [7:0] low_model, output logic [7:0] high_model);
-    int order [2];
-    int count;
-    logic fresh [2];
-    logic [15:0] priority_grant;
+  task automatic expected(input int picker, output logic [15:0] accepted, output logic [7:0] low_model, output logic [7:0] high_model);
+    int          order [2];
+    int          count;
+    int          pointer;
+    int          behind_room;
     logic [15:0] held_now;
+    logic [15:0] free;
+    logic [15:0] eligible;
     logic [15:0] held_after;
-    int last_fresh;
+    logic [15:0] newer_after;
+    logic [15:0] made;
+    logic [15:0] released;
+    logic [15:0] full;
+    logic [15:0] starved_free;
+    logic [15:0] taker;
+    logic [15:0] lost;
+    logic        full_seen;
+
+    pointer = lfsr[picker][3:0];
     count = 0;
-    accept_model = 16'd0;
-    priority_grant = grant_valid & (grant_last | grant_first);
-    held_now = held & grant_valid;
-    for (int tier = 1; tier <= 5; tier++) begin
+    accepted = 16'd0;
+    behind_room = 0;
+    held_now = held[picker] & grant_valid;
+    if (grant_valid == 16'd0) begin
+      no_grant_cells++;
+      holds_kept_empty += int'(held[picker] != 16'd0);
+    end else begin
+      holds_dropped += $countones(held[picker] & ~grant_valid);
+    end
+    if ($countones(held_now) == 2) begin
+      both_held_granting++;
+      if ((newer[picker] & held_now) == 16'd0 || $countones(newer[picker]) != 1) begin
+        errors++;
+        $display("UNIT FAIL model: newer %h is not one of the held outputs %h", newer[picker], held_now);
+      end
+    end
+
+    free = grant_valid & ~held_now;
+
+    for (int tier = 1; tier <= 8; tier++) begin
+      case (tier)
+        1: eligible = free & grant_first;
+        2: eligible = free & grant_last & grant_behind;
+        3: eligible = free & grant_last;
+        4: eligible = held_now & grant_short;
+        5: eligible = free & grant_behind & ~grant_short & ~grant_first & ~grant_last;
+        6: eligible = free & grant_short;
+        7: eligible = held_now;
+        default: eligible = free & ~grant_last;
+      endcase
+      eligible = eligible & ~accepted;
+
+      // tier 5 room, fixed before the held short grants are taken
+      if (tier == 4) begin
+        behind_room = 2 - count - $countones(held_now);
+        behind_room = behind_room < 0 ? 0 : behind_room;
+      end
+      if (tier == 5 && $countones(eligible) > behind_room && 2 - count > behind_room) begin
+        behind_limited++;
+      end
+
       for (int k = 0; k < 16; k++) begin
         int o;
-        logic eligible;
         o = (pointer + k) % 16;
-        case (tier)
-          1: eligible = priority_grant[o] & ~held_now[o];
-          2: eligible = held_now[o] & grant_short[o];
-          3: eligible = grant_valid[o] & ~held_now[o] & ~accept_model[o] & grant_short[o];
-          4: eligible = held_now[o] & ~accept_model[o];
-          default: eligible = grant_valid[o] & ~held_now[o] & ~accept_model[o];
-        endcase
-        if (eligible && count < 2) begin
+        if (eligible[o] && count < 2 && (tier != 5 || behind_room > 0)) begin
           order[count] = o;
-          fresh[count] = (tier % 2 == 1);
-          accept_model[o] = 1'b1;
+          accepted[o] = 1'b1;
           count++;
+          tier_accepts[tier]++;
+          if (tier == 5) begin
+            behind_room--;
+          end
         end
       end
     end
 
-    // slots applied in order
+    holds_refused += $countones(held_now & ~accepted);
+
+    // hold rules in slot order
     held_after = held_now;
-    last_fresh = -1;
+    newer_after = newer[picker];
+    made = 16'd0;
+    released = 16'd0;
+    full = 16'd0;
+    full_seen = 1'b0;
     for (int n = 0; n < count; n++) begin
       if (grant_last[order[n]]) begin
+        if (held_after[order[n]]) begin
+          holds_released++;
+          release_after_full += int'(full_seen);
+          released[order[n]] = 1'b1;
+        end
         held_after[order[n]] = 1'b0;
-      end else if (fresh[n] && $countones(held_after) < 2) begin
+      end else if (!held_now[order[n]] && $countones(held_after) < 2) begin
         held_after[order[n]] = 1'b1;
+        newer_after = 16'd1 << order[n];
+        made[order[n]] = 1'b1;
+        holds_made++;
+        if (displaced[picker][order[n]]) begin
+          displaced_held_again++;
+        end
+      end else if (!held_now[order[n]]) begin
+        holds_full++;
+        full[order[n]] = 1'b1;
+        full_seen = 1'b1;
       end
-      if (fresh[n]) begin
-        last_fresh = order[n];
+    end
+
+    // takeover of the newer hold, after the hold rules and from the same pointer
+    starved_free = grant_valid & ~held_after & grant_starved;
+    taker = 16'd0;
+    lost = 16'd0;
+    if ($countones(held_after) < 2) begin
+      starved_beside_one_hold += int'(starved_free != 16'd0);
+    end else if ((newer_after & grant_starved) != 16'd0) begin
+      takeover_blocked += int'(starved_free != 16'd0);
+    end else begin
+      for (int k = 0; k < 16 && taker == 16'd0; k++) begin
+        int o;
+        o = (pointer + k) % 16;
+        if (starved_free[o]) begin
+          taker = 16'd1 << o;
+        end
       end
     end
+    if (taker != 16'd0) begin
+      takeovers++;
+      takeover_of_new_hold += int'((made & newer_after) != 16'd0);
+      takeover_by_released += int'((released & taker) != 16'd0);
+      takeover_by_full += int'((full & taker) != 16'd0);
+      takeover_by_refused += int'((accepted & taker) == 16'd0);
+      takeover_choice += int'($countones(starved_free) > 1);
+      lost = newer_after;
+      held_after = (held_after & ~newer_after) | taker;
+      newer_after = taker;
+    end
 
     low_model = 8'd0;
     high_model = 8'd0;
     for (int o = 15; o >= 0; o--) begin
-      if (accept_model[o]) begin
+      if (accepted[o]) begin
         high_model = low_model;
         low_model = {1'b1, 4'(o), grant_class[3*o +: 3]};
       end
     end
     if (grant_valid != 16'd0) begin
-      held = held_after;
-    end
-    if (last_fresh >= 0) begin
-      pointer = 4'(last_fresh + 1);
+      displaced[picker] = (displaced[picker] | lost) & ~held_after;
+      held[picker] = held_after;
+      newer[picker] = newer_after;
+      lfsr[picker] = lfsr_step(lfsr[picker]);
     end
     accepted_total += count;
   endtask
 
-  // one cell time: grants in p1, results checked in p2
+  task automatic scramble_grants();
+    grant_valid = 16'($urandom);
+    grant_last = 16'($urandom);
+    grant_first = 16'($urandom);
+    grant_short = 16'($urandom);
+    grant_behind = 16'($urandom);
+    grant_starved = 16'($urandom);
+  endtask
+
+  // one cell time: grants from p1 to p2, accepts checked in p2
   task automatic run_cell(input logic [15:0] valid, input logic [15:0] last, input logic [15:0] first, input logic [47:0] classes,
-                          input logic [15:0] short = 16'd0);
-    logic [15:0] accept_model;
-    logic [7:0]  low_model;
-    logic [7:0]  high_model;
-    logic [3:0]  pointer_before;
-    logic [15:0] held_before;
+                          input logic [15:0] short = 16'd0, input logic [15:0] behind = 16'd0, input logic [15:0] starved = 16'd0);
+    logic [7:0] low_model [PICKERS];
+    logic [7:0] high_model [PICKERS];
     @(negedge clk);
     cell_phase = 2'd1;
     grant_valid = valid;
     grant_last = last;
     grant_first = first;
     grant_short = short;
+    grant_behind = behind;
+    grant_starved = starved;
     grant_class = classes;
-    pointer_before = pointer;
-    held_before = held;
-    expected(accept_model, low_model, high_model);
-    if ($countones(held_before) == 2 && pointer < pointer_before) begin
-      wrapped_with_two_held++;
+    for (int p = 0; p < PICKERS; p++) begin
+      expected(p, accept_model[p], low_model[p], high_model[p]);
     end
+
+    // The arbiters hold the grants through p2, where the holds and the LFSR take
+    // them. They are scrambled in p3 and p0, which the picker must not use.
     @(negedge clk);
     cell_phase = 2'd2;
-    grant_valid = 16'($urandom);
-    grant_short = 16'($urandom);
-    if (accept !== accept_model || slot_low !== low_model || slot_high !== high_model) begin
-      errors++;
-      if (errors < 10) begin
-        $display("UNIT FAIL cell_time %0d accept %h expected %h slots %h %h expected %h %h", cells_run, accept, accept_model, slot_high, slot_low, high_model, low_model);
+    for (int p = 0; p < PICKERS; p++) begin
+      if (accept[p] !== accept_model[p] || slot_low[p] !== low_model[p] || slot_high[p] !== high_model[p]) begin
+        errors++;
+        if (errors < 10) begin
+          $display("UNIT FAIL cell_time %0d input %0d accept %h expected %h slots %h %h expected %h %h", cells_run, input_index(p),
+                   accept[p], accept_model[p], slot_high[p], slot_low[p], high_model[p], low_model[p]);
+        end
       end
     end
     cells_run++;
     @(negedge clk);
     cell_phase = 2'd3;
+    scramble_grants();
     @(negedge clk);
     cell_phase = 2'd0;
+    scramble_grants();
   endtask
 
-  task automatic expect_accept(input logic [15:0] value, input string what);
-    if (accept !== value) begin
-      errors++;
-      $display("UNIT FAIL %s: accept %h expected %h", what, accept, value);
+  // hand-worked result of the last cell for the picker of input 0, or of both
+  task automatic expect_accept(input logic [15:0] value, input string what, input logic both = 1'b0);
+    for (int p = 0; p < (both ? PICKERS : 1); p++) begin
+      if (accept[p] !== value) begin
+        errors++;
+        $display("UNIT FAIL %s: input %0d accept %h expected %h", what, input_index(p), accept[p], value);
+      end
+    end
+  endtask
+
+  task automatic expect_accepts(input logic [15:0] first_value, input logic [15:0] last_value, input string what);
+    for (int p = 0; p < PICKERS; p++) begin
+      if (accept[p] !== (p == 0 ? first_value : last_value)) begin
+        errors++;
+        $display("UNIT FAIL %s: input %0d accept %h expected %h", what, input_index(p), accept[p], p == 0 ? first_value : last_value);
+      end
     end
   endtask
 
@@ -154,83 +325,335 @@
     reset = 1'b1;
     repeat (2) @(negedge clk);
     reset = 1'b0;
-    held = 16'd0;
-    pointer = 4'd0;
+    for (int p = 0; p < PICKERS; p++) begin
+      held[p] = 16'd0;
+      newer[p] = 16'd0;
+      displaced[p] = 16'd0;
+      lfsr[p] = 16'(input_index(p) + 1);
+    end
+  endtask
+
+  // grant sources with turns that count down on accepted grants
+  logic        source_active [16];
+  int          source_credit [16];
+  logic        source_first [16];
+  logic [15:0] source_behind = 16'd0;
+  logic [15:0] source_starved = 16'd0;
+  int          source_on_chance = 8;
+  int          source_starved_chance = 40;
+  logic        source_near_short = 1'b0;
+
+  // long turns that turn short while held
+  function automatic int new_credit();
+    int pick;
+    pick = $urandom_range(0, 9);
+    if (source_near_short && pick >= 6) begin
+      return $urandom_range(65, 67);
+    end
+    case (pick)
+      0, 1, 2: return 1;
+      3: return $urandom_range(2, 4);
+      4: return $urandom_range(5, 64);
+      5: return 65;
+      6: return $urandom_range(66, 90);
+      default: return $urandom_range(90, 160);
+    endcase
+  endfunction
+
+  task automatic source_cell();
+    logic [15:0] valid;
+    logic [15:0] last;
+    logic [15:0] first;
+    logic [15:0] short;
+    valid = 16'd0;
+    last = 16'd0;
+    first = 16'd0;
+    short = 16'd0;
+    for (int o = 0; o < 16; o++) begin
+      if (!source_active[o] && $urandom_range(1, source_on_chance) == 1) begin
+        source_active[o] = 1'b1;
+        source_credit[o] = new_credit();
+        source_first[o] = $urandom_range(0, 1) == 0;
+      end
+      if ($urandom_range(0, 11) == 0) begin
+        source_behind[o] = !source_behind[o];
+      end
+      if ($urandom_range(1, source_starved[o] ? 6 : source_starved_chance) == 1) begin
+        source_starved[o] = !source_starved[o];
+      end
+
+      // a head that sends no grant for one cell time, as a leaving head does
+      if (source_active[o] && $urandom_range(0, 299) != 0) begin
+        valid[o] = 1'b1;
+        last[o] = source_credit[o] == 1;
+        short[o] = source_credit[o] <= 64;
+        first[o] = source_first[o];
+      end
+    end
+
+    // unused flags of outputs that send no grant
+    last = last | (~valid & 16'($urandom));
+    short = short | (~valid & 16'($urandom));
+    run_cell(valid, last, first, {16'($urandom), 32'($urandom)}, short, source_behind | (~valid & 16'($urandom)),
+             source_starved | (~valid & 16'($urandom)));
+
+    // turns follow the picker of input 0
+    for (int o = 0; o < 16; o++) begin
+      if (accept_model[0][o]) begin
+        source_first[o] = 1'b0;
+        source_credit[o]--;
+        if (source_credit[o] == 0) begin
+          source_active[o] = $urandom_range(0, 1) == 0;
+          source_credit[o] = new_credit();
+        end
+      end
+    end
   endtask
 
+  // LFSR pointers of inputs 0 and 15 over the first cell times with grants
+  int pointer_first [21] = '{1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 8, 4, 2, 1, 0, 0, 0, 0};
+  int pointer_last [21] = '{0, 8, 4, 2, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 8, 12, 6, 11, 5, 2, 1};
+
   initial begin
+    for (int tier = 0; tier < 9; tier++) begin
+      tier_accepts[tier] = 0;
+    end
+    for (int o = 0; o < 16; o++) begin
+      source_active[o] = 1'b0;
+      source_credit[o] = 1;
+      source_first[o] = 1'b0;
+    end
     repeat (3) @(negedge clk);
-    reset = 1'b0;
+    restart();
 
-    // pointer wrap and two held outputs
-    run_cell(16'hc000, 16'h0000, 16'h0000, 48'h0);
-    run_cell(16'hc003, 16'h0000, 16'h0000, 48'h0);
-    run_cell(16'hc008, 16'h0000, 16'h0008, 48'h1234_5678_9abc);
-    run_cell(16'hc030, 16'h8020, 16'h0010, 48'hfedc_ba98_7654);
-    run_cell(16'hc000, 16'hc000, 16'h0000, 48'h0);
-    run_cell(16'ha004, 16'h0000, 16'h0000, 48'h0);
-    run_cell(16'ha001, 16'h0000, 16'h0001, 48'h0);
-    run_cell(16'ha000, 16'ha000, 16'h0000, 48'h0);
-    run_cell(16'h2004, 16'h0000, 16'h0000, 48'h0);
-    run_cell(16'h2005, 16'h0000, 16'h0001, 48'h0);
-    run_cell(16'h2014, 16'h0000, 16'h0010, 48'h0);
-    run_cell(16'h2005, 16'h0000, 16'h0001, 48'h0);
-    run_cell(16'ha004, 16'h0000, 16'h8000, 48'h0);
-
-    // one output kept, so only the first of two priority grants is held
-    run_cell(16'h2004, 16'h0004, 16'h0000, 48'h0);
-    run_cell(16'h20a0, 16'h0000, 16'h00a0, 48'h0);
-    run_cell(16'h0680, 16'h0000, 16'h0000, 48'h0);
-    if (wrapped_with_two_held < 2) begin
-      errors++;
-      $display("UNIT FAIL pointer wrapped %0d times with two outputs held", wrapped_with_two_held);
+    // pointer from reset, stepped only in cell times with grants
+    for (int cell_time = 0; cell_time < 21; cell_time++) begin
+      if (cell_time % 4 == 1) begin
+        run_cell(16'h0000, 16'hffff, 16'h0000, 48'h0);
+        expect_accept(16'h0000, "no grant", 1'b1);
+      end
+      run_cell(16'hffff, 16'hffff, 16'h0000, 48'h0, 16'hffff);
+      for (int p = 0; p < PICKERS; p++) begin
+        int pointer;
+        logic [31:0] pair;
+        pointer = p == 0 ? pointer_first[cell_time] : pointer_last[cell_time];
+        pair = 32'h3 << pointer;
+        if (accept[p] !== (pair[15:0] | pair[31:16])) begin
+          errors++;
+          $display("UNIT FAIL pointer of input %0d in cell time %0d with grants: accept %h, expected the pointer at %0d", input_index(p),
+                   cell_time, accept[p], pointer);
+        end
+      end
     end
 
-    // short held output ahead of a short fresh one
+    // tiers 1 to 3, tier 5 against tier 6, and tier 5 without short or first grants
+    restart();
+    run_cell(16'h0228, 16'h0228, 16'h0000, 48'h0, 16'h0228, 16'h0220);
+    expect_accept(16'h0220, "behind last grants over a last grant", 1'b1);
+    restart();
+    run_cell(16'h0228, 16'h0028, 16'h0200, 48'h0, 16'h0028);
+    expect_accept(16'h0208, "first grant over last grants", 1'b1);
+    restart();
+    run_cell(16'h0228, 16'h0028, 16'h0200, 48'h0, 16'h0028, 16'h0028);
+    expect_accept(16'h0208, "first grant over behind last grants", 1'b1);
+    restart();
+    run_cell(16'h0054, 16'h0040, 16'h0000, 48'h0, 16'h0044, 16'h0010);
+    expect_accept(16'h0050, "last grant and behind grant over a short grant", 1'b1);
+    restart();
+    run_cell(16'h0a14, 16'h0000, 16'h0000, 48'h0, 16'h0814, 16'h0214);
+    expect_accept(16'h0204, "behind short grants wait for tier 6", 1'b1);
+
+    // holds through tiers 4 to 8 and a cell time without grants
+    restart();
+    run_cell(16'h0028, 16'h0000, 16'h0000, 48'h0);
+    expect_accept(16'h0028, "two outputs taken", 1'b1);
+    run_cell(16'h02a8, 16'h0000, 16'h0000, 48'h0, 16'h0200);
+    expect_accept(16'h0208, "short free grant over a long hold");
+    run_cell(16'h02a8, 16'h0080, 16'h0000, 48'h0, 16'h0088, 16'h0080);
+    expect_accept(16'h0088, "last grant and short hold");
+    run_cell(16'h0228, 16'h0000, 16'h0000, 48'h0, 16'h0000, 16'h0200);
+    expect_accept(16'h0028, "no tier 5 room beside two holds");
+    run_cell(16'h0a20, 16'h0000, 16'h0000, 48'h0, 16'h0000, 16'h0a00);
+    expect_accept(16'h0220, "tier 5 room of one beside one hold");
+    run_cell(16'h2a20, 16'h0000, 16'h0000, 48'h0, 16'h2000, 16'h0800, 16'h1000);
+    expect_accept(16'h2020, "short free grant beside two holds");
+    run_cell(16'h0000, 16'h0000, 16'h0000, 48'h0);
+    run_cell(16'h0228, 16'h0000, 16'h0000, 48'h0);
+    expect_accept(16'h0220, "holds kept over a cell time without grants");
+    run_cell(16'h0a00, 16'h0000, 16'h0000, 48'h0, 16'h0200, 16'h0800);
+    expect_accept(16'h0a00, "short hold and behind grant after a drop");
+    run_cell(16'h1a80, 16'h0080, 16'h1000, 48'h0, 16'h0280, 16'h0080);
+    expect_accept(16'h1080, "last and first grants over short holds");
+    run_cell(16'h0a00, 16'h0000, 16'h0000, 48'h0);
+    expect_accept(16'h0a00, "holds kept after tiers 1 and 2");
+
+    // a hold released in the second slot leaves no room for the first slot's grant
+    restart();
+    run_cell(16'h0028, 16'h0000, 16'h0000, 48'h0);
+    run_cell(16'h002c, 16'h0020, 16'h0004, 48'h0, 16'h0020);
+    expect_accept(16'h0024, "first grant and last grant of a hold", 1'b1);
+    run_cell(16'h001c, 16'h0000, 16'h0000, 48'h0, 16'h0010);
+    expect_accept(16'h0018, "first grant was not held", 1'b1);
+
+    // a last grant and a long hold leave no tier 5 room
+    restart();
+    run_cell(16'h0008, 16'h0000, 16'h0000, 48'h0);
+    run_cell(16'h020c, 16'h0004, 16'h0000, 48'h0, 16'h0004, 16'h0200);
+    expect_accept(16'h000c, "no tier 5 room beside a last grant and a hold", 1'b1);
+
+    // every held output that grants counts against tier 5, taken or not
+    restart();
+    run_cell(16'h0048, 16'h0000, 16'h0000, 48'h0);
+    run_cell(16'h1248, 16'h0000, 16'h0000, 48'h0, 16'h1008, 16'h0200);
+    expect_accept(16'h1008, "short hold and short grant beside a long hold");
+    run_cell(16'h1208, 16'h0000, 16'h0000, 48'h0, 16'h1008, 16'h0200);
+    expect_accept(16'h0208, "short hold and behind grant after a drop");
+
+    // a last grant is not taken again in tier 5 or tier 8
+    restart();
+    run_cell(16'h000c, 16'h0004, 16'h0000, 48'h0);
+    expect_accept(16'h000c, "last grant and a tier 8 grant", 1'b1);
+    restart();
+    run_cell(16'h000c, 16'h0004, 16'h0000, 48'h0, 16'h0000, 16'h000c);
+    expect_accept(16'h000c, "behind last grant and a tier 5 grant", 1'b1);
+
+    // The takeover is made at the end of p2, so it shows from the next cell time on.
+    // Only the older hold sends a short grant, so that a wrong newer hold shows in the
+    // accepts. The pointers are 1, 0 and 0 at input 0 and 0, 8 and 4 at input 15.
+    restart();
+    run_cell(16'h0048, 16'h0000, 16'h0000, 48'h0);
+    expect_accept(16'h0048, "two long holds", 1'b1);
+    run_cell(16'h0268, 16'h0000, 16'h0000, 48'h0, 16'h0000, 16'h0000, 16'h0220);
+    expect_accept(16'h0048, "no takeover in the accepts of its own cell time", 1'b1);
+    run_cell(16'h0268, 16'h0000, 16'h0000, 48'h0, 16'h0008);
+    expect_accepts(16'h0028, 16'h0208, "first starved output from the pointer of the takeover cell time");
+    run_cell(16'h0268, 16'h0000, 16'h0000, 48'h0, 16'h0008, 16'h0000, 16'h0260);
+    expect_accepts(16'h0028, 16'h0208, "holds kept beside a starved hold");
+    run_cell(16'h0268, 16'h0000, 16'h0000, 48'h0, 16'h0008);
+    expect_accepts(16'h0028, 16'h0208, "no takeover beside a starved hold");
+    run_cell(16'h0268, 16'h0000, 16'h0000, 48'h0, 16'h0008, 16'h0000, 16'h0048);
+    expect_accepts(16'h0028, 16'h0208, "holds kept in the cell time of a takeover beside a starved older hold");
+    run_cell(16'h0268, 16'h0000, 16'h0000, 48'h0, 16'h0008);
+    expect_accept(16'h0048, "takeover of the newer hold beside a starved older hold", 1'b1);
+
+    // a hold made in the cell time is taken over in it
+    restart();
+    run_cell(16'h0008, 16'h0000, 16'h0000, 48'h0);
+    run_cell(16'h0448, 16'h0000, 16'h0000, 48'h0, 16'h0040, 16'h0000, 16'h0400);
+    expect_accept(16'h0048, "new hold beside a starved free output", 1'b1);
+    run_cell(16'h0448, 16'h0000, 16'h0000, 48'h0, 16'h0008);
+    expect_accept(16'h0408, "takeover of the hold made in the same cell time", 1'b1);
+
+    // a starved output that ends its hold with a last grant takes the newer hold
+    restart();
+    run_cell(16'h0048, 16'h0000, 16'h0000, 48'h0);
+    run_cell(16'h0448, 16'h0008, 16'h0000, 48'h0, 16'h0408, 16'h0000, 16'h0008);
+    expect_accept(16'h0408, "last grant of a starved hold and a short free grant", 1'b1);
+    run_cell(16'h0448, 16'h0000, 16'h0000, 48'h0, 16'h0040);
+    expect_accept(16'h0048, "released starved output holds again", 1'b1);
+
+    // a starved output accepted beside two holds but not held takes the newer hold,
+    // then the output that lost it is held again and becomes newer
+    restart();
+    run_cell(16'h0048, 16'h0000, 16'h0000, 48'h0);
+    run_cell(16'h0448, 16'h0000, 16'h0400, 48'h0, 16'h0000, 16'h0000, 16'h0400);
+    expect_accept(16'h0408, "starved first grant beside two holds", 1'b1);
+    run_cell(16'h0448, 16'h0000, 16'h0000, 48'h0, 16'h0008);
+    expect_accept(16'h0408, "takeover by an output that was not held", 1'b1);
+    run_cell(16'h0448, 16'h0008, 16'h0000, 48'h0, 16'h0048);
+    expect_accept(16'h0048, "hold released and the output that lost its hold taken", 1'b1);
+    run_cell(16'h1448, 16'h0000, 16'h0000, 48'h0, 16'h0000, 16'h0000, 16'h1000);
+    expect_accept(16'h0440, "holds before the takeover of the output held again", 1'b1);
+    run_cell(16'h1448, 16'h0000, 16'h0000, 48'h0, 16'h0400);
+    expect_accept(16'h1400, "takeover of the output held again", 1'b1);
+
+    // no takeover beside one hold
+    restart();
+    run_cell(16'h0008, 16'h0000, 16'h0000, 48'h0);
+    run_cell(16'h0448, 16'h0040, 16'h0000, 48'h0, 16'h0000, 16'h0000, 16'h0400);
+    expect_accept(16'h0048, "free last grant and one hold", 1'b1);
+    run_cell(16'h0448, 16'h0000, 16'h0000, 48'h0, 16'h0008);
+    expect_accept(16'h0048, "no hold for a starved output beside one hold", 1'b1);
+
+    // no third hold beside one hold
+    // The holds of these cases lie in different pairs of outputs, since two holds in
+    // one pair are counted by the first level of the hold count alone.
     restart();
-    run_cell(16'h0020, 16'h0000, 16'h0000, 48'h0, 16'h0020);
-    expect_accept(16'h0020, "short fresh grant alone");
-    run_cell(16'h1028, 16'h1000, 16'h0000, 48'h0, 16'h1028);
-    expect_accept(16'h1020, "last grant and short held output");
-    run_cell(16'h0028, 16'h0000, 16'h0000, 48'h0, 16'h0028);
-    expect_accept(16'h0028, "short held and short fresh");
-
-    // two short fresh grants pass two long holds, which stay held
-    run_cell(16'h04a8, 16'h0000, 16'h0000, 48'h0, 16'h0480);
-    expect_accept(16'h0480, "short fresh over long holds");
-    run_cell(16'h04a8, 16'h0000, 16'h0000, 48'h0, 16'h0000);
-    expect_accept(16'h0028, "long holds after short fresh");
-    run_cell(16'h4029, 16'h0000, 16'h0001, 48'h0, 16'h4000);
-    expect_accept(16'h4001, "first and short fresh over long holds");
-    run_cell(16'h4029, 16'h0000, 16'h0000, 48'h0, 16'h0000);
-    expect_accept(16'h0028, "long holds after first and short fresh");
-
-    // last and first grants ahead of every other tier
-    run_cell(16'h212a, 16'h2000, 16'h0002, 48'h0, 16'h2128);
-    expect_accept(16'h2002, "last and first over short holds");
-    run_cell(16'h0128, 16'h0000, 16'h0000, 48'h0, 16'h0128);
-    expect_accept(16'h0028, "short holds after last and first");
-
-    // A held output released in the second slot leaves no room for the
-    // first slot's fresh grant, which the next cell time shows.
-    run_cell(16'h002c, 16'h0008, 16'h0004, 48'h0, 16'h0008);
-    expect_accept(16'h000c, "first grant and held last grant");
-    run_cell(16'h00e4, 16'h0000, 16'h0000, 48'h0, 16'h0000);
-    expect_accept(16'h0060, "first grant was not held");
-
-    // no grant at all keeps the held outputs
-    run_cell(16'h0000, 16'h0000, 16'h0000, 48'h0, 16'h0000);
-    run_cell(16'h00e0, 16'h0000, 16'h0000, 48'h0, 16'h0000);
-    expect_accept(16'h0060, "held outputs after an empty cell time");
+    run_cell(16'h0008, 16'h0000, 16'h0000, 48'h0);
+    expect_accept(16'h0008, "one long hold", 1'b1);
+    run_cell(16'h0038, 16'h0000, 16'h0030, 48'h0);
+    expect_accept(16'h0030, "two first grants beside one hold", 1'b1);
+    run_cell(16'h0078, 16'h0000, 16'h0060, 48'h0);
+    expect_accept(16'h0060, "second first grant beside one hold was not held", 1'b1);
 
+    // no third hold from the first slot beside two holds
+    restart();
+    run_cell(16'h0048, 16'h0000, 16'h0000, 48'h0);
+    run_cell(16'h0248, 16'h0000, 16'h0200, 48'h0);
+    expect_accept(16'h0208, "first grant beside two holds", 1'b1);
+    run_cell(16'h0648, 16'h0000, 16'h0600, 48'h0);
+    expect_accept(16'h0600, "first grant beside two holds was not held", 1'b1);
+
+    // no third hold from the second slot beside two holds
+    restart();
+    run_cell(16'h0048, 16'h0000, 16'h0000, 48'h0);
+    run_cell(16'h0248, 16'h0000, 16'h0000, 48'h0, 16'h0208);
+    expect_accept(16'h0208, "short free grant after a short hold", 1'b1);
+    run_cell(16'h0648, 16'h0000, 16'h0600, 48'h0);
+    expect_accept(16'h0600, "short free grant beside two holds was not held", 1'b1);
+
+    // grant sources at three densities, then unrelated random grants
+    restart();
+    for (int block = 0; block < 36; block++) begin
+      source_on_chance = block % 3 == 0 ? 30 : (block % 3 == 1 ? 8 : 3);
+      source_starved_chance = block % 2 == 0 ? 80 : 25;
+      source_near_short = (block / 6) % 2 == 1;
+      for (int cell_time = 0; cell_time < 2000; cell_time++) begin
+        source_cell();
+      end
+    end
     for (int cell_time = 0; cell_time < 20000; cell_time++) begin
       run_cell((cell_time % 29 == 3) ? 16'h0000 : 16'($urandom) & 16'($urandom) & ((cell_time % 7 == 0) ? 16'hffff : 16'($urandom)),
                16'($urandom) & 16'($urandom),
                16'($urandom) & 16'($urandom) & 16'($urandom),
                {16'($urandom), 32'($urandom)},
-               (cell_time % 3 == 0) ? 16'($urandom) & 16'($urandom) : 16'($urandom) | 16'($urandom));
+               (cell_time % 3 == 0) ? 16'($urandom) & 16'($urandom) : 16'($urandom) | 16'($urandom),
+               16'($urandom),
+               16'($urandom) & 16'($urandom));
     end
+
     $display("accepted %0d grants in %0d cells", accepted_total, cells_run);
+    $display("tiers 1 to 8: %0d %0d %0d %0d %0d %0d %0d %0d", tier_accepts[1], tier_accepts[2], tier_accepts[3], tier_accepts[4],
+             tier_accepts[5], tier_accepts[6], tier_accepts[7], tier_accepts[8]);
+    $display("takeovers %0d, of a hold made in the cell time %0d, by a released hold %0d, by an output not held for want of room %0d",
+             takeovers, takeover_of_new_hold, takeover_by_released, takeover_by_full);
+    $display("takeovers by a refused output %0d, among several starved outputs %0d, output held again %0d, both holds granting %0d",
+             takeover_by_refused, takeover_choice, displaced_held_again, both_held_granting);
+    $display("starved free output beside a starved hold %0d, beside fewer than two holds %0d", takeover_blocked, starved_beside_one_hold);
+    $display("tier 5 limited %0d, cells without grants %0d", behind_limited, no_grant_cells);
+    $display("holds made %0d, released %0d, dropped %0d, refused %0d, kept without grants %0d, full %0d, released after full %0d",
+             holds_made, holds_released, holds_dropped, holds_refused, holds_kept_empty, holds_full, release_after_full);
+    for (int tier = 1; tier <= 8; tier++) begin
+      if (tier_accepts[tier] < 1000) begin
+        errors++;
+        $display("UNIT FAIL tier %0d took only %0d grants", tier, tier_accepts[tier]);
+      end
+    end
+    if (takeovers < 5000 || takeover_of_new_hold < 500 || takeover_by_released < 20 || takeover_by_full < 500
+        || takeover_by_refused < 5000 || takeover_choice < 2000 || displaced_held_again < 500 || both_held_granting < 10000
+        || takeover_blocked < 5000 || starved_beside_one_hold < 1000) begin
+      errors++;
+      $display("UNIT FAIL too few takeovers or cells with both holds granting");
+    end
+    if (behind_limited < 1000 || no_grant_cells < 1000) begin
+      errors++;
+      $display("UNIT FAIL too few cells with tier 5 limited or without grants");
+    end
+    if (holds_made < 2000 || holds_released < 500 || holds_dropped < 500 || holds_refused < 2000 || holds_kept_empty < 100
+        || holds_full < 2000 || release_after_full < 5) begin
+      errors++;
+      $display("UNIT FAIL too few cases of a hold rule");
+    end
     if (errors == 0) begin
       $display("UNIT PASS");
     end else begin
--- a/tests/unit/output_arbiter_tb.sv
+++ b/tests/unit/output_arbiter_tb.sv
@@ -14,6 +14,8 @@
   logic        grant_last;
   logic        grant_first;
   logic        grant_short;
+  logic        grant_behind;
+  logic        grant_starved;
   logic        accepted;
   logic        init_done;
   logic        cfg_request = 1'b0;
@@ -39,6 +41,8 @@
     .grant_last   (grant_last),
     .grant_first  (grant_first),
     .grant_short  (grant_short),
+    .grant_behind  (grant_behind),
+    .grant_starved (grant_starved),
     .accepted     (accepted),
     .init_done    (init_done),
     .cfg_request  (cfg_request),
@@ -58,7 +62,7 @@
 
   always @(posedge clk) begin
     cycle <= cycle + 1;
-    if (cycle > 40000) begin
+    if (cycle > 100000) begin
       $display("UNIT FAIL watchdog");
       $error("output arbiter test timed out");
       $finish;
@@ -111,12 +115,12 @@
   assign accepted = cell_phase == 2'd2 && (|grant_onehot) && accept_this;
 
   // grant log, one entry per grant, taken at the end of p2
-  logic [6:0] log_queue [0:4095];
-  logic       log_last [0:4095];
-  logic       log_first [0:4095];
-  logic       log_short [0:4095];
-  logic       log_accepted [0:4095];
-  int         log_cycle [0:4095];
+  logic [6:0] log_queue [0:16383];
+  logic       log_last [0:16383];
+  logic       log_first [0:16383];
+  logic       log_short [0:16383];
+  logic       log_accepted [0:16383];
+  int         log_cycle [0:16383];
   int         log_count = 0;
 
   always @(posedge clk) begin
@@ -135,6 +139,37 @@
     end
   end
 
+  // loss counts as the pickers see them with each grant
+  int loss_short = 0;
+  int loss_long = 0;
+  int loss_errors = 0;
+
+  always @(posedge clk) begin
+    if (reset) begin
+      loss_short = 0;
+      loss_long = 0;
+    end else if (cell_phase == 2'd2 && (|grant_onehot)) begin
+      if (accepted) begin
+        loss_short = loss_short == 0 ? 0 : loss_short - 1;
+        loss_long = loss_long == 0 ? 0 : loss_long - 1;
+      end else begin
+        loss_short = loss_short + 7 > 63 ? 63 : loss_short + 7;
+        loss_long = loss_long + 7 > 16383 ? 16383 : loss_long + 7;
+      end
+    end
+  end
+
+  always @(negedge clk) begin
+    if (!reset && cell_phase == 2'd1 && (|grant_onehot)
+        && (grant_behind !== (loss_short >= 32) || grant_starved !== (loss_long >= 8192))) begin
+      loss_errors++;
+      if (loss_errors <= 10) begin
+        $display("ERROR loss flags at cycle %0d: behind %b starved %b, counts %0d and %0d", cycle, grant_behind, grant_starved,
+                 loss_short, loss_long);
+      end
+    end
+  end
+
   // grants change only on the p0 edge
   logic [15:0] previous_grant = 16'd0;
 
@@ -569,6 +604,42 @@
     end
   endtask
 
+  // flags of the next grant as p1 sees them, with that grant accepted or refused
+  task automatic loss_grant(input logic accept_it, output logic behind, output logic starved);
+    accept_mode = accept_it ? 0 : 2;
+    wait_phase(2'd1);
+    while (!(|grant_onehot)) begin
+      wait_phase(2'd1);
+    end
+    behind = grant_behind;
+    starved = grant_starved;
+    wait_phase(2'd3);
+  endtask
+
+  // n grants in a row; each flag turns at grant number turn of the run, or never for 0
+  task automatic loss_run(input int n, input logic accept_it, input logic behind_start, input int behind_turn, input logic starved_start,
+                          input int starved_turn, input string what);
+    logic behind;
+    logic starved;
+    logic behind_expected;
+    logic starved_expected;
+    int   faults;
+    faults = 0;
+    for (int k = 1; k <= n; k++) begin
+      loss_grant(accept_it, behind, starved);
+      behind_expected = (behind_turn > 0 && k >= behind_turn) ? !behind_start : behind_start;
+      starved_expected = (starved_turn > 0 && k >= starved_turn) ? !starved_start : starved_start;
+      if (behind !== behind_expected || starved !== starved_expected) begin
+        faults++;
+        if (faults <= 3) begin
+          $display("ERROR loss counts, %s: grant %0d of %0d has behind %b starved %b, expected %b %b", what, k, n, behind, starved,
+                   behind_expected, starved_expected);
+        end
+      end
+    end
+    errors += faults;
+  endtask
+
   // cycle and phase of the edge that takes a message from the staging fifo, or -1 after 64 cycles
   task automatic wait_taken(input logic [7:0] data, output int taken, output logic [1:0] phase);
     taken = -1;
@@ -609,6 +680,7 @@
   localparam logic [6:0] QW = 7'h48;
   localparam logic [6:0] QX = 7'h66;
   localparam logic [6:0] QY = 7'h1c;
+  localparam logic [6:0] QV = 7'h3b;
 
   logic [15:0] value;
   int          start;
@@ -2257,7 +2329,73 @@
     push(1'b0, QZ);
     wait_empty();
 
-    errors += invariant_errors;
+    // loss counts of one backlogged queue from the clk reset
+    @(negedge clk);
+    reset = 1'b1;
+    repeat (3) @(negedge clk);
+    reset = 1'b0;
+    wait (init_done);
+    write_quantum(QV, 16'd4095);
+    push(1'b1, QV);
+    loss_run(3, 1'b1, 1'b0, 0, 1'b0, 0, "accepted from 0");
+    loss_run(4, 1'b0, 1'b0, 0, 1'b0, 0, "refused from 0");
+
+    // no update in cell times without a grant
+    // The empty message goes in at p3, so that the p0 check already sees the queue leave.
+    count_before = log_count;
+    fifo[fifo_count] = {1'b0, QV};
+    fifo_count = fifo_count + 1;
+    wait_empty();
+    cells(10);
+    if (log_count != count_before) begin
+      $display("ERROR loss counts: %0d grants after the empty message, expected none", log_count - count_before);
+      errors++;
+    end
+    push(1'b1, QV);
+
+    // short count from 28 down to 25, then up to 32 exactly
+    loss_run(3, 1'b1, 1'b0, 0, 1'b0, 0, "accepted after the gap");
+    loss_run(2, 1'b0, 1'b0, 2, 1'b0, 0, "behind from 32");
+
+    // short count held at 63 while the long one reaches 8192 and saturates
+    loss_run(2400, 1'b0, 1'b1, 0, 1'b0, 1166, "starved from 8192");
+    loss_run(8193, 1'b1, 1'b1, 33, 1'b1, 8193, "accepted from saturation");
+
+    // reset in mid-traffic clears both counts
+    loss_run(2, 1'b0, 1'b0, 0, 1'b0, 2, "starved again");
+    @(negedge clk);
+    if (fifo_count != 0 || !dut.list_valid) begin
+      $display("ERROR loss counts: queue not backlogged at the reset");
+      errors++;
+    end
+    reset = 1'b1;
+    repeat (3) @(negedge clk);
+    reset = 1'b0;
+    wait (init_done);
+    push(1'b1, QV);
+    loss_run(11, 1'b0, 1'b0, 6, 1'b0, 0, "refused after the reset");
+    accept_mode = 0;
+    push(1'b0, QV);
+    wait_empty();
+
+    // long count through bit 8 and back
+    // 1207 refusals leave 8449, which has bit 8 set, and 258 accepts bring it to 8191.
+    // Seven refusals from 8149 then cross 8192 at the last one.
+    @(negedge clk);
+    reset = 1'b1;
+    repeat (3) @(negedge clk);
+    reset = 1'b0;
+    wait (init_done);
+    write_quantum(QV, 16'd4095);
+    push(1'b1, QV);
+    loss_run(1207, 1'b0, 1'b0, 6, 1'b0, 1172, "refused up to 8449");
+    loss_run(300, 1'b1, 1'b1, 33, 1'b1, 259, "accepted from 8449");
+    loss_run(8, 1'b0, 1'b0, 6, 1'b0, 8, "refused from 8149");
+    accept_mode = 0;
+    push(1'b0, QV);
+    wait_empty();
+
+    errors += invariant_errors + loss_errors;
 
     if (errors == 0) begin
       $display("UNIT PASS");
