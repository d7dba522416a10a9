module accept_picker #(
  parameter int INPUT_INDEX = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [1:0]  cell_phase,
  input  logic [15:0] grant_valid,
  input  logic [47:0] grant_class,
  input  logic [15:0] grant_last,
  input  logic [15:0] grant_first,
  output logic [15:0] accept,
  output logic [7:0]  slot_low,
  output logic [7:0]  slot_high
);

  // grants ahead of each output in pointer order, counted to two
  // The prefix restarts at the pointer, so the outputs below the pointer see only
  // their own part and add the total of the outputs at or above it afterwards.
  function automatic void count_ahead(
    input  logic [15:0] value,
    input  logic [15:0] start,
    input  logic [15:0] upper,
    output logic [15:0] one_ahead,
    output logic [15:0] two_ahead
  );
    logic [15:0] one;
    logic [15:0] two;
    logic [15:0] cut;
    logic [15:0] one_before;
    logic [15:0] two_before;
    one = value;
    two = 16'd0;
    cut = start;
    for (int level = 0; level < 4; level++) begin
      for (int k = 0; k < 16; k++) begin
        if (((k >> level) & 1) == 1) begin
          logic [3:0] j;
          j = 4'(((k >> level) << level) - 1);
          two[k] = two[k] | (~cut[k] & (two[j] | (one[j] & one[k])));
          one[k] = one[k] | (~cut[k] & one[j]);
          cut[k] = cut[k] | cut[j];
        end
      end
    end

    one_before = (one << 1) & ~start;
    two_before = (two << 1) & ~start;
    one_ahead = one_before | (~upper & {16{one[15]}});
    two_ahead = two_before | (~upper & ({16{two[15]}} | ({16{one[15]}} & one_before)));
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    logic [3:0] index;
    index = 4'd0;
    for (int k = 0; k < 16; k++) begin
      if (onehot[k]) begin
        index = index | k[3:0];
      end
    end
    return index;
  endfunction

  function automatic logic [2:0] class_of(input logic [15:0] onehot, input logic [47:0] classes);
    logic [2:0] value;
    value = 3'd0;
    for (int k = 0; k < 16; k++) begin
      if (onehot[k]) begin
        value = value | classes[3*k +: 3];
      end
    end
    return value;
  endfunction

  logic [15:0] held_q;
  logic [3:0]  pointer_q;
  logic [15:0] accept_q;

  logic [15:0] start;
  logic [15:0] upper;
  logic [15:0] held_below;
  logic        held_split;
  logic [15:0] held_first;
  logic [15:0] held_second;

  logic [15:0] fresh_priority;
  logic [15:0] fresh_other;
  logic [15:0] priority_one_ahead;
  logic [15:0] priority_two_ahead;
  logic [15:0] other_one_ahead;
  logic [15:0] other_two_ahead;
  logic [15:0] priority_first;
  logic [15:0] priority_second;
  logic [15:0] other_first;
  logic [15:0] other_second;
  logic        priority_any;
  logic        priority_both;
  logic        other_any;
  logic        other_both;

  logic        held_first_grants;
  logic        held_second_grants;
  logic        held_any;
  logic        held_both;
  logic [15:0] held_take;
  logic        take_other_first;
  logic        take_other_second;
  logic [15:0] accept_next;

  logic [15:0] last_fresh;
  logic [15:0] held_kept;
  logic        kept_any;
  logic        kept_both;
  logic [15:0] fresh_hold;
  logic [15:0] held_next;

  logic [15:0] lower_accept;
  logic [15:0] higher_accept;

  // pointer and held order, from registers only
  assign start = 16'd1 << pointer_q;
  assign upper = ~(start - 16'd1);

  // No more than two outputs are held. The upper one comes second unless the pair
  // straddles the pointer.
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int k = 0; k < 16; k++) begin
      held_below[k] = seen;
      seen = seen | held_q[k];
    end
  end

  assign held_split = |(held_q & upper) & |(held_q & ~upper);
  assign held_second = held_q & (held_split ? ~upper : held_below);
  assign held_first = held_q & ~held_second;

  // first two of each fresh class
  assign fresh_priority = grant_valid & (grant_last | grant_first) & ~held_q;
  assign fresh_other = grant_valid & ~(grant_last | grant_first) & ~held_q;

  always_comb begin
    count_ahead(fresh_priority, start, upper, priority_one_ahead, priority_two_ahead);
    count_ahead(fresh_other, start, upper, other_one_ahead, other_two_ahead);
  end

  assign priority_first = fresh_priority & ~priority_one_ahead;
  assign priority_second = fresh_priority & priority_one_ahead & ~priority_two_ahead;
  assign other_first = fresh_other & ~other_one_ahead;
  assign other_second = fresh_other & other_one_ahead & ~other_two_ahead;

  assign priority_any = |fresh_priority;
  assign priority_both = |(fresh_priority & priority_one_ahead);
  assign other_any = |fresh_other;
  assign other_both = |(fresh_other & other_one_ahead);

  // two slots: priority, then held, then the rest
  assign held_first_grants = |(grant_valid & held_first);
  assign held_second_grants = |(grant_valid & held_second);
  assign held_any = held_first_grants | held_second_grants;
  assign held_both = held_first_grants & held_second_grants;

  assign held_take = priority_any ? (priority_both ? 16'd0 : (held_first_grants ? held_first : held_second)) : held_q;
  assign take_other_first = ~priority_both & ~(priority_any & held_any) & ~held_both;
  assign take_other_second = ~priority_any & ~held_any;

  assign accept_next = priority_first
                     | priority_second
                     | (grant_valid & held_take)
                     | (take_other_first ? other_first : 16'd0)
                     | (take_other_second ? other_second : 16'd0);

  // pointer moves past the last fresh accept
  always_comb begin
    if (take_other_second && other_both) begin
      last_fresh = other_second;
    end else if (take_other_first && other_any) begin
      last_fresh = other_first;
    end else if (priority_both) begin
      last_fresh = priority_second;
    end else begin
      last_fresh = priority_first;
    end
  end

  // hold rules
  // With one output kept, two fresh accepts are both priority grants, and only
  // the earlier of them in pointer order can be held.
  assign held_kept = grant_valid & held_q & ~(held_take & grant_last);
  assign kept_any = |held_kept;
  assign kept_both = |(held_kept & held_first) & |(held_kept & held_second);
  assign fresh_hold = accept_next & ~held_q & ~grant_last;

  always_comb begin
    if (kept_both) begin
      held_next = held_kept;
    end else if (kept_any && |(priority_first & ~grant_last)) begin
      held_next = held_kept | (fresh_hold & ~priority_second);
    end else begin
      held_next = held_kept | fresh_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_q <= 16'd0;
      pointer_q <= 4'd0;
      accept_q <= 16'd0;
    end else if (cell_phase == 2'd1) begin
      held_q <= held_next;
      if (|last_fresh) begin
        pointer_q <= encode({last_fresh[14:0], last_fresh[15]});
      end
      accept_q <= accept_next;
    end
  end

  assign accept = accept_q;

  // grant link slots
  // Decode the slots in p2 from the registered accepts, to keep them off the p1
  // path. The arbiters hold grant_class from the end of p0 through p2.
  assign lower_accept = accept_q & ~(accept_q - 16'd1);
  assign higher_accept = accept_q & ~lower_accept;

  assign slot_low = {|lower_accept, encode(lower_accept), class_of(lower_accept, grant_class)};
  assign slot_high = {|higher_accept, encode(higher_accept), class_of(higher_accept, grant_class)};

endmodule
