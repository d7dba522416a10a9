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
  input  logic [15:0] grant_short,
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

  // set bits counted to two, without regard to the pointer
  function automatic logic [1:0] count_to_two(input logic [15:0] value);
    logic [15:0] one;
    logic [15:0] two;
    one = value;
    two = 16'd0;
    for (int width = 1; width < 16; width = width * 2) begin
      for (int k = 0; k < 16; k = k + 2 * width) begin
        two[k] = two[k] | two[k + width] | (one[k] & one[k + width]);
        one[k] = one[k] | one[k + width];
      end
    end
    return {two[0], one[0]};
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

  logic        first_grants;
  logic        first_short;
  logic        first_last;
  logic        second_grants;
  logic        second_short;
  logic        second_last;
  logic [15:0] held_short;
  logic [15:0] held_long;
  logic [15:0] short_lead;
  logic [15:0] long_lead;
  logic        short_any;

  logic [15:0] fresh;
  logic [15:0] tier_one;
  logic [15:0] tier_three;
  logic [15:0] tier_five;
  logic [15:0] one_ahead [3];
  logic [15:0] two_ahead [3];
  logic [15:0] one_first;
  logic [15:0] one_second;
  logic [15:0] three_first;
  logic [15:0] three_second;
  logic [15:0] five_first;
  logic [15:0] five_second;

  logic [1:0]  one_count;
  logic [1:0]  three_count;
  logic [1:0]  five_count;
  logic [1:0]  before_three;
  logic [1:0]  before_four;
  logic [1:0]  before_five;

  logic [15:0] take_short;
  logic [15:0] take_long;
  logic [15:0] take_three;
  logic [15:0] take_five;
  logic [15:0] held_take;
  logic [15:0] accept_next;
  logic [15:0] last_fresh;

  logic [15:0] held_kept;
  logic [15:0] fresh_hold;
  logic [15:0] lead_hold;
  logic        lead_released;
  logic [15:0] held_added;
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

  // held tiers, ordered by the two held bits
  assign first_grants = |(grant_valid & held_first);
  assign first_short = |(grant_valid & grant_short & held_first);
  assign first_last = |(grant_last & held_first);
  assign second_grants = |(grant_valid & held_second);
  assign second_short = |(grant_valid & grant_short & held_second);
  assign second_last = |(grant_last & held_second);

  assign held_short = grant_valid & held_q & grant_short;
  assign held_long = grant_valid & held_q & ~grant_short;
  assign short_lead = first_short ? held_first : (second_short ? held_second : 16'd0);
  assign long_lead = (first_grants & ~first_short) ? held_first : ((second_grants & ~second_short) ? held_second : 16'd0);
  assign short_any = first_short | second_short;

  // fresh tiers, first two of each from the pointer
  assign fresh = grant_valid & ~held_q;
  assign tier_one = fresh & (grant_last | grant_first);
  assign tier_three = fresh & ~(grant_last | grant_first) & grant_short;
  assign tier_five = fresh & ~(grant_last | grant_first) & ~grant_short;

  always_comb begin
    count_ahead(tier_one, start, upper, one_ahead[0], two_ahead[0]);
    count_ahead(tier_three, start, upper, one_ahead[1], two_ahead[1]);
    count_ahead(tier_five, start, upper, one_ahead[2], two_ahead[2]);
  end

  assign one_first = tier_one & ~one_ahead[0];
  assign one_second = tier_one & one_ahead[0] & ~two_ahead[0];
  assign three_first = tier_three & ~one_ahead[1];
  assign three_second = tier_three & one_ahead[1] & ~two_ahead[1];
  assign five_first = tier_five & ~one_ahead[2];
  assign five_second = tier_five & one_ahead[2] & ~two_ahead[2];

  // slots taken ahead of each tier
  // The tiers are disjoint, so each count is taken straight from the union of the
  // tiers ahead rather than chained through them.
  assign one_count = count_to_two(tier_one);
  assign three_count = count_to_two(tier_three);
  assign five_count = count_to_two(tier_five);
  assign before_three = count_to_two(tier_one | held_short);
  assign before_four = count_to_two(tier_one | held_short | tier_three);
  assign before_five = count_to_two(tier_one | held_q & grant_valid | tier_three);

  // two slots in tier order
  assign take_short = one_count[1] ? 16'd0 : (one_count[0] ? short_lead : held_short);
  assign take_three = before_three[1] ? 16'd0 : (before_three[0] ? three_first : three_first | three_second);
  assign take_long = before_four[1] ? 16'd0 : (before_four[0] ? long_lead : held_long);
  assign take_five = before_five[1] ? 16'd0 : (before_five[0] ? five_first : five_first | five_second);
  assign held_take = take_short | take_long;

  assign accept_next = one_first | one_second | held_take | take_three | take_five;

  // pointer moves past the last fresh accept
  always_comb begin
    if (!before_five[0] && five_count[1]) begin
      last_fresh = five_second;
    end else if (!before_five[1] && five_count[0]) begin
      last_fresh = five_first;
    end else if (!before_three[0] && three_count[1]) begin
      last_fresh = three_second;
    end else if (!before_three[1] && three_count[0]) begin
      last_fresh = three_first;
    end else if (one_count[1]) begin
      last_fresh = one_second;
    end else begin
      last_fresh = one_first;
    end
  end

  // hold rules
  // Accepts are applied in slot order, so a held output released in the second
  // slot does not make room for a fresh accept in the first. With one output
  // held, only the first slot's fresh grant is held when both slots are fresh.
  assign held_kept = grant_valid & held_q & ~(held_take & grant_last);
  assign fresh_hold = (one_first | one_second) & ~grant_last | take_three | take_five;
  assign lead_hold = one_count[0] ? one_first & ~grant_last : (short_any ? 16'd0 : three_first);
  assign lead_released = ~one_count[0] & (first_short ? first_last : (second_short ? second_last : ~three_count[0] & first_last));

  always_comb begin
    case ({first_grants, second_grants})
      2'b00: held_added = fresh_hold;
      2'b11: held_added = lead_released ? fresh_hold : 16'd0;
      default: held_added = |lead_hold ? lead_hold : fresh_hold;
    endcase
  end

  assign held_next = held_kept | held_added;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_q <= 16'd0;
      pointer_q <= 4'd0;
      accept_q <= 16'd0;
    end else if (cell_phase == 2'd1) begin
      // A cell time without any grant for this input leaves the held bits alone.
      // Outputs that have moved on are dropped at the next grant instead.
      if (|grant_valid) begin
        held_q <= held_next;
      end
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
