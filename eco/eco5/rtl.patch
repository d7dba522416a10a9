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
@@ -87,194 +89,194 @@
     return value;
   endfunction
 
+  localparam int TIERS = 8;
+  localparam int BEHIND_LONG = 4;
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
+
+  logic [15:0] tier [TIERS];
+  logic [1:0]  tier_count [TIERS];
+  logic [1:0]  behind_long_room;
+  logic [TIERS-1:0] one_more;
+  logic [TIERS-1:0] two_more;
+  logic [TIERS-1:0] lead_tier;
+  logic [TIERS-1:0] next_tier;
+  logic        lead_pair;
+  logic [15:0] lead_mask;
+  logic [15:0] next_mask;
+  logic [15:0] lead_ahead;
+  logic [15:0] lead_ahead_two;
+  logic [15:0] next_ahead;
+  logic [15:0] next_ahead_two;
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
+  logic [15:0] slot_one_q;
+  logic [15:0] held_cell_q;
+  logic [15:0] slot_two_q;
+  logic [1:0]  held_total;
+  logic        one_released;
+  logic        one_added;
+  logic        two_room;
+  logic        two_added;
+  logic [15:0] held_after_one;
+  logic [15:0] held_updated;
+  logic [15:0] newer_updated;
+  logic [1:0]  updated_count;
+  logic [15:0] starved_free;
+  logic [15:0] starved_ahead;
+  logic [15:0] starved_ahead_two;
+  logic        takeover;
   logic [15:0] held_next;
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
+  // holds of this cell time
+  assign held = held_q & grant_valid;
+  assign fresh = grant_valid & ~held;
+
+  // tiers in order, disjoint
+  assign tier[0] = fresh & grant_first;
+  assign tier[1] = fresh & grant_last & ~grant_first & grant_behind;
+  assign tier[2] = fresh & grant_last & ~grant_first & ~grant_behind;
+  assign tier[3] = held & grant_short;
+  assign tier[4] = fresh & ~grant_first & ~grant_last & ~grant_short & grant_behind;
+  assign tier[5] = fresh & ~grant_first & ~grant_last & grant_short;
+  assign tier[6] = held & ~grant_short;
+  assign tier[7] = fresh & ~grant_first & ~grant_last & ~grant_short & ~grant_behind;
+
+  // Tier 4 takes only slots that no held output claims, whether or not the held
+  // output is taken later.
+  assign behind_long_room = count_to_two(tier[0] | tier[1] | tier[2] | held);
+
+  always_comb begin
+    for (int t = 0; t < TIERS; t++) begin
+      tier_count[t] = count_to_two(tier[t]);
+      one_more[t] = tier_count[t] != 2'd0;
+      two_more[t] = tier_count[t][1];
+    end
+    one_more[BEHIND_LONG] = one_more[BEHIND_LONG] && !behind_long_room[1];
+    two_more[BEHIND_LONG] = two_more[BEHIND_LONG] && behind_long_room == 2'd0;
+  end
+
+  // The first tier with a grant fills the first slot, and the second one too if it
+  // has two. Otherwise the next tier with a grant fills the second slot.
   always_comb begin
     logic seen;
+    logic second_seen;
     seen = 1'b0;
-    for (int k = 0; k < 16; k++) begin
-      held_below[k] = seen;
-      seen = seen | held_q[k];
+    second_seen = 1'b0;
+    lead_tier = '0;
+    next_tier = '0;
+    for (int t = 0; t < TIERS; t++) begin
+      if (one_more[t] && !seen) begin
+        lead_tier[t] = 1'b1;
+      end else if (one_more[t] && seen && !second_seen) begin
+        next_tier[t] = 1'b1;
+      end
+      if (seen && one_more[t]) begin
+        second_seen = 1'b1;
+      end
+      if (one_more[t]) begin
+        seen = 1'b1;
+      end
     end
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
+  // tier 4 behind tiers 0 to 3: the slot left is counted in behind_long_room
+  assign lead_pair = |(lead_tier & two_more);
 
   always_comb begin
-    count_ahead(tier_one, start, upper, one_ahead[0], two_ahead[0]);
-    count_ahead(tier_three, start, upper, one_ahead[1], two_ahead[1]);
-    count_ahead(tier_five, start, upper, one_ahead[2], two_ahead[2]);
+    lead_mask = 16'd0;
+    next_mask = 16'd0;
+    for (int t = 0; t < TIERS; t++) begin
+      lead_mask = lead_mask | (lead_tier[t] ? tier[t] : 16'd0);
+      next_mask = next_mask | (next_tier[t] ? tier[t] : 16'd0);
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
+    count_ahead(lead_mask, start, upper, lead_ahead, lead_ahead_two);
+    count_ahead(next_mask, start, upper, next_ahead, next_ahead_two);
+  end
+
+  assign slot_one = lead_mask & ~lead_ahead;
+  assign slot_two = lead_pair ? lead_mask & lead_ahead & ~lead_ahead_two : next_mask & ~next_ahead;
+  assign accept_next = slot_one | slot_two;
+
+  // Accepts are registered at the end of p1. The holds, the newer hold and the LFSR
+  // are updated at the end of p2 from the registered first slot and holds, since the
+  // arbiters keep their grant flags and loss flags unchanged until p0.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      accept_q <= 16'd0;
+      slot_one_q <= 16'd0;
+      held_cell_q <= 16'd0;
+    end else if (cell_phase == 2'd1) begin
+      accept_q <= accept_next;
+      slot_one_q <= slot_one;
+      held_cell_q <= held;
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
+  assign accept = accept_q;
+
+  // hold rules, applied slot by slot
+  // A held output released by the second accept does not make room for a free
+  // output taken by the first.
+  assign slot_two_q = accept_q & ~slot_one_q;
+  assign held_total = count_to_two(held_cell_q);
+  assign one_released = |(slot_one_q & held_cell_q & grant_last);
+  assign one_added = |(slot_one_q & ~held_cell_q & ~grant_last) && !held_total[1];
+  assign two_room = (held_total == 2'd0) || (held_total == 2'd1 && !one_added) || (held_total[1] && one_released);
+  assign two_added = |(slot_two_q & ~held_cell_q & ~grant_last) && two_room;
+  assign held_after_one = (held_cell_q & ~(slot_one_q & grant_last)) | (one_added ? slot_one_q : 16'd0);
+  assign held_updated = (held_after_one & ~(slot_two_q & grant_last)) | (two_added ? slot_two_q : 16'd0);
+  assign newer_updated = two_added ? slot_two_q : (one_added ? slot_one_q : newer_q);
+
+  // the newer of two holds goes to the first starved free output, unless it is starved itself
+  assign updated_count = count_to_two(held_updated);
+  assign starved_free = grant_valid & ~held_updated & grant_starved;
 
   always_comb begin
-    case ({first_grants, second_grants})
-      2'b00: held_added = fresh_hold;
-      2'b11: held_added = lead_released ? fresh_hold : 16'd0;
-      default: held_added = |lead_hold ? lead_hold : fresh_hold;
-    endcase
+    count_ahead(starved_free, start, upper, starved_ahead, starved_ahead_two);
   end
 
-  assign held_next = held_kept | held_added;
+  assign takeover = updated_count[1] && !(|(newer_updated & grant_starved)) && |starved_free;
+  assign held_next = takeover ? (held_updated & ~newer_updated) | (starved_free & ~starved_ahead) : held_updated;
+  assign newer_next = takeover ? starved_free & ~starved_ahead : newer_updated;
 
   always_ff @(posedge clk) begin
     if (reset) begin
       held_q <= 16'd0;
-      pointer_q <= 4'd0;
-      accept_q <= 16'd0;
-    end else if (cell_phase == 2'd1) begin
-      // A cell time without any grant for this input leaves the held bits alone.
+      newer_q <= 16'd0;
+      lfsr_q <= 16'(INPUT_INDEX + 1);
+    end else if (cell_phase == 2'd2 && |grant_valid) begin
+      // A cell time without any grant for this input leaves the holds and the LFSR alone.
       // Outputs that have moved on are dropped at the next grant instead.
-      if (|grant_valid) begin
-        held_q <= held_next;
-      end
-      if (|last_fresh) begin
-        pointer_q <= encode({last_fresh[14:0], last_fresh[15]});
-      end
-      accept_q <= accept_next;
+      held_q <= held_next;
+      newer_q <= newer_next;
+      lfsr_q <= {lfsr_q[0] ^ lfsr_q[2] ^ lfsr_q[3] ^ lfsr_q[5], lfsr_q[15:1]};
     end
   end
 
-  assign accept = accept_q;
-
   // grant link slots
   // Decode the slots in p2 from the registered accepts, to keep them off the p1
   // path. The arbiters hold grant_class from the end of p0 through p2.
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
+  // 63 and marks the output behind from 32, the long one at 16383 and starved from 8192.
+  logic [5:0]  loss_count;
+  logic [13:0] long_loss_count;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      loss_count <= 6'd0;
+      long_loss_count <= 14'd0;
+    end else if (phase2 && granted_cell) begin
+      if (accepted) begin
+        loss_count <= loss_count - 6'(loss_count != 6'd0);
+        long_loss_count <= long_loss_count - 14'(long_loss_count != 14'd0);
+      end else begin
+        loss_count <= loss_count > 6'd56 ? 6'd63 : loss_count + 6'd7;
+        long_loss_count <= long_loss_count > 14'd16376 ? 14'd16383 : long_loss_count + 14'd7;
+      end
+    end
+  end
+
+  assign grant_behind = loss_count[5];
+  assign grant_starved = long_loss_count[13];
+
   // initialization and rebuild
   always_ff @(posedge clk) begin
     if (reset) begin
