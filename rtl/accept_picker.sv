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

  // sklansky prefixes keep the p1 path shallow
  function automatic logic [15:0] prefix_or16(input logic [15:0] value);
    logic [15:0] result;
    result = value;
    for (int level = 0; level < 4; level++) begin
      for (int k = 0; k < 16; k++) begin
        if (((k >> level) & 1) == 1) begin
          result[k] = result[k] | result[((k >> level) << level) - 1];
        end
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] prefix_or32(input logic [31:0] value);
    logic [31:0] result;
    result = value;
    for (int level = 0; level < 5; level++) begin
      for (int k = 0; k < 32; k++) begin
        if (((k >> level) & 1) == 1) begin
          result[k] = result[k] | result[((k >> level) << level) - 1];
        end
      end
    end
    return result;
  endfunction

  // prefix of "at least two set", carried beside the plain or
  function automatic logic [31:0] prefix_two32(input logic [31:0] value);
    logic [31:0] one;
    logic [31:0] two;
    one = value;
    two = 32'd0;
    for (int level = 0; level < 5; level++) begin
      for (int k = 0; k < 32; k++) begin
        if (((k >> level) & 1) == 1) begin
          two[k] = two[k] | two[((k >> level) << level) - 1] | (one[k] & one[((k >> level) << level) - 1]);
          one[k] = one[k] | one[((k >> level) << level) - 1];
        end
      end
    end
    return two;
  endfunction

  function automatic logic [3:0] encode16(input logic [15:0] onehot);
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
  logic [7:0]  slot_low_q;
  logic [7:0]  slot_high_q;

  logic [15:0] priority_grant;
  logic [15:0] fresh_priority;
  logic [15:0] held_granting;
  logic [15:0] fresh_other;
  logic [15:0] at_or_above;

  // each class in pointer order: outputs at or above the pointer first
  logic [31:0] fresh_priority_order;
  logic [31:0] held_order;
  logic [31:0] fresh_other_order;

  logic [31:0] fresh_priority_seen;
  logic [31:0] fresh_priority_two;
  logic [31:0] held_seen;
  logic [31:0] fresh_other_seen;
  logic [31:0] fresh_other_two;

  logic [15:0] priority_first;
  logic [15:0] priority_second;
  logic [15:0] held_first;
  logic [15:0] held_second;
  logic [15:0] other_first;
  logic [15:0] other_second;

  logic        priority_any;
  logic        priority_both;
  logic        held_any;
  logic        held_both;

  logic        take_held_first;
  logic        take_held_second;
  logic        take_other_first;
  logic        take_other_second;

  logic [15:0] accept_next;
  logic [15:0] accept_seen;
  logic [15:0] lower_accept;
  logic [15:0] higher_accept;

  logic [15:0] last_moved;
  logic        pointer_moves;

  logic [15:0] held_kept;
  logic [15:0] held_kept_seen;
  logic        held_kept_any;
  logic        held_kept_both;
  logic [15:0] new_first;
  logic [15:0] new_second;
  logic [15:0] new_candidate_a;
  logic [15:0] new_candidate_b;
  logic [15:0] new_candidate_c;
  logic [15:0] new_candidate_d;
  logic [15:0] held_next;

  // sort the grants into the three classes
  assign priority_grant = grant_valid & (grant_last | grant_first);
  assign fresh_priority = priority_grant & ~held_q;
  assign held_granting = grant_valid & held_q;
  assign fresh_other = grant_valid & ~held_q & ~priority_grant;

  assign at_or_above = ~((16'd1 << pointer_q) - 16'd1);

  assign fresh_priority_order = {fresh_priority & ~at_or_above, fresh_priority & at_or_above};
  assign held_order = {held_granting & ~at_or_above, held_granting & at_or_above};
  assign fresh_other_order = {fresh_other & ~at_or_above, fresh_other & at_or_above};

  // first two of each class
  assign fresh_priority_seen = prefix_or32(fresh_priority_order) << 1;
  assign fresh_priority_two = prefix_two32(fresh_priority_order) << 1;
  assign held_seen = prefix_or32(held_order) << 1;
  assign fresh_other_seen = prefix_or32(fresh_other_order) << 1;
  assign fresh_other_two = prefix_two32(fresh_other_order) << 1;

  always_comb begin
    logic [31:0] first;
    logic [31:0] second;
    first = fresh_priority_order & ~fresh_priority_seen;
    second = fresh_priority_order & fresh_priority_seen & ~fresh_priority_two;
    priority_first = first[15:0] | first[31:16];
    priority_second = second[15:0] | second[31:16];
    first = held_order & ~held_seen;
    second = held_order & held_seen;
    held_first = first[15:0] | first[31:16];
    held_second = second[15:0] | second[31:16];
    first = fresh_other_order & ~fresh_other_seen;
    second = fresh_other_order & fresh_other_seen & ~fresh_other_two;
    other_first = first[15:0] | first[31:16];
    other_second = second[15:0] | second[31:16];
  end

  assign priority_any = |fresh_priority;
  assign priority_both = |priority_second;
  assign held_any = |held_granting;
  assign held_both = |held_second;

  // fill two slots: priority, then held, then the rest
  assign take_held_first = ~priority_both;
  assign take_held_second = ~priority_any;
  assign take_other_first = ~priority_both & ~(priority_any & held_any) & ~held_both;
  assign take_other_second = ~priority_any & ~held_any;

  assign accept_next = priority_first
                     | priority_second
                     | (take_held_first ? held_first : 16'd0)
                     | (take_held_second ? held_second : 16'd0)
                     | (take_other_first ? other_first : 16'd0)
                     | (take_other_second ? other_second : 16'd0);

  // slots ordered by output number
  assign accept_seen = prefix_or16(accept_next) << 1;
  assign lower_accept = accept_next & ~accept_seen;
  assign higher_accept = accept_next & accept_seen;

  // pointer follows the last fresh accept
  always_comb begin
    if (take_other_second && (|other_second)) begin
      last_moved = other_second;
    end else if (take_other_first && (|other_first)) begin
      last_moved = other_first;
    end else if (priority_both) begin
      last_moved = priority_second;
    end else begin
      last_moved = priority_first;
    end
  end

  assign pointer_moves = |last_moved;

  // hold rules
  assign held_kept = held_granting & ~(accept_next & grant_last);
  assign held_kept_seen = prefix_or16(held_kept) << 1;
  assign held_kept_any = |held_kept;
  assign held_kept_both = |(held_kept & held_kept_seen);

  assign new_candidate_a = priority_first & ~grant_last;
  assign new_candidate_b = priority_second & ~grant_last;
  assign new_candidate_c = (take_other_first ? other_first : 16'd0) & ~grant_last;
  assign new_candidate_d = (take_other_second ? other_second : 16'd0) & ~grant_last;

  always_comb begin
    if (|new_candidate_a) begin
      new_first = new_candidate_a;
    end else if (|new_candidate_b) begin
      new_first = new_candidate_b;
    end else if (|new_candidate_c) begin
      new_first = new_candidate_c;
    end else begin
      new_first = new_candidate_d;
    end
  end

  assign new_second = (new_candidate_a | new_candidate_b | new_candidate_c | new_candidate_d) & ~new_first;

  always_comb begin
    if (held_kept_both) begin
      held_next = held_kept;
    end else if (held_kept_any) begin
      held_next = held_kept | new_first;
    end else begin
      held_next = new_first | new_second;
    end
  end

  // decide at the end of p1
  always_ff @(posedge clk) begin
    if (reset) begin
      held_q <= 16'd0;
      pointer_q <= 4'd0;
      accept_q <= 16'd0;
      slot_low_q <= 8'd0;
      slot_high_q <= 8'd0;
    end else if (cell_phase == 2'd1) begin
      held_q <= held_next;
      if (pointer_moves) begin
        pointer_q <= encode16(last_moved) + 4'd1;
      end
      accept_q <= accept_next;
      slot_low_q <= {|lower_accept, encode16(lower_accept), class_of(lower_accept, grant_class)};
      slot_high_q <= {|higher_accept, encode16(higher_accept), class_of(higher_accept, grant_class)};
    end
  end

  assign accept = accept_q;
  assign slot_low = slot_low_q;
  assign slot_high = slot_high_q;

endmodule
