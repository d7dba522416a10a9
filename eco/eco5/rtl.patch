--- a/rtl/accept_picker.sv
+++ b/rtl/accept_picker.sv
@@ -9,6 +9,8 @@
   input  logic [15:0] grant_last,
   input  logic [15:0] grant_first,
   input  logic [15:0] grant_short,
+  input  logic [15:0] grant_behind,
+  input  logic [15:0] grant_starved,
   output logic [15:0] accept,
   output logic [7:0]  slot_low,
   output logic [7:0]  slot_high
@@ -65,6 +67,12 @@
     return {two[0], one[0]};
   endfunction
 
+  function automatic logic held_count_of(input logic [15:0] value);
+    logic [1:0] count;
+    count = count_to_two(value);
+    return count[1];
+  endfunction
+
   function automatic logic [3:0] encode(input logic [15:0] onehot);
     logic [3:0] index;
     index = 4'd0;
@@ -87,187 +95,157 @@
     return value;
   endfunction
 
+  // slots left after a count of two or fewer, and the smaller of two counts
+  function automatic logic [1:0] slots_after(input logic [1:0] used);
+    return used[1] ? 2'd0 : (used[0] ? 2'd1 : 2'd2);
+  endfunction
+
+  function automatic logic [1:0] smaller(input logic [1:0] a, input logic [1:0] b);
+    return a < b ? a : b;
+  endfunction
+
+  localparam int TIERS = 7;
+
   logic [15:0] held_q;
-  logic [3:0]  pointer_q;
+  logic [15:0] newer_q;
+  logic [15:0] lfsr_q;
   logic [15:0] accept_q;
 
   logic [15:0] start;
   logic [15:0] upper;
-  logic [15:0] held_below;
-  logic        held_split;
-  logic [15:0] held_first;
-  logic [15:0] held_second;
-
-  logic        first_grants;
-  logic        first_short;
-  logic        first_last;
-  logic        second_grants;
-  logic        second_short;
-  logic        second_last;
-  logic [15:0] held_short;
-  logic [15:0] held_long;
-  logic [15:0] short_lead;
-  logic [15:0] long_lead;
-  logic        short_any;
 
+  logic [15:0] held_valid;
+  logic [1:0]  held_count;
+  logic [15:0] starved_free;
+  logic [15:0] starved_ahead;
+  logic [15:0] starved_ahead_two;
+  logic [15:0] starved_first;
+  logic        swap;
+  logic [15:0] held;
   logic [15:0] fresh;
-  logic [15:0] tier_one;
-  logic [15:0] tier_three;
-  logic [15:0] tier_five;
-  logic [15:0] one_ahead [3];
-  logic [15:0] two_ahead [3];
-  logic [15:0] one_first;
-  logic [15:0] one_second;
-  logic [15:0] three_first;
-  logic [15:0] three_second;
-  logic [15:0] five_first;
-  logic [15:0] five_second;
-
-  logic [1:0]  one_count;
-  logic [1:0]  three_count;
-  logic [1:0]  five_count;
-  logic [1:0]  before_three;
-  logic [1:0]  before_four;
-  logic [1:0]  before_five;
-
-  logic [15:0] take_short;
-  logic [15:0] take_long;
-  logic [15:0] take_three;
-  logic [15:0] take_five;
-  logic [15:0] held_take;
+  logic [15:0] turn_edge;
+
+  logic [15:0] tier [TIERS];
+  logic [15:0] one_ahead [TIERS];
+  logic [15:0] two_ahead [TIERS];
+  logic [15:0] tier_first [TIERS];
+  logic [15:0] tier_second [TIERS];
+  logic [1:0]  tier_count [TIERS];
+  logic [1:0]  slots [TIERS];
+  logic [1:0]  taken_before [TIERS + 1];
+  logic [1:0]  taken [TIERS];
+
   logic [15:0] accept_next;
-  logic [15:0] last_fresh;
+  logic [15:0] slot_one;
+  logic [15:0] slot_two;
 
-  logic [15:0] held_kept;
-  logic [15:0] fresh_hold;
-  logic [15:0] lead_hold;
-  logic        lead_released;
-  logic [15:0] held_added;
+  logic [15:0] held_after_one;
   logic [15:0] held_next;
+  logic        one_added;
+  logic        two_added;
+  logic [15:0] newer_next;
 
   logic [15:0] lower_accept;
   logic [15:0] higher_accept;
 
-  // pointer and held order, from registers only
-  assign start = 16'd1 << pointer_q;
+  // pointer from the LFSR, registers only
+  assign start = 16'd1 << lfsr_q[3:0];
   assign upper = ~(start - 16'd1);
 
-  // No more than two outputs are held. The upper one comes second unless the pair
-  // straddles the pointer.
+  // a starved free output takes over the newer hold
+  assign held_valid = held_q & grant_valid;
+  assign held_count = count_to_two(held_valid);
+  assign starved_free = grant_valid & ~held_q & grant_starved;
+
   always_comb begin
-    logic seen;
-    seen = 1'b0;
-    for (int k = 0; k < 16; k++) begin
-      held_below[k] = seen;
-      seen = seen | held_q[k];
-    end
+    count_ahead(starved_free, start, upper, starved_ahead, starved_ahead_two);
   end
 
-  assign held_split = |(held_q & upper) & |(held_q & ~upper);
-  assign held_second = held_q & (held_split ? ~upper : held_below);
-  assign held_first = held_q & ~held_second;
-
-  // held tiers, ordered by the two held bits
-  assign first_grants = |(grant_valid & held_first);
-  assign first_short = |(grant_valid & grant_short & held_first);
-  assign first_last = |(grant_last & held_first);
-  assign second_grants = |(grant_valid & held_second);
-  assign second_short = |(grant_valid & grant_short & held_second);
-  assign second_last = |(grant_last & held_second);
-
-  assign held_short = grant_valid & held_q & grant_short;
-  assign held_long = grant_valid & held_q & ~grant_short;
-  assign short_lead = first_short ? held_first : (second_short ? held_second : 16'd0);
-  assign long_lead = (first_grants & ~first_short) ? held_first : ((second_grants & ~second_short) ? held_second : 16'd0);
-  assign short_any = first_short | second_short;
-
-  // fresh tiers, first two of each from the pointer
-  assign fresh = grant_valid & ~held_q;
-  assign tier_one = fresh & (grant_last | grant_first);
-  assign tier_three = fresh & ~(grant_last | grant_first) & grant_short;
-  assign tier_five = fresh & ~(grant_last | grant_first) & ~grant_short;
+  assign starved_first = starved_free & ~starved_ahead;
+  assign swap = held_count[1] && !(|(held_valid & grant_starved)) && |starved_free && |(newer_q & held_valid);
+  assign held = swap ? (held_valid & ~newer_q) | starved_first : held_valid;
+  assign fresh = grant_valid & ~held;
+  assign turn_edge = grant_last | grant_first;
+
+  // tiers in order
+  assign tier[0] = fresh & (grant_first | grant_last & grant_behind);
+  assign tier[1] = fresh & grant_last & ~grant_first & ~grant_behind;
+  assign tier[2] = held & grant_short;
+  assign tier[3] = fresh & ~turn_edge & ~grant_short & grant_behind;
+  assign tier[4] = fresh & ~turn_edge & grant_short;
+  assign tier[5] = held & ~grant_short;
+  assign tier[6] = fresh & ~turn_edge & ~grant_short & ~grant_behind;
 
   always_comb begin
-    count_ahead(tier_one, start, upper, one_ahead[0], two_ahead[0]);
-    count_ahead(tier_three, start, upper, one_ahead[1], two_ahead[1]);
-    count_ahead(tier_five, start, upper, one_ahead[2], two_ahead[2]);
+    for (int t = 0; t < TIERS; t++) begin
+      count_ahead(tier[t], start, upper, one_ahead[t], two_ahead[t]);
+    end
   end
 
-  assign one_first = tier_one & ~one_ahead[0];
-  assign one_second = tier_one & one_ahead[0] & ~two_ahead[0];
-  assign three_first = tier_three & ~one_ahead[1];
-  assign three_second = tier_three & one_ahead[1] & ~two_ahead[1];
-  assign five_first = tier_five & ~one_ahead[2];
-  assign five_second = tier_five & one_ahead[2] & ~two_ahead[2];
-
-  // slots taken ahead of each tier
-  // The tiers are disjoint, so each count is taken straight from the union of the
-  // tiers ahead rather than chained through them.
-  assign one_count = count_to_two(tier_one);
-  assign three_count = count_to_two(tier_three);
-  assign five_count = count_to_two(tier_five);
-  assign before_three = count_to_two(tier_one | held_short);
-  assign before_four = count_to_two(tier_one | held_short | tier_three);
-  assign before_five = count_to_two(tier_one | held_q & grant_valid | tier_three);
-
-  // two slots in tier order
-  assign take_short = one_count[1] ? 16'd0 : (one_count[0] ? short_lead : held_short);
-  assign take_three = before_three[1] ? 16'd0 : (before_three[0] ? three_first : three_first | three_second);
-  assign take_long = before_four[1] ? 16'd0 : (before_four[0] ? long_lead : held_long);
-  assign take_five = before_five[1] ? 16'd0 : (before_five[0] ? five_first : five_first | five_second);
-  assign held_take = take_short | take_long;
-
-  assign accept_next = one_first | one_second | held_take | take_three | take_five;
-
-  // pointer moves past the last fresh accept
+  // Tier 3 takes only slots that no held output claims, whether or not
+  // the held output is taken later.
   always_comb begin
-    if (!before_five[0] && five_count[1]) begin
-      last_fresh = five_second;
-    end else if (!before_five[1] && five_count[0]) begin
-      last_fresh = five_first;
-    end else if (!before_three[0] && three_count[1]) begin
-      last_fresh = three_second;
-    end else if (!before_three[1] && three_count[0]) begin
-      last_fresh = three_first;
-    end else if (one_count[1]) begin
-      last_fresh = one_second;
-    end else begin
-      last_fresh = one_first;
+    taken_before[0] = 2'd0;
+    for (int t = 0; t < TIERS; t++) begin
+      tier_first[t] = tier[t] & ~one_ahead[t];
+      tier_second[t] = tier[t] & one_ahead[t] & ~two_ahead[t];
+      tier_count[t] = count_to_two(tier[t]);
+      if (t == 3) begin
+        slots[t] = slots_after(count_to_two(tier[0] | tier[1] | held));
+      end else begin
+        slots[t] = slots_after(taken_before[t]);
+      end
+      taken[t] = smaller(tier_count[t], slots[t]);
+      taken_before[t + 1] = taken_before[t] + taken[t];
     end
   end
 
-  // hold rules
-  // Accepts are applied in slot order, so a held output released in the second
-  // slot does not make room for a fresh accept in the first. With one output
-  // held, only the first slot's fresh grant is held when both slots are fresh.
-  assign held_kept = grant_valid & held_q & ~(held_take & grant_last);
-  assign fresh_hold = (one_first | one_second) & ~grant_last | take_three | take_five;
-  assign lead_hold = one_count[0] ? one_first & ~grant_last : (short_any ? 16'd0 : three_first);
-  assign lead_released = ~one_count[0] & (first_short ? first_last : (second_short ? second_last : ~three_count[0] & first_last));
-
+  // accepts, and which of them fills each slot
   always_comb begin
-    case ({first_grants, second_grants})
-      2'b00: held_added = fresh_hold;
-      2'b11: held_added = lead_released ? fresh_hold : 16'd0;
-      default: held_added = |lead_hold ? lead_hold : fresh_hold;
-    endcase
+    accept_next = 16'd0;
+    slot_one = 16'd0;
+    slot_two = 16'd0;
+    for (int t = 0; t < TIERS; t++) begin
+      if (slots[t] != 2'd0) begin
+        accept_next = accept_next | tier_first[t];
+      end
+      if (slots[t] == 2'd2) begin
+        accept_next = accept_next | tier_second[t];
+      end
+      if (taken_before[t] == 2'd0 && slots[t] != 2'd0) begin
+        slot_one = slot_one | tier_first[t];
+      end
+      if (taken_before[t] == 2'd0 && slots[t] == 2'd2) begin
+        slot_two = slot_two | tier_second[t];
+      end
+      if (taken_before[t] == 2'd1 && slots[t] != 2'd0) begin
+        slot_two = slot_two | tier_first[t];
+      end
+    end
   end
 
-  assign held_next = held_kept | held_added;
+  // hold rules, applied slot by slot
+  // A held output released by the second accept does not make room for a free
+  // output taken by the first.
+  assign one_added = |(slot_one & ~held & ~grant_last) && !held_count_of(held);
+  assign held_after_one = (held & ~(slot_one & grant_last)) | (one_added ? slot_one : 16'd0);
+  assign two_added = |(slot_two & ~held & ~grant_last) && !held_count_of(held_after_one);
+  assign held_next = (held_after_one & ~(slot_two & grant_last)) | (two_added ? slot_two : 16'd0);
+  assign newer_next = two_added ? slot_two : (one_added ? slot_one : (swap ? starved_first : newer_q));
 
   always_ff @(posedge clk) begin
     if (reset) begin
       held_q <= 16'd0;
-      pointer_q <= 4'd0;
+      newer_q <= 16'd0;
+      lfsr_q <= 16'(INPUT_INDEX + 1);
       accept_q <= 16'd0;
     end else if (cell_phase == 2'd1) begin
-      // A cell time without any grant for this input leaves the held bits alone.
+      // A cell time without any grant for this input leaves the held bits and the LFSR alone.
       // Outputs that have moved on are dropped at the next grant instead.
       if (|grant_valid) begin
         held_q <= held_next;
-      end
-      if (|last_fresh) begin
-        pointer_q <= encode({last_fresh[14:0], last_fresh[15]});
+        newer_q <= newer_next;
+        lfsr_q <= {lfsr_q[0] ^ lfsr_q[2] ^ lfsr_q[3] ^ lfsr_q[5], lfsr_q[15:1]};
       end
       accept_q <= accept_next;
     end
--- a/rtl/lerici_sch.sv
+++ b/rtl/lerici_sch.sv
@@ -52,6 +52,8 @@
   logic [15:0]  grant_last;
   logic [15:0]  grant_first;
   logic [15:0]  grant_short;
+  logic [15:0]  grant_behind;
+  logic [15:0]  grant_starved;
   logic [47:0]  grant_class_flat;
   logic [15:0]  arbiter_init_done;
 
@@ -182,6 +184,8 @@
       .grant_last   (grant_last[o]),
       .grant_first  (grant_first[o]),
       .grant_short  (grant_short[o]),
+      .grant_behind  (grant_behind[o]),
+      .grant_starved (grant_starved[o]),
       .accepted     (accepted[o]),
       .init_done    (arbiter_init_done[o]),
       .cfg_request  (cfg_request[o]),
@@ -218,6 +222,8 @@
       .grant_last  (grant_last),
       .grant_first (grant_first),
       .grant_short (grant_short),
+      .grant_behind (grant_behind),
+      .grant_starved (grant_starved),
       .accept      (accept[i]),
       .slot_low    (slot_low[i]),
       .slot_high   (slot_high[i])
--- a/rtl/output_arbiter.sv
+++ b/rtl/output_arbiter.sv
@@ -13,6 +13,8 @@
   output logic        grant_last,
   output logic        grant_first,
   output logic        grant_short,
+  output logic        grant_behind,
+  output logic        grant_starved,
   input  logic        accepted,
   output logic        init_done,
   input  logic        cfg_request,
@@ -776,6 +778,31 @@
     end
   end
 
+  // loss counts for the pickers
+  // A refused grant adds 7 and an accepted one takes 1 away, so a count climbs while
+  // the output loses more than one cell time in eight. The short count saturates at
+  // 127 and marks the output behind from 64, the long one at 16383 and starved from 8192.
+  logic [6:0]  loss_count;
+  logic [13:0] long_loss_count;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      loss_count <= 7'd0;
+      long_loss_count <= 14'd0;
+    end else if (phase2 && granted_cell) begin
+      if (accepted) begin
+        loss_count <= loss_count - 7'(loss_count != 7'd0);
+        long_loss_count <= long_loss_count - 14'(long_loss_count != 14'd0);
+      end else begin
+        loss_count <= loss_count > 7'd120 ? 7'd127 : loss_count + 7'd7;
+        long_loss_count <= long_loss_count > 14'd16376 ? 14'd16383 : long_loss_count + 14'd7;
+      end
+    end
+  end
+
+  assign grant_behind = loss_count[6];
+  assign grant_starved = long_loss_count[13];
+
   // initialization and rebuild
   always_ff @(posedge clk) begin
     if (reset) begin
